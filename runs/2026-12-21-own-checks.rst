Own sign-off checks: first runs
===============================

Three checks stand beside the sign-off command in ``signoff/checks.mk``.
``make own-checks`` runs all three and fails if any of them fails. Each prints
one line per figure with its limit and PASS or FAIL, and a missing or
unreadable input is a failure.

=================  ==========================================================  ===================================
target             what it does                                                inputs
=================  ==========================================================  ===================================
``check-scan``     shifts a random pattern through all 16 chains at once       ``SCAN_ODB`` (default
                   (``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at 10 ns) and  ``build/pnr/2_place.odb``), written
                   checks that each chain's bits reach ``scan_out`` after      out as a netlist by
                   exactly the order file's length, with the polarity that     ``flow/write_netlist.tcl``, and
                   the ``inverted`` column gives                               ``build/pnr/scan_chains.txt``
``check-xprop``    holds ``rst_n`` low for 16 cycles from an unknown start,    the RTL and ``XPROP_NETLIST``
                   then runs 400 idle cycles and counts cycles in which a      (default ``build/synth/tni.v``)
                   control output is X or Z
``check-ratios``   hold buffer area share, SLVT share, floorplan and final     ``RATIOS_DEF`` (default
                   utilization, outline unchanged since the floorplan          ``build/pnr/6_final.def``) and
                                                                               ``build/pnr/1_floorplan.def``
=================  ==========================================================  ===================================

Both simulations run in the team's four-state simulator. The kit's cell
models have only RVT modules, so the LVT and SLVT ones are renamed copies made
in ``build/checks/cells/``. They run without their specify blocks, and the
SRAMs use the models in ``tb/macros/``. Verilator was not needed.

The scan testbench relies on the unknown start. Every flop starts at X, so a
known bit at ``scan_out`` before the chain's length has passed means a
shorter path, and a bit still unknown at that point means a longer one. After
that the next 256 bits (more on the short ``ctl_clk`` chain) must match what
went in. The x check counts the control outputs, which are every output
except ``s_axil_rdata``, ``m_axis_res_tdata`` and ``scan_out``. It also
requires at least one of them to be X before the first clock edge, as a sign
that the run really started unknown.

Hold buffers are the cells named ``hold<N>``, which is how the router's hold
repair names what it inserts. A trial repair on the placed database with a
30 ps margin inserted 10 buffers, ``hold12045`` to ``hold12054``, all
``HB1xp67``. With ``PRE_HOLD_DEF`` set, every buffer that is not in that
earlier layout counts instead. The final utilization limit is the placement
density (70%), above which the placer can no longer spread cells to its
target. Cell area here is the standard cells without taps, fill and decaps.

Results
-------

The run used the build in place at commit 66d13a4: the synthesized netlist
(three engines) and its placement, with 95,845 standard cells and 17,310
scan flops. Every check passed in 11 seconds.

=============================================  ====================  =========
figure                                         limit                 result
=============================================  ====================  =========
chains in the order file                       16                    16
scan flops in the netlist, all listed once     every one             17,310
chain lengths (order file and simulation)      equal                 15 x 1,122 or 1,123 on ``clk``,
                                                                     1 x 474 on ``ctl_clk``
bits known early, bits wrong                   0                     0 on every chain
control outputs X or Z after reset, RTL        0 cycles              0 of 400 on all 11
the same, synthesized netlist                  0 cycles              0 of 400 on all 11
outputs X before the first edge                at least 1            11 of 11 (both)
hold buffer area share, placed DEF             under 7%              0.00%
SLVT cells, placed DEF                         at most 25%           0.00%
floorplan utilization                          63% +- 2              62.9%
placed utilization                             at most 70%           63.9%
=============================================  ====================  =========

The scan check also passed on a clock tree database that was in
``build/pnr`` at the time (``SCAN_ODB=build/pnr/3_cts_tree.odb``, an earlier
placement with 1,033 or 1,034 flops a chain). Its tree has 618 SLVT buffers,
so the gated and ungated flops shift correctly in zero-delay simulation
behind a real tree too.

The first run rebuilt the layout
--------------------------------

In the first version, ``check-scan`` and ``check-xprop`` had the placed
database and the synthesized netlist as prerequisites. The RTL in the
working tree was newer than both, so ``make own-checks`` started synthesis,
the floorplan and placement. The ``-o`` options given to skip them are not
passed on to the sub-make that ``own-checks`` starts. The checks now take the
build as it stands. The netlist for the scan check is written afresh from the
database on every run (under a second), and a synthesized netlist older
than any RTL file fails ``check-xprop``.

Deliberate failures
-------------------

Each check was run on broken copies in ``build/checks/bad/`` and failed with
exit status 2 from make.

* A placed netlist in which flop 501 of chain 7 takes its scan input from
  the net that feeds flop 500, so the chain skips a flop::

    scan shift: chain  7     clk arrived after 1121 shifts (order file 1122), 1 known early, 126 of 258 bits wrong  FAIL
    ERROR: tests/scan/tni_scan_tb.sv:130: SCAN FAIL

* A synthesized netlist in which ``s_axil_bvalid`` is driven through a flop
  without reset::

    x after reset, netlist: s_axil_bvalid unknown in 397 of 400 cycles (limit 0), last in cycle 399  FAIL

* A placed DEF with every third cell moved to its SLVT twin::

    SLVT cells: 31948 of 95845, 33.33% (limit 25%)                                                   FAIL

* A placed DEF with 27,343 buffers and inverters renamed ``hold<N>``::

    hold buffers: 27343 (named hold<N>), 1451.2 of 14241.7 um2 cell area, 10.19% (limit under 7%)    FAIL

* A DEF cut off after 40% of its text, one with a line of garbage among the
  components, and the missing default ``build/pnr/6_final.def``::

    layout ratios: cannot read the layout: build/checks/bad/2_place_cut.def: cut short, no END DESIGN  FAIL
    layout ratios: cannot read the layout: build/checks/bad/2_place_garbled.def: unreadable component: garbled line  FAIL
    layout ratios: cannot read the layout: [Errno 2] No such file or directory: 'build/pnr/6_final.def'  FAIL

The cut DEF first passed, because its components section was complete. The
script now also requires ``END DESIGN``.

Not checked
-----------

Routing has not written ``build/pnr/6_final.def`` yet, so ``make
own-checks`` with its defaults fails on the ratios, and ``check-ratios`` is
listed in ``signoff/pending``. On the placed DEF the hold buffer and SLVT
figures are zero by construction, so they say nothing yet about the clock
tree and hold repair. The scan check ran on the placed netlist and not on the
routed one, which does not exist yet. It runs without delays, so shift timing
rests on sign-off's ``shift`` mode. The x check covers the synthesized
netlist and not the placed one.
