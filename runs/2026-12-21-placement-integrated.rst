Placement with every unit's timing fix
======================================

The correlator, RE input, result output, pilot regenerator and accumulator
fixes were each placed on a netlist that lacked some of the others. This run
synthesized commit 442bff1 as a whole (three engines) and placed it with the
unchanged floorplan and placement scripts, in a build folder of its own.

==========================  ===============  ===============
figure                      before (place-   after (place-
                            e3-scan-pins)    e3-int)
==========================  ===============  ===============
cells (synthesis)           87,741           88,608
registers                   15,536           17,446
clk WNS                     -339.1 ps        -37.9 ps
clk TNS                     -131,879 ps      -39.7 ps
failing clk endpoints       952              2
ctl_clk WNS                 +297.8 ps        +365.2 ps
placed area                 29,440 um2       30,049 um2 (64%)
global route estimate       181 over         128 over on 126 gcell
                                             edges, all with free tracks
==========================  ===============  ===============

The placed design is within 5% of the period at SS in func mode (the target
is -48 ps). Of the two failing endpoints, the worst is the RE input's
``tready_q`` from ``s_axis_re_tuser``: the port arrives at 462 ps (400 ps of
budget and a 22 fF net) and three buffers of the placer take it to 740 ps.
The other is one byte carry in the correlator (-1.8 ps). Both are for the
timing repair after the clock tree, which also moves the port budgets to the
registers' mean clock arrival.

Synthesis still reports a worst slack of -1,371 ps by its own fan-out wire
estimate before repair; placement and repair_design bring that to the figure
above, so the synthesis figure is not a useful guide at this size.
