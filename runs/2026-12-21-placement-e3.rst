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
area after placement        29,559 um2 (64% of the core)
repair_design               195 buffers, 107 cells resized, two rounds
whole run                   45 s of wall time on 4 threads, 1.1 GB
scan chains                 15 on clk of 1,004 or 1,005 flops,
                            1 on ctl_clk of 474
``check_floorplan.py``      every check passed
global route (estimate)     180 tracks over on 166 gcell edges
drop estimate               0.96% (VDD), 0.98% (VSS) at 99 mW
==========================  ========================================

The first run ended with the worst ``clk`` paths all from
``u_accum.closed_set`` to the ranker's ``u_rank.mk[*]``::

     286  175.7   37.3   46.2  113.7 ^ wire11207/Y (BUFx24_ASAP7_75t_L)
       1    2.7   13.0   22.0  135.7 v u_accum._06454_/Y (CKINVDCx20_ASAP7_75t_L)
     540  265.4   32.1   40.6  176.3 v wire11208/Y (BUFx24_ASAP7_75t_L)
       1    1.6   83.8 1151.3 1327.6 v u_accum._07743_/Y (AO32x1_ASAP7_75t_R)
     ...
                             -622.0   slack (VIOLATED)

The select of the closed accumulator set drives 826 loads behind two of the
placer's buffers, and the wire to the far end took 1.15 ns, with 2.4 ns of
slew at 24 pins that ``repair_design`` reported it could not mend
(``RSZ-9430 ... still not met at 2 driver(s) ... such as wire11207/Y``). The
same ``repair_design`` in a new session on the saved database mended it with
72 buffers. So ``place.tcl`` now repairs and legalizes twice, and the second
round does the same in the placing session. Two other tries were worse: a
fanout limit of 24 (-1,501 ps, since repair then stripped the placer's
buffers and could not rebuild the net) and a wire length limit of 170 um in
the first round (-634 ps, the net untouched).

Timing at SS in ``func``, ideal clocks, placement parasitics, no timing
repair:

=========================  ==========  ============  ==========  ============  ==================
run                        clk WNS     clk TNS       ctl_clk     slew          failing endpoints
                           (ps)        (ps)          WNS (ps)    violations    (clk)
=========================  ==========  ============  ==========  ============  ==================
one round of repair        -622.0      -98,987.3     +259.2      24            1,043
two rounds                 -247.1      -89,716.5     +259.2      0             966
=========================  ==========  ============  ==========  ============  ==================

The worst ``clk`` path now lies inside the correlator, from
``u_corr.beat_data_q[2]`` to ``u_corr.corr_im_q[95]``, through 25 cells of
the pilot products and the accumulator's adder (1,138 ps of arrival). That is
logic depth for synthesis or the RTL to shorten, not wire. The ``ctl_clk``
domain has 259 ps to spare.

Also in the report: ``rst_n`` reaches ``m_axis_res_tvalid`` combinationally
(the handshake outputs are gated by the asynchronous reset) and misses the
reset's 952 ps bound together with the port's 500 ps output budget by
67.6 ps.

Netlist after the reset change
------------------------------

Synthesis then gave a new three-engine netlist (87,741 cells) in which the
stream handshakes follow the units' registered resets. The same flow, with
the SRAM grid's halo cut to 0.5 um (29 vias between M5 and M6 above and
below the engine buffers had been dropped at 1 um), gave:

=========================  ==========  ============  ==========  ============  ==================
netlist                    clk WNS     clk TNS       ctl_clk     slew          failing endpoints
                           (ps)        (ps)          WNS (ps)    violations    (clk)
=========================  ==========  ============  ==========  ============  ==================
89,997 cells               -247.1      -89,716.5     +259.2      0             966
87,741 cells               -413.9      -226,381.9    +98.5       0             1,606
=========================  ==========  ============  ==========  ============  ==================

