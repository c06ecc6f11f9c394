Power grid straps below the mesh
================================

The router's drop analysis at the end of ``place.tcl`` read 1.48% on VDD for
the three-engine placement of the 88,812-cell netlist, at 97 mW (the timer's
default activity and the SRAMs' Liberty power). The plan sizes the grid for
200 mW, so at that power the same grid would come near the 3% limit. The
worst spot lay at (184, 153) um, near the north edge between two VDD bumps
of the top row, among the pilot regenerator's cells::

    ['u_pilot._12288_', 'VDD', 'M1', '183.8700', '152.5500', '0.620657']

The grid was rebuilt on that one placed database with one change at a time
(``pdngen -ripup``, the changed grid, ``analyze_power_grid`` fed at the
bumps), so the cells and their power stayed the same:

==========================================  ==============
grid                                        VDD drop
==========================================  ==============
as planned (M5 2.16 um, M7 8.64 um pitch)   1.48%
M8 and M9 at 1.8 um on 5.6 um               1.43%
M7 at 4.32 um                               1.27%
M6 at 2.16 um                               1.03%
M5 at 1.08 um                               1.00%
M6 at 2.16 um and M7 at 4.32 um             0.90%
M5 at 1.08 um and M7 at 4.32 um             0.80%
==========================================  ==============

The mesh is not what limits the drop in this analysis, the straps that
collect the rails' current are. M6 is the busiest signal layer (35% at
global route), so the grid now takes its extra tracks on M5 (10%) and M7
(19%): M5 straps at 1.08 um and M7 straps at 4.32 um. A new netlist arrived
before the change was placed. Its first placement with the new grid read
0.75% on VDD and 0.67% on VSS, with 168 tracks over at global route (161
gcell edges, all with free tracks) against 72 before.

The analysis takes ``set_layer_rc``'s resistances for M8 and M9, not
sign-off's, and the workload's power is not known yet, so the margin to 3%
is checked only by sign-off's ``ir`` group on the routed layout.
