Whole sign-off run on the frozen RTL
====================================

The first whole run of the sign-off command on ``tni``, in both modes
(``func`` and ``shift``) and at the SS, TT and FF corners. The layout was built
from a clean worktree of commit 3961378 by ``make final`` (synthesis to GDS in
about 12 minutes), then ``signoff run signoff/tni.toml -j 4`` took 93 minutes
(``signoff-full``). An earlier start on the layout of commit e8d7e23 stopped
when a second run on the same machine took the memory; its structure check had
already failed on two counts, which commit 3961378 fixed:

* ``drivers``: ``scan_out[k]`` had two drivers in the netlist written from
  the layout. Synthesis had used the scan ports' tie buffers as constants for
  SRAM data pins, and that net kept the port's name when the stitched chain
  took the port. Scan stitching now renames it.
* ``unread_input``: the two ignored address bits of each AXI4-Lite address
  and the six write data bits that no register has. They are listed with
  their reason.

Verdict
-------

Every check that applies passes, but for ``record``, which needs the run's
main figures in ``runs/signoff.csv`` from a run with ``--record``. The verdict
is therefore ``SIGNOFF FAIL``, and the block is not signed off.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  crossings    4 of 4 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 1459 s
   PASS  equiv        6 of 6 items passed, 1542 s
   PASS  bench        15 of 15 items passed, 1856 s
   PASS  parasitics   3 of 3 items passed, 1960 s
   PASS  electrical   13 of 13 items passed, 1960 s
   PASS  slack        42 of 42 items passed, 1966 s
   PASS  power        3 of 3 items passed, 1970 s
   PASS  corners      11 of 11 items passed, 1969 s
   PASS  rtl          7 of 7 items passed, 2194 s
   PASS  macros       19 of 19 items passed, 3122 s
   PASS  ir           2 of 2 items passed, 3270 s
   PASS  routing      6 of 6 items passed, 3761 s
   PASS  exceptions   3 of 3 items passed, 4000 s
   PASS  constrained  19 of 19 items passed, 4001 s
   PASS  clocks       13 of 13 items passed, 4001 s
   PASS  sdc          20 of 20 items passed, 4002 s
   PASS  gatesim      24 of 24 items passed, 4376 s
   PASS  drc          3 of 3 items passed, 5501 s
   PASS  mutants      2 of 2 items passed, 5576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Main figures::

   bench_engines=3
   bench_tile_interval=346
   bench_cycles=49431
   synth_cells=89336
   die_area_um2=48876
   core_area_um2=46873
   cell_area_um2=15066
   wire_length_um=7.0951e+05
   power_mw=181.16
   period_ns=0.952
   setup_slack_ns=0.04155
   hold_slack_ns=0.009756
   timed_endpoints=74242
   exceptions=8
   excepted_endpoints=18
   max_delays_ns=10.952
   engine_cycles_per_tile=1038

Notes worth knowing
-------------------

From the report, in the command's words:

* the SRAMs are black boxes with no layout, taken as their LEF pins, and
  paths that touch them are estimates, since their timing views are typical
  only;
* the DRC deck ran on 103 of the die's 512 windows;
* ``rtl`` is not a full proof: 1,451 of 54,782 compare points (the engines'
  MAC accumulators) rest on 20,000 random cycles, while ``equiv`` against the
  synthesized netlist is a proof;
* the mode ``shift`` only shifts scan chains and was not searched for
  crossings; the chains themselves are checked by the own scan shift check;
* the three surviving mutants (engine clock gate held open, an engine's
  factor buffer read enable stuck on, one sequencer match inverted) are the
  ones the coverage and mutants record explains as not observable.

Own checks and clock report
---------------------------

On the same layout, ``make own-checks`` passed: 16 chains of 1,131 or 1,132
flops on ``clk`` and 474 on ``ctl_clk`` shifted through with every bit right,
no control output unknown after a four-state reset, hold buffers at 3.85% of
cell area, SLVT at 0.59% of cells, and 63.0% utilization at the floorplan.
``make clock-report`` passed every figure at SS (``clk`` 349.9 ps insertion and
48.5 ps skew, ``ctl_clk`` 325.1 ps and 3.3 ps) and missed one at FF: ``clk``
skew 68.3 ps against 60 ps, set by the engine buffers, which stands in the
pending list.

Record of the figures
---------------------

A second run on the same layout with ``--record`` and the groups that give
the main figures (bench, size, placement, routing, power, slack, exceptions,
clocks; 36 minutes, all passing) wrote ``runs/signoff.csv``. Its figures equal
those of the whole run above. A whole run with the record in place has not
been made yet.
