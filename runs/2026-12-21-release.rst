Release run of 1.0
==================

Release 1.0 is commit fec4ef9. Its release run was made from a clean clone
beside the locked limits, with an empty build folder: ``make signoff
SIGNOFF_ARGS=--release`` (synthesis to GDS, then the sign-off command with
the release bars on four jobs, the own checks and the clock report), then
``make handoff``. A first run on commit 32db40e failed only on the record of
the figures, which commit fec4ef9 completed.

First run, commit 32db40e
-------------------------

``make signoff`` took 3,788 seconds and ``make handoff`` 481. Every check
that applies passed but ``record``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  grid         7 of 7 items passed, 505 s
   PASS  electrical   13 of 13 items passed, 979 s
   PASS  parasitics   3 of 3 items passed, 983 s
   PASS  slack        42 of 42 items passed, 986 s
   PASS  corners      11 of 11 items passed, 986 s
   PASS  power        3 of 3 items passed, 1269 s
   PASS  coverage     3 of 3 items passed, 1270 s
   PASS  macros       19 of 19 items passed, 1272 s
   PASS  exceptions   3 of 3 items passed, 1834 s
   PASS  constrained  19 of 19 items passed, 1835 s
   PASS  clocks       13 of 13 items passed, 1835 s
   PASS  sdc          20 of 20 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 2059 s
   PASS  bench        15 of 15 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2341 s
   PASS  equiv        6 of 6 items passed, 2755 s
   PASS  gatesim      24 of 24 items passed, 2765 s
   PASS  rtl          7 of 7 items passed, 2901 s
   PASS  mutants      2 of 2 items passed, 3376 s
   PASS  drc          3 of 3 items passed, 3384 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): engine_cycles_per_tile, timed_endpoints
   SIGNOFF FAIL tni (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equalled the record. The recording run had left out
the groups that give two figures (``constrained`` gives the timed endpoints,
``goals`` the engine cycles a tile), so a second recording run with
``--only bench,constrained,goals`` added them to ``runs/signoff.csv``.

Release run, commit fec4ef9
---------------------------

``make signoff SIGNOFF_ARGS=--release`` exited 0 after 3,529 seconds and
``make handoff`` after 443. Some of the 29 passing checks, and the verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  slack        42 of 42 items passed, 892 s
   PASS  coverage     3 of 3 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  clocks       13 of 13 items passed, 1624 s
   PASS  bench        15 of 15 items passed, 1728 s
   PASS  equiv        6 of 6 items passed, 2707 s
   PASS  drc          3 of 3 items passed, 3132 s
   PASS  mutants      2 of 2 items passed, 3204 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures, equal to the record and to the README's table::

   bench_engines=3 bench_tile_interval=346 bench_cycles=49496
   engine_cycles_per_tile=1038 synth_cells=89336
   die_area_um2=48876 core_area_um2=46873 cell_area_um2=14752
   wire_length_um=6.9564e+05 power_mw=181.07 period_ns=0.952
   setup_slack_ns=0.017447 hold_slack_ns=0.00887 timed_endpoints=74254
   exceptions=8 excepted_endpoints=18 max_delays_ns=10.952

The sustained workload of the bench ran a tile every 346 cycles on each of
the three engines, 1,038 engine cycles a tile against the goal of 1,056.
IR drop was 1.33% on VDD and 1.25% on VSS (at most 3%) at 181.1 mW.

The own checks and the clock report passed on the final layout::

   SCAN PASS  (16 chains shifted through, every bit right)
   XPROP PASS (RTL and netlist)
   hold buffers: 3429 (named hold<N>), 271.6 of 14751.6 um2 cell area, 1.84% (limit under 7%)  PASS
   SLVT cells: 750 of 99358, 0.75% (limit 25%)                                                  PASS
   layout utilization: 65.0% of 46873 um2 core, +2.1 points since the floorplan (limit 70%)     PASS
   clock-ss-clk-insertion        363.4 ps  limit  380.0  ok
   clock-ss-clk-skew              42.1 ps  limit   60.0  ok
   clock-ss-ctl_clk-insertion    362.9 ps  limit  450.0  ok
   clock-ss-ctl_clk-skew           2.6 ps  limit   60.0  ok
   clock-ff-clk-insertion        271.4 ps  limit  380.0  ok
   clock-ff-clk-skew              44.0 ps  limit   60.0  ok
   clock-ff-ctl_clk-skew           2.6 ps  limit   60.0  ok

Hand-off views, each read back::

   lef check: 0 differences from the DEF  PASS
   liberty check ss: 44 figures, largest optimistic error 0.1 ps (tolerance 2), largest pessimistic error 7.2 ps (tolerance 28.56)  PASS
   liberty check ff: 44 figures, largest optimistic error 0.1 ps (tolerance 2), largest pessimistic error 0.4 ps (tolerance 28.56)  PASS
   clock report: 0 misses, 0 of them outside the pending list  PASS
   readback: 0 misses  PASS

Notes from the report
---------------------

* The SRAMs are black boxes with no layout, and the paths and power that
  touch them are estimates, since their timing views are typical only.
* The DRC deck ran on 103 of the die's 512 windows.
* ``rtl`` is not a full proof: 1,419 of 54,825 compare points (the engines'
  MAC accumulators) rest on 20,000 random cycles, while ``equiv`` against the
  synthesized netlist is a proof.
* The mutants group's one survivor in control logic (mutant 99) is the one
  that ``make formal-seq`` proves equivalent.

Commits after fec4ef9 change only the README, the documents and the run
records.
