Placement of the first full-size trial netlist
==============================================

The trial netlist from synthesis (six engines, 129,329 cells, 21,611
registers) went through ``make floorplan`` and ``make place`` unchanged, to
see whether the plan's floorplan holds at the real cell area before the RTL
is frozen.

The cell area is a third above the plan's estimate (17,624 um2 against
13,000), so the outline came out at 341.33 x 170.64 um instead of
310 x 155 um. Every macro group still fits where the plan puts it. The
accumulator row ends 14 um past the middle of the core, and the engine pairs
keep 8 um from it.

Results
-------

==========================  ========================================
floorplan utilization       62.9% (check: 63% +- 2)
area after placement        37,427 um2 (64% of the core)
repair_design               104 buffers, 85 cells resized
global placement, twice     27 s and 23 s on 4 threads
whole run                   about 1.5 minutes, 1.5 GB
scan chains                 15 on clk of 1,409 or 1,410 flops,
                            1 on ctl_clk of 474
==========================  ========================================

Timing at SS in ``func``, ideal clocks, placement parasitics, before any
timing repair:

=========  ==========  ============  ==================
clock      WNS, ps     TNS, ps       failing endpoints
=========  ==========  ============  ==================
clk        -191.3      -21,633.0     435
ctl_clk    -101.5      -507.0        5
=========  ==========  ============  ==================

The worst ``clk`` paths run inside the correlator, from
``u_corr.beat_data_q[32]`` to the correlation accumulators
(``u_corr.corr_re_q[143]``, -191.3 ps). The report also lists paths from
``rst_n`` to ``s_axil_bvalid`` and the other AXI4-Lite handshake outputs at
-358 ps, because the asynchronous reset reaches them through combinational
gating while the functional constraints give those outputs an 800 ps budget
on top of the reset's 952 ps bound.

A global route of the placed design (layers M2 to M7, adjustment 0.25) used
24% of the resources and left 203 tracks of overflow on 198 gcell edges, all
on M2, M4 and M6 along the south edge at x = 34 um, where the nets between
the south-west corner and the east pass under the accumulator row. The
channels and their mouths showed no overflow.

The check
---------

``check_floorplan.py`` passed on this placement. It was then run on two
copies of the placed DEF, each with one fault put in by hand, and failed on
both, as it must:

* ``s_axis_re_tdata[0]`` moved to the east edge::

    FAIL every pin on its side (east 67, north 107, south 36, west 68): 1 wrong, first s_axis_re_tdata[0] at (345.61, 36.59), expected west
    1 failed

* the input buffer's lower west bank turned from MY to R0, so its pins face
  the die's edge::

    FAIL macro u_re_in.g_bank[0].u_sram.u_macro pin edge faces 0.0 um of core
    1 failed

Both exited with status 1.

Not checked here
----------------

Timing repair, the clock tree, hold and routing are later stages. The drop
on the grid was estimated in the physical implementation document and not measured.
``signoff run --early`` on this DEF took 7.5 minutes. Its placement group
(taps, 137,857 cells) passed, and its ``sdc`` group failed on the scan ports,
which the functional constraints time but the limits give no budget in
``func``.
