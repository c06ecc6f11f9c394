Release run of 1.1
==================

Release 1.1 is commit e4b6e59: the layout of release 1.0 with 1,160 spare
cells in its base layers (run record "Spare cells"). Its release run was
made from a clean clone beside the locked limits, with an empty build
folder: ``make signoff SIGNOFF_ARGS=--release`` (synthesis to GDS, then the
sign-off command with the release bars on four jobs, the own checks and the
clock report), then ``make handoff``. The recording run on commit fdf37ca
had renewed ``runs/signoff.csv`` before, since the spares and the repair of
the scan enable's nets moved the cell area, the slack, the power and the
wire length.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` exited 0 after 2,566 seconds. Some of
the 29 passing checks, and the verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 894 s
   PASS  slack        42 of 42 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  constrained  19 of 19 items passed, 1449 s
   PASS  clocks       13 of 13 items passed, 1449 s
   PASS  bench        15 of 15 items passed, 1486 s
   PASS  equiv        6 of 6 items passed, 1531 s
   PASS  gatesim      24 of 24 items passed, 1802 s
   PASS  rtl          7 of 7 items passed, 2197 s
   PASS  drc          3 of 3 items passed, 2239 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures, equal to the record::

   bench_engines=3 bench_tile_interval=346 bench_cycles=49496
   engine_cycles_per_tile=1038 synth_cells=89336
   die_area_um2=48876 core_area_um2=46873 cell_area_um2=14899
   wire_length_um=6.92e+05 power_mw=181.26 period_ns=0.952
   setup_slack_ns=0.04686 hold_slack_ns=0.006533 timed_endpoints=74254

   drop/VDD  1.3314 % (at most 3), 9.32 mV at g_engine[1].u_engine.u_factor_rf.u_macro
   drop/VSS  1.2479 % (at most 3), 8.73 mV at g_engine[0].u_engine.u_factor_rf.u_macro

The own checks passed on the final layout. From the scan check and the
ratio check::

   scan order: 174 unused spare registers in 58 islands, 0 of them listed        PASS
   scan order: 17444 functional scan flops in the netlist, 17444 of them listed, 0 listed but absent PASS
   SCAN PASS
   XPROP PASS
   hold buffers: 3248 (named hold<N>), 254.7 of 14899.2 um2 cell area, 1.71% (limit under 7%)       PASS
   SLVT cells: 876 of 100382, 0.87% (limit 25%)                                                     PASS
   layout utilization: 65.3% of 46873 um2 core, +2.4 points since the floorplan (limit 70%)         PASS

Clock report, one corner a session:

=====================================  ========  ========  =======
figure                                 SS, ps    FF, ps    limit
=====================================  ========  ========  =======
``clk`` insertion                      363.9     274.7     380
``clk`` skew, SRAMs included           42.8      53.4      60
``ctl_clk`` insertion                  358.2     231.7     450
``ctl_clk`` skew                       2.8       2.6       60
engine buffers' offset                 -12.9     +22.4
=====================================  ========  ========  =======

The database's identity
-----------------------

The layout is built with four threads for every stage but the detailed
route and the ECO round, which are pinned to eight (``flow/route.mk``).
Three builds of the same scripts gave the same final DEF and GDS: the
release run's, a second clean clone of commit e4b6e59 built with ``make
final`` alone (3 min 42 s from synthesis to GDS), and the build of the
recording run (commit fdf37ca, whose layout scripts are those of e4b6e59)::

   a5179ff68718342b6e030dd9e07d91013a838df0272d20af17335a6599a4929b  6_final.def
   21ecdbd81ac27617b327680c0921c5169e91685c87ada7ed54c3d21838dc9558  6_final.gds

The GDS is written without time stamps since commit aee3a8c. Before that,
two builds of release 1.0 gave the same DEF but different GDS files.
``eco/base.sha256`` holds the DEF's checksum, and the metal-only ECO of
release 1.2 stops on any other base.

Hand-off
--------

``make handoff`` exited 0 after 662 seconds. It builds every view of 1.0
and the spare map, and reads each back::

   # 58 islands, 1160 cells, 1160 unused, 0 used
   func ff: worst setup slack 249.4 ps, worst hold slack 8.5 ps
   shift ff: worst setup slack 5496.2 ps, worst hold slack 14.3 ps
   GDS read: top tni, 310.500 x 157.410 um, 222 cells, 43 layers, SRAM cells fakeram7_256x32 x4 fakeram_256x128 x6 fakeram_256x64 x6 fakeregfile_128x64 x6 ok
   readback: 0 misses  PASS
   lef check: 0 differences from the DEF  PASS

The LEF differs from that of 1.0 only in where the scan pins stand.

CI
--

``.ci/run`` on a clean clone of commit e4b6e59, with an empty home folder,
passed all 11 steps in 974 seconds (16 minutes)::

   signoff-bench      pass          27
   signoff-mutants    pass         293
   synth              pass          11
   floorplan          pass           1
   place              pass          28
   check-floorplan    pass           5
   signoff-early      pass         143
   route              pass         196
   signoff-layout     pass         732
   equiv              pass         134
   equiv-routed       pass           5
   11 of 11 steps passed

Its build gave the same final DEF and GDS as the three above, so four builds
of these scripts agree.
