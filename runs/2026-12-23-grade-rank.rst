The ranker at 1.2 GHz
=====================

At the trial placement of ``tni6_1200`` (run record "Trial placements of the
faster grade") the ranker held the top's worst path, from
``u_rank.s1_cell[1]`` to ``u_rank.mk[5]`` at -152.8 ps over 13 stages. All
16 bits of ``mk`` failed, with -2,257.5 ps of the top's -2,549 ps TNS, where
release 2.0's netlist placed at 0.952 ns had -44.7 ps on the same class. We
rebuilt that placement from the grade's copy without any patch of its own
and got the same figures, then placed the copy with
``grade/04-rank-pipeline.patch`` by the same scripts.

Cause
-----

``mk`` takes the ranked cell's 16-bit energy out of the 256 energy bits of
the accumulator's read word, selected by the 4-bit register ``s1_cell``.
Each of those bits drives a 16-way select in all 16 bit lanes, and the
placement spent most of the period on the buffer chain that carries it
across the read bus::

   71.8   71.8 ^ u_rank.s1_cell[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...    seven buffers and inverters (rebuffer, load_slew)
   72.1  519.1 ^ load_slew9126/Y (BUFx3_ASAP7_75t_R)
  133.2  652.2 v u_rank._07329_/Y (NOR2x1_ASAP7_75t_L)
   ...
   37.8  929.0 v u_rank._07390_/Y (AO32x1_ASAP7_75t_L)
        -152.8   slack (VIOLATED)

The synthesized netlist had another long cone in the ranker. Its 20 worst
paths ran from ``candidate_sum`` to ``list_sum``, worst -157.4 ps by the
synthesis's own estimate: the candidate is compared with all 8 list entries
(48 bits each) and the list is updated from the compares in the same cycle.
At placement that cone stood at +32.4 ps.

The ranker has cycles to spare. It ranks a window in 17 cycles and maps 8
cycles a tile, and a one-tile window is reported 34 cycles after it closes,
while a tile arrives every 176 cycles at most. Both cones could take a
register stage. Neither fix below needs one, so the ranker's cycle counts
stay as they were.

Fix
---

* The ranked cell is decoded into a 16-bit one-hot select (``s1_select``)
  when the read is issued, and ``mk`` is an AND-OR of the 16 energies. Each
  select bit now drives one gate input per energy bit.
* Each sum is loaded into an offer register one cycle before it becomes the
  candidate, and is compared there with the list entries and with the
  candidate being inserted. The compares for the list as that insertion
  leaves it are picked by the candidate's position and registered
  (``candidate_beats``), so the list update only decodes registered
  compares. The first offer is loaded in the cycle that ``IDLE`` sees
  ``win_valid``, which keeps the last insertion in the same cycle as
  before. Ties still go to the lower cell index, because an offer never
  beats an equal sum.

Results
-------

Placement at SS in ``func``, ideal clocks, placement parasitics, classes
from ``make tni6_1200-paths``:

====================================  ================  ================
figure                                before            after
====================================  ================  ================
cells after synthesis                 50,538            51,247
``u_rank`` cells after synthesis      6,744             6,837
synthesis's worst path                -157.4 ps,        -55.5 ps,
                                      ``u_rank``        ``u_corr``
cells placed (taps left out)          55,899            56,434
top utilization outside the engines   62.9%             63.1%
ranker class, worst                   -152.8 ps         +35.4 ps
ranker class, failing endpoints       16                0
ranker class, TNS                     -2,257.5 ps       0.0 ps
worst path to ``u_rank.mk``           -152.8 ps         +122.8 ps
insertion compares                    +32.4 ps          +38.1 ps
setup WNS ``clk``                     -152.8 ps         -101.1 ps
setup TNS ``clk``                     -2,549.1 ps       -1,318.1 ps
failing endpoints ``clk``             47                82
setup WNS ``ctl_clk``                 +65.6 ps          -81.8 ps
====================================  ================  ================

The ranker's worst path is now in the C/I stage that was not changed,
``u_rank.difference_fraction_4[4]`` to ``u_rank.log_gap[10]``
(+34.2 ps before). The worst path to ``mk`` starts at the accumulator's set
select, and the insertion compares run from ``list_sum`` to
``candidate_beats``::

   97.4   97.4 v u_accum.read_select[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
   63.3  652.1 v u_rank._09152_/Y (AO32x1_ASAP7_75t_R)
         122.8   slack (MET)
   78.8   78.8 ^ u_rank.list_sum[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   24.1  729.8 ^ u_rank._11418_/Y (OA21x2_ASAP7_75t_L)
          38.1   slack (MET)

The compare path has 25 stages. If it reads short after routing, the
cycle budget above allows the compare to be split over two cycles.

The other classes moved as well, although their RTL did not change.
Synthesis maps the whole top at once, and it mapped the pilot
regenerator's and the register file's enables differently:

=====================================  =========  =========
class, worst ps                        before     after
=====================================  =========  =========
reset through the engine               +14.1      -31.5
result stage                           +11.2      +40.9
RE input stage                         -1.7       +40.6
other paths at the engine pins         +136.1     +145.6
accumulator                            -13.8      -23.5
correlator                             +8.5       +32.3
ranker                                 -152.8     +35.4
others                                 -30.1      -101.1
=====================================  =========  =========

The new worst path of the top is ``u_pilot.at_last_q`` to
``u_pilot.x2_q[329]``. Timed with OpenROAD's sta on the synthesized
netlists, with no wires, that path went from 6 to 8 cells and its slack
from +357.0 to +276.3 ps. At placement the endpoint's worst path had
+173.6 ps before. The worst ``ctl_clk`` path is ``s_axil_wvalid`` into
``u_regs.cell_id_q[66]``, an endpoint whose worst path had +213.1 ps
before. The trial's record found the placement's estimate moving by tens
of ps with the netlist alone, and these classes are judged again after the
first full pass. Any other patch of the grade will move them in the same
way.

Verification
------------

``make tni6_1200-bench`` (sign-off's lock, design, bench, coverage and
mutants on the patched copy, ``-j 3``, ``build/tni6_1200/signoff-bench``)
passed every group, with the figures of release 2.0's copy:

=============================  ==========  =============
figure                         bar         patched copy
=============================  ==========  =============
bench runs                     12          12 of 12
``tile_interval``              176 (goal)  175
workload cycles                            27,488
line coverage                  90%         98.9%
branch coverage                90%         98.0%
mutants, all modules           26 of 30    30 of 30
mutants, control logic         14 of 20    17 of 20
=============================  ==========  =============

Seven mutants fell in the ranker, one of them in the new ``placed``
decode, and all were caught. The three survivors are those of the run
record "Six-engine derivative: bench, coverage and mutants on the copy"
(mutants 92, 94 and 108, the last one numbered 107 there), all in the
engine.

The ranker's unit test passed on the patched RTL with seeds 1 to 5, and
reports a one-tile window 34 cycles after its close, as on release 2.0's
RTL (its limit is 60). The placed, scan-stitched netlist was proved equal to
the patched RTL (``make tni6_1200-equiv``, EQUIVALENT, 50 s). The four-state
reset check (``make tni6_1200-xprop``) passed on the RTL and on the
synthesized netlist.

Release 2.0's ranker and the patched one were also run side by side in a
scratch bench, which is not kept, on 1,353 random windows with many equal
sums and resets in mid-traffic: every output matched in every cycle. That
bench failed on three bad copies (an offer that beats an equal candidate,
the wrong compare after a shift, and a select decoded off by one).

Not run
-------

No clock tree, routing or sign-off past the source groups above was run on
the patched copy. The patch was applied after release 2.0's patches alone,
since the grade has no other patch yet. It changes only ``rtl/tni_rank.sv``.
The engine was rebuilt from the grade's copy only to give the top its
views, and its figures were not read. The sta runs on the synthesized
netlists had no wire model, so only the placement's figures judge the
paths.

Commands
--------

::

   make engine_1200-final engine_1200-views
   make tni6_1200-synth tni6_1200-place tni6_1200-paths
   make tni6_1200-bench TNI6_SIGNOFF_CORES=3
   make tni6_1200-equiv tni6_1200-xprop
