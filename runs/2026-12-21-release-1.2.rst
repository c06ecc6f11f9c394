Release run of 1.2
==================

Release 1.2 is commit 258636c: register revision 2 of ``tni`` as a
metal-only ECO on the base layers of release 1.1 (run records "Register
revision 2 as a metal-only ECO" and "ECO report of release 1.2 for the top
level"). Its release run was made from a clean clone beside the locked
limits, with an empty build folder: ``make signoff SIGNOFF_ARGS=--release``,
which builds the base from synthesis to GDS, then the ECO (``make eco``),
and runs the sign-off command on the ECO's configuration with the release
bars on four jobs, the own checks on the ECO and its clock report, then
``make handoff-eco``. The recording run on the same scripts had renewed the
ECO's figures in ``runs/signoff.csv`` before.

The base and the ECO
--------------------

The rebuilt base matched the checksum of release 1.1, and the ECO came out
as in every earlier build::

   a5179ff68718342b6e030dd9e07d91013a838df0272d20af17335a6599a4929b  build/pnr/6_final.def
   047a36d9f77cec3f513b2926eaeaf492bb4211b989fe6df0abced282c8fa85c7  build/eco/pnr/rev2_final.def
   e0b9baba4e558b4c5040038d2ff9fc99dc25f70ee1f1cc571e7f50910d47937e  build/eco/pnr/rev2_final.gds

CI's clean clone of the same commit and the working build gave the same
ECO DEF and GDS. ``make eco`` passed every check: the layout comparison, the
chain rules, timing in both modes at SS, TT and FF (``eco timing: every mode
and corner met  PASS``), the clock report, both proofs and the scan shift.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` exited 0 after 3,032 seconds. Some
of the 30 passing checks, and the verdict::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  slack        42 of 42 items passed, 775 s
   PASS  bench        15 of 15 items passed, 1012 s
   PASS  clocks       13 of 13 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  gatesim      24 of 24 items passed, 1924 s
   PASS  equiv        6 of 6 items passed, 2003 s
   PASS  rtl          7 of 7 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 2338 s
   PASS  mutants      2 of 2 items passed, 2410 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tni_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check and the goals, against the rebuilt base's DEF::

   frozen base_layers  0 changes        goals cells_added    0 (at most 0)
   frozen pins         0 changes        goals cells_moved    0 (at most 0)
   frozen outline      0 changes        goals cells_resized  0 (at most 0)
   frozen layer/V7     0 changes        goals cells_removed  0 (at most 0)
   frozen layer/M8     0 changes        goals engine_cycles_per_tile  1038 (at most 1056)
   frozen layer/V8     0 changes        goals die_area_um2   48876 (at most 48876)
   frozen layer/M9     0 changes

Main figures, equal to the record::

   bench_engines=3 bench_tile_interval=346 bench_cycles=49496
   engine_cycles_per_tile=1038 synth_cells=88775
   die_area_um2=48876 core_area_um2=46873 cell_area_um2=14899
   wire_length_um=6.9254e+05 power_mw=181.26 period_ns=0.952
   setup_slack_ns=0.046861 hold_slack_ns=0.004542 timed_endpoints=74266

   drop/VDD  1.3314 % (at most 3), 9.32 mV at g_engine[1].u_engine.u_factor_rf.u_macro
   drop/VSS  1.2479 % (at most 3), 8.73 mV at g_engine[0].u_engine.u_factor_rf.u_macro

``synth_cells`` is the count of the synthesized patched netlist, which the
ECO's proofs compare with; the layout keeps the cells of release 1.1.

The own checks on the ECO passed::

   scan order: 171 unused spare registers in 57 islands, 0 of them listed        PASS
   scan order: 17447 functional scan flops in the netlist, 17447 of them listed, 0 listed but absent PASS
   SCAN PASS
   XPROP PASS
   hold buffers: 3248 (named hold<N>), 254.7 of 14899.2 um2 cell area, 1.71% (limit under 7%)       PASS
   SLVT cells: 876 of 100382, 0.87% (limit 25%)                                                     PASS
   layout utilization: 65.3% of 46873 um2 core, +2.4 points since the floorplan (limit 70%)         PASS

Clock report with the new sinks, one corner a session:

=====================================  ==============  ==============  =======
figure                                 1.1, SS / FF    1.2, SS / FF    limit
=====================================  ==============  ==============  =======
``clk`` insertion                      363.9 / 274.7   363.9 / 274.7   380
``clk`` skew, SRAMs included           42.8 / 53.4     42.8 / 53.4     60
``ctl_clk`` insertion                  358.2 / 231.7   359.9 / 232.9   450
``ctl_clk`` skew                       2.8 / 2.6       4.3 / 3.7       60
=====================================  ==============  ==============  =======

Hand-off
--------

``make handoff-eco`` exited 0. It builds every view of the ECO's layout in
``build/eco/handoff`` (GDS, netlist, scan order, per-mode SDC, LEF, Liberty
and SPEF at SS and FF, clock report, spare map), reads each back, and
compares the LEF with one written from the rebuilt base's database::

   # 58 islands, 1160 cells, 1142 unused, 18 used
   shift ff: worst setup slack 5496.2 ps, worst hold slack 7.4 ps
   readback: 0 misses  PASS
   lef check: 0 differences from the DEF  PASS
   liberty check ss: 44 figures, largest optimistic error 0.1 ps (tolerance 2), largest pessimistic error 7.0 ps (tolerance 28.56)  PASS
   liberty check ff: 44 figures, largest optimistic error 0.1 ps (tolerance 2), largest pessimistic error 0.9 ps (tolerance 28.56)  PASS
   ECO LEF: equal to the base's build/handoff/tni.lef  PASS

The 18 used spares are the 14 cells of the fix and the tie cells of islands
43 and 44.

CI
--

``.ci/run`` on a clean clone of commit 258636c, with an empty home folder,
passed all 14 steps in 969 seconds (16 minutes)::

   signoff-bench      pass          27
   signoff-mutants    pass         278
   eco-bench          pass         322
   synth              pass          12
   floorplan          pass           1
   place              pass          27
   check-floorplan    pass           5
   signoff-early      pass         139
   route              pass         199
   signoff-layout     pass         726
   equiv              pass         134
   equiv-routed       pass           4
   eco                pass         348
   eco-frozen         pass         132
   14 of 14 steps passed

What was not run
----------------

The hand-off of the base layout was not built in this run; the LEF that the
ECO's is compared with is written from the base database on its own. The
worst hold slack, +4.5 ps at FF on the ECO's path into ``dropped_event_q``,
is 4 ps below what the ECO's own timing gives on its parasitics, and the
difference was not traced.