The path from ``rst_n`` to ``m_axis_res_tvalid`` is gone. The worst ``clk``
path is again in the correlator, from ``u_corr.beat_data_q[33]`` to
``u_corr.corr_im_q[311]``: 300 ps of logic, then 580 ps in a chain of the
placer's buffers (``load_slew*``, ``rebuffer*``) that carry one signal to the
products of every cell, then 400 ps of adder. The broadcast needs register
copies nearer its loads. The ``ctl_clk`` slack fell to 98.5 ps, on the path
from ``scan_in[12]`` into the first flop of the ``ctl_clk`` chain. The core
is 302.94 x 151.47 um at 62.8%, the placed area 29,472 um2, the drop estimate
0.84% (VDD) and 0.90% (VSS), and the global route 225 tracks over on 210
gcell edges, all with free tracks.

Scan pins
---------

``place_pins`` had put the scan pins where the south edge was free at the
floorplan, when no chain existed yet: ten ``scan_in`` pins at x = 1 um, six at
x = 305 um and every ``scan_out`` between 182 and 187 um. Chains are mapped
to pins in x order, so some ran 300 um from their pins to their strip. The
floorplan now spreads one pair for each chain evenly along the edge, and the
stitching moves each pin below its chain's first or last flop:

=========================  ===================  ===================
pin to chain end           before               after
=========================  ===================  ===================
largest distance in x      about 300 um         0.3 um
``clk`` WNS / TNS          -413.9 / -226,382    -339.1 / -131,879
``ctl_clk`` WNS            +98.5                +297.8
=========================  ===================  ===================

The timing moved because the placement changed with the pins, not because of
the chains' own wires, which are not timed in ``func``. The ``ctl_clk``
slack went up because its worst path had been the one from ``scan_in[12]``
into the first flop of its chain.

Where the units settled
-----------------------

The placer keeps the pilot regenerator by its ring in the north-west, but
puts the correlator in the middle of the die (x = 125 to 200 um), the input
unit north of it, and the accumulator's logic in the south-east beside the
ranker (median x = 263 um), 100 um and more from its SRAM row in the west
half. The wires between the units and their SRAMs still leave slack at every
macro pin (placement parasitics, ideal clocks):

==========================================  ======  ================
pins                                        count   worst slack, ps
==========================================  ======  ================
accumulator SRAM write data                 768     +216.5
accumulator SRAM read data                  768     +400.5
input buffer write and read data            256     +438.5
pilot ring read data                        256     +416.6
engine matrix buffer write data             192     +108.1
==========================================  ======  ================

So the failing paths are the correlator's own logic, not the distances that
the plan's floorplan sets, and the floorplan stays as planned.

A later netlist (88,608 cells) failed at placement only on
``s_axis_re_tuser`` into ``u_re_in.tready_q`` (-37.9 ps), with 400 ps of wire
and buffers between the west edge and the input unit, which the correlator
draws toward the middle. Holding the input unit's cells within 68 um of the
west edge (an inclusive region) made it worse: -151.0 ps, on the
correlator's ``queue_release_q`` into ``tready_q`` and on the input buffer's
read data into the correlator (-122.3 ps). The region was not kept. The
input's path wants a register at the port, which is the RTL's to add.

Congestion and the early sign-off
---------------------------------

A global route of the placed design (M2 to M7, adjustment 0.25) used 22.5%
of the resources and left 198 tracks over the adjusted capacity on 184 gcell
edges, all with free tracks (180 on 166 after the second repair round).
Two thirds of them lie at x = 30 to 40 um and y = 0 to 20 um, at the west end
of the accumulator row: nets from the south-west corner to the east meet the
row there, and over the macros only M5 to M7 are free, with M6 the one
horizontal layer. The channels and their mouths showed none.

``signoff run signoff/tni.toml --early build/pnr/2_place.def`` took 3.6
minutes. Lock, placement (taps, 95,566 cells), exceptions and constrained
passed. ``sdc`` failed on the scan ports::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4] ns as written at SS)

The functional constraints gave the stitched scan ports a 400 ps budget in
``func``, and the limits gave them one only in ``shift``. Once that was
settled, the early run on the placement of the 88,608-cell netlist with the
new grid (3.8 minutes) passed every group it runs, lock, placement (taps,
94,414 cells), exceptions, constrained and sdc, and ended with SIGNOFF
PARTIAL, the best verdict an early run gives.

Not checked here
----------------

No timing repair ran, so these figures are the placement's own. Hold, the
clock tree and routing are later stages. The drop on the grid is estimated
in the physical implementation document, not measured.
