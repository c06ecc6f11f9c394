Placement of the three-engine netlist
=====================================

Synthesis set ``ENGINES`` to 3 (89,997 cells, 15,538 registers, 22 macros),
and this netlist went through ``make floorplan`` and ``make place``. The core
came out at 304.07 x 152.01 um at 62.8%, close to the plan's 310 x 155 um.
The floorplan first spread the engine pairs by the six-engine columns, which
left engine 2 alone in the south-west column of the east half and the
south-east quarter without buffers. The script now shares each row's span
equally among the engines in it, so engine 2 stands in the middle of the
south edge (``doc/layout.png``).

Results
-------

==========================  ========================================
floorplan utilization       62.8% (check: 63% +- 2)
area after placement        29,553 um2 (64% of the core)
repair_design               121 buffers, 63 cells resized
whole run                   41 s of wall time on 4 threads, 1.1 GB
scan chains                 15 on clk of 1,004 or 1,005 flops,
                            1 on ctl_clk of 474
``check_floorplan.py``      every check passed
global route (estimate)     22.5% of resources, 198 tracks over
==========================  ========================================

Timing at SS in ``func``, ideal clocks, placement parasitics, before any
timing repair:

=========  ==========  ============  ==================
clock      WNS, ps     TNS, ps       failing endpoints
=========  ==========  ============  ==================
clk        -622.0      -98,987.3     1,043
ctl_clk    +259.2      0             0
=========  ==========  ============  ==================

The worst ``clk`` paths all start at ``u_accum.closed_set`` and end at the
ranker's ``u_rank.mk[*]``::

     286  175.7   37.3   46.2  113.7 ^ wire11207/Y (BUFx24_ASAP7_75t_L)
       1    2.7   13.0   22.0  135.7 v u_accum._06454_/Y (CKINVDCx20_ASAP7_75t_L)
     540  265.4   32.1   40.6  176.3 v wire11208/Y (BUFx24_ASAP7_75t_L)
       1    1.6   83.8 1151.3 1327.6 v u_accum._07743_/Y (AO32x1_ASAP7_75t_R)
     ...
                             -622.0   slack (VIOLATED)

The select of the closed accumulator set drives 826 loads through one
inverter, spread over both SRAM sets' read muxes, and the wire to the far end
takes 1.15 ns. That is a fault of the netlist's structure, not of the
floorplan: the register needs copies near its loads, or a buffer tree from
repair. A fanout limit of 24 for ``repair_design`` was tried and made it
worse (-1,501 ps), because repair then stripped the placer's buffers from
this net and could not rebuild it (slew 2.3 ns at the flop), so the flow
keeps no fanout limit of its own.

Also in the report: ``rst_n`` reaches ``m_axis_res_tvalid`` combinationally
(the handshake outputs are gated by the asynchronous reset) and misses the
reset's 952 ps bound together with the port's 500 ps output budget by
67.6 ps.

Congestion and the early sign-off
---------------------------------

A global route of the placed design (M2 to M7, adjustment 0.25) left 198
tracks over the adjusted capacity on 184 gcell edges, all with free tracks.
Two thirds of them lie at x = 30 to 40 um and y = 0 to 20 um, at the west end
of the accumulator row: nets from the south-west corner to the east meet the
row there, and over the macros only M5 to M7 are free, with M6 the one
horizontal layer. The channels and their mouths showed none.

``signoff run signoff/tni.toml --early build/pnr/2_place.def`` took 3.6
minutes. Lock, placement (taps, 95,566 cells), exceptions and constrained
passed. ``sdc`` failed on the scan ports::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4] ns as written at SS)

The functional constraints give the stitched scan ports a 400 ps budget in
``func``, and the limits give them one only in ``shift``, so one of the two
must change. The placement itself passed everything that the early run
judges.

Not checked here
----------------

No timing repair ran, so these figures are the placement's own. Hold, the
clock tree and routing are later stages. The drop on the grid is estimated
in ``doc/physical.rst``, not measured.
