Trial placements of the faster grade
====================================

The faster grade's two levels, ``tni_engine_1200`` and ``tni6_1200``, were
synthesized and placed at 0.833 ns from release 2.0's patched copy, which
the grade leaves unchanged so far (no file under ``grade/`` patches it yet,
and its copy equals release 2.0's file for file). Release 2.0's own netlists
were placed by the same scripts at 0.952 ns as the reference. Both placements
carry scan flops and chains, clock gates, 5% OCV and the setup uncertainty,
and are timed at SS in ``func`` with ideal clocks and placement parasitics.
The engine was built through its final layout and views at each clock, so
that each top was placed on the views of its own engine. Stages ran one at a
time on an empty build folder with the scripts of commit 6a26c6b (engine
4 threads, top 6, synthesis 8), and the path reports came from the scripts
committed with this record.

============================  =========  ========  ===========  ===========
placed, SS                    engine     engine    top          top
                              0.833 ns   0.952 ns  0.833 ns     0.952 ns
============================  =========  ========  ===========  ===========
cells after synthesis         13,455     12,901    50,538       50,486
cells placed (taps left out)  14,087     13,511    55,899       56,032
setup WNS ``clk``             -86.8 ps   +36.5 ps  -152.8 ps    -170.7 ps
setup TNS ``clk``             -258.0 ps  0.0 ps    -2,549.1 ps  -2,930.4 ps
failing endpoints             3          0         47           141
setup WNS ``ctl_clk``                              +65.6 ps     +1.5 ps
============================  =========  ========  ===========  ===========

The reference top's figures equal those of the run record "Placement
density of the top" (-170.7 ps and -2,930.4 ps at a density of 0.78), so
the flow rebuilt release 2.0's placement with the same figures. The reference engine
placed at +36.5 ps.

Path classes
------------

``make grade-classes`` groups the worst setup path of every endpoint by
its startpoint, endpoint and the block pins it passes. A path joins the
first class that matches it, and a class counts only the endpoints whose
worst path it holds. Stages are the cells between the startpoint and the
endpoint, and a class's TNS adds the report's slacks to 0.1 ps. The excerpt that it wrote is
``runs/2026-12-23-grade-trial-classes.txt``, with the start and end of
every class's worst path in full. Its worst paths, with the
grade's worst slack against the reference's:

===========================================  ========  ========  ======  ======  ========================================================
class                                        0.833 ns  0.952 ns  change  stages  grade's worst path
===========================================  ========  ========  ======  ======  ========================================================
engine: ``rst`` to ``rec_*``, ``res_valid``  -86.8     +36.5     -123.3  4       ``rst`` to ``rec_free``
engine: record and result ports              +77.9     +121.5    -43.6   6       ``rec_valid`` to ``u_seq.rec_free``
engine: factorization loop                   +3.4      +45.3     -41.9   20      ``u_rsqrt.phase[3]`` to ``u_rsqrt.u_mult.low_q[17]``
engine: others                               +83.3     +154.0    -70.7   14      ``peak[3]`` to ``result_xe[4]``
top: reset through the engines               +14.1     -36.6     +50.7   18      ``rst_proc_q`` through ``rec_ready`` into ``u_corr``
top: result stage                            +11.2     -11.2     +22.4   4       ``m_axis_res_tready`` to ``u_res_out.out_valid``
top: RE input stage                          -1.7      +103.9    -105.6  6       ``u_re_in.tready_q`` to ``s_axis_re_tready``
top: other paths at the engine pins          +136.1    +167.7    -31.6   8       ``rst_proc_q`` to an engine's ``rst``
top: accumulator (``u_accum``)              -13.8     -170.7    +156.9  8       ``u_accum.engine[0]`` to ``u_accum.xe[1]``
top: correlator (``u_corr``)                +8.5      +28.5     -20.0   12      ``u_corr.spread_q[3]`` to ``u_corr.out_data_q[7]``
top: ranker (``u_rank``)                    -152.8    -44.7     -108.1  13      ``u_rank.s1_cell[1]`` to ``u_rank.mk[5]``
top: others                                  -30.1     -50.0     +19.9   12      ``u_pilot.entry_q[0]`` to ``u_pilot.stage1_factor_q[7]``
===========================================  ========  ========  ======  ======  ========================================================

Read against the plan's gate (each class within about 5% of the period,
42 ps, of the reference), three classes miss it by far:

* The engine's reset paths lose 123 ps. With 2.0's budgets of 300 ps in and
  500 ps out, the engine keeps 8 ps of the 808 ps for an input buffer, the
  NOR gate and the output buffer, which take about 95 ps. This is the path
  of the design review's finding G1, and no split of the budgets closes it.
* The ranker loses 108 ps and holds the top's worst path (``u_rank.s1_cell``
  to ``u_rank.mk``, 13 stages, 16 failing endpoints and -2,257.5 ps of the
  top's -2,549 ps).
* The RE input stage loses 106 ps but still stands at -1.7 ps, on the
  ready register's path out to ``s_axis_re_tready``. In release 2.0's RTL
  ``s_axis_re_tuser`` lands in a register at the pin
  (``u_re_in.in_user_q``, +207.9 ps here, +321.7 ps in the reference), so
  the path from ``tuser`` to the ready that 1.0 had no longer exists. The
  ready register's own input, from ``u_re_in.queue_q``, has +6.4 ps.

The engine's record ports (-43.6 ps) and its factorization loop (-41.9 ps)
sit at the edge of the band. Every other class comes within it or placed
better than the reference. The accumulator and the result stage placed
157 ps and 22 ps better than at 0.952 ns from the same RTL, so the
placement's estimate moves by tens of ps with the netlist alone, as the
design review's finding G3 says. These classes are decided again after the
first full pass.

Outline
-------

The floorplan of ``tni6_1200`` was built in release 2.0's outline, and the
top's floorplan and scan check (``make tni6_1200-check-floorplan``) passed
42 of 42 items, as it does on the reference. The 63% rule on the trial
netlists, from each level's floorplan report:

==========================================  ============  ============
                                            0.833 ns      0.952 ns
==========================================  ============  ============
engine standard cells                       1,791.3 um2   1,735.6 um2
engine utilization of its 51.84 x 75.06 um  64.4%         63.0%
top standard cells                          7,328.5 um2   7,307.6 um2
top utilization outside the engines         62.9%         62.9%
block utilization over both levels          63.5%         62.9%
engine field's east end to the C/I buffers  9.5 um        9.5 um
==========================================  ============  ============

Both levels fit release 2.0's outlines within 63% +- 2 points. The engine's
cells grew 3.2%, and at 65% its outline holds 1,813.4 um2 of cells, so
22 um2 (1.2%) are left before the band's edge. The top's cells grew 0.3%.
Since the outlines stay, the east end keeps release 2.0's 9.5 um before the
C/I buffers, above the 8 um pin channel, and the floorplan's width rule
(design review, G4) holds. The grade's RTL patches will move both areas,
so the rule is applied again to the frozen netlists.

Commands
--------

::

   make tni6-src engine-synth tni6-synth engine-final engine-views tni6-place
   make tni6_1200-src engine_1200-synth tni6_1200-synth
   make engine_1200-final engine_1200-views tni6_1200-place
   make tni6_1200-check-floorplan tni6-check-floorplan
   make engine_1200-paths engine-paths tni6_1200-paths tni6-paths grade-classes
   make engine_1200-early tni6_1200-early
   make engine_1200-equiv tni6_1200-equiv engine_1200-bench

Lines from the reports::

   tni_engine after placement: SS, func mode, ideal clocks, placement parasitics
   clk      WNS    -86.8 ps   TNS     -258.0 ps   failing endpoints 3   hold WNS     7.4 ps
   tni6 after placement: SS, func mode, ideal clocks, placement parasitics
   engine view: build/tni6_1200/pnr/engine/tni_engine_ss.lib
   clk      WNS   -152.8 ps   TNS    -2549.1 ps   failing endpoints 47
   ctl_clk  WNS     65.6 ps   TNS        0.0 ps   failing endpoints 0
   PASS floorplan utilization outside the engines 62.9% (cells 8139 um2, SRAMs 14045 um2, 35259 um2 of core), target 63% +- 2

The class script refuses a report that it cannot read whole. It failed on
the first real report of the top, whose recovery paths from ``rst_n`` end in
a ``max_delay`` line that it did not know yet, and on three damaged copies
of the engine's report: one cut between two paths (its closing count is
missing), one cut inside a path (no slack) and one with a point line
garbled (``unparsed point``). An empty report fails with ``no paths``.

Early sign-off on both placed levels (``make engine_1200-early
tni6_1200-early``) passed its lock, placement, exceptions, constrained and
sdc groups with the grade's constraints and configurations. The placed,
scan-stitched netlists of both levels were proved equal to the grade's RTL
(``make engine_1200-equiv tni6_1200-equiv``, EQUIVALENT), and sign-off's
design and bench groups passed on ``tni_engine_1200`` (``make
engine_1200-bench``, a tile every 175 cycles with six engines).

Not run
-------

Nothing past placement was judged. The engine's clock tree, routing and
views were built only to give the top its engine views, and their figures
were not read. No clock tree or routing of the top and no sign-off beyond
the groups above were run. The top's bench, coverage and mutants were not
run on the grade, whose copy is release 2.0's. A class sees only the paths that are the
worst at their endpoints, so a path of one class behind a worse path of
another at the same register is not counted. The reference is placed on
release 2.0's final engine views, the grade on the grade engine's, which
are not signed off.
