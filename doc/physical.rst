Poggibonsix-TNI physical implementation
=======================================

``tni`` is one flat ASAP7 block with 16 SRAMs and two buffers for each solver
engine (22 macros at three engines, 28 at six). The scripts in ``flow/``
take the synthesized netlist to a placed database in two stages, and the
clock tree and routing stages continue from there. They use OpenROAD's
commands and variables only, and ``tools/README.rst`` says which tool runs them.
The specification's section "Physical plan" sets the targets. This document
derives the sizes and margins that the scripts use. The six-engine
derivative of release 2.0 is built in two levels, and its own section at the
end covers both.

Stages
------

==============  ===================================  ===============================================
stage           scripts                              results in ``build/pnr/``
==============  ===================================  ===============================================
floorplan       ``floorplan.tcl``, ``scan.tcl``,     ``1_floorplan.odb`` and ``.def``,
                ``pdn.tcl``                          ``clock_taps.tcl``, ``power_sources.toml``,
                                                     ``reports/floorplan.rpt``
placement       ``place.tcl``, ``scan.tcl``          ``2_place.odb`` and ``.def``, ``scan_chains.txt``,
                                                     ``reports/2_place_timing.rpt``,
                                                     ``reports/2_place_congestion.rpt``
picture         ``picture.tcl``                      ``doc/layout.png``
check           ``check_floorplan.py``               pass or fail on the two DEFs
==============  ===================================  ===============================================

``make floorplan``, ``make place``, ``make layout-picture`` and
``make check-floorplan`` run them. Every run is pinned to four threads
(``PNR_THREADS``). The numbers that the scripts and the check share are in
``flow/settings.tcl``.

Outline
-------

The core is a 2:1 rectangle that the standard cells, their scan flops and the
macros fill to 63%. The script adds up the areas from the netlist:

* the standard cells as synthesized,
* the scan allowance, which is what each flop grows by when it becomes its scan
  twin (``DFFHQNx1`` at 0.2916 um2 becomes ``SDFHx1`` at 0.3645 um2), and
* the macros, 351 um2 for each 256x32, 702 for each 256x64, 1,404 for each
  256x128 and 281 for each two-port buffer.

The core area is their sum over 0.63. Its height is the square root of half
that area, rounded up to whole rows of 0.27 um, and its width is twice the
height, rounded up to whole sites of 0.054 um. The die adds a margin of
2.16 um on each side (eight rows, and a whole number of M4 and M5 tracks),
which leaves room for the pins' wires. The taps are not counted.

Synthesis sets ``ENGINES`` to 3. The netlist of 88,608 cells gives:

==========================  ====================
standard cells              12,439 um2
scan allowance (17,444)     1,272 um2
macros (22)                 15,730 um2
core                        306.18 x 153.09 um
die                         310.50 x 157.41 um
utilization                 62.8%
==========================  ====================

A trial netlist with six engines (129,329 cells, 17,624 um2 of cells and 28
macros) gave a core of 341.33 x 170.64 um, and every macro group fitted there
too. The outline is fixed at RTL freeze from the frozen netlist, as the
specification's section "Outline" says.

Macros
------

Every macro has its pins on M4 along its west side in the normal (R0)
orientation. Mirrored about the y axis (MY), the pins face east. The script
finds each macro by its master and its instance name, so a renamed or missing
SRAM stops the floorplan.

=====================  ==============================================  ===================  ===============================
group                  instances                                       master, um           place
=====================  ==============================================  ===================  ===============================
input buffer           ``u_re_in.g_bank[b].u_sram.u_macro``            256x32, 8.36 x 42    two columns of two at the middle
                                                                                            of the west edge, all MY
pilot ring             ``u_pilot.g_ring[k].u_sram.u_macro``            256x64, 16.72 x 42   north edge of the west half
accumulators           ``u_accum.g_set[s].g_word[w].u_sram.u_macro``   256x128, 16.72 x 84  one row on the south edge of the
                                                                                            west half
engine buffers         ``g_engine[e].u_engine.u_matrix_rf.u_macro``,   128x64 two-port,     a pair beside each engine, the first
                       ``u_factor_rf.u_macro``                         8.36 x 33.6          half north, the rest south
C/I buffers            ``u_rank.g_set[s].u_sram.u_macro``              256x64, 16.72 x 42   stacked at the middle of the east
                                                                                            edge, pins west
=====================  ==============================================  ===================  ===============================

Macros along the north and south edges come in facing pairs: the first is MY
and the second R0, so their pin edges face each other across one channel of
8 um. Pairs stand back to back, two halos (4 um) apart. For example the
accumulator row is ``ACC0 | 8 | ACC1 4 ACC2 | 8 | ACC3 4 ACC4 | 8 | ACC5``,
which is 6 x 16.72 + 3 x 8 + 2 x 4 = 132.3 um long. It starts 8 um east of
the input buffer's second column (which ends 32.7 um into the core), so it
reaches about 13 um past the middle of a 306 um core. The engines' pairs
share the span between the end of the accumulator row (plus 8 um) and a
margin of 16 um before the C/I buffers. The first half of the engines,
rounded up, stand along the north edge and the rest along the south edge,
and each row's pairs are centered in equal shares of the span. With six
engines that is engines 0 to 2 north and 3 to 5 south, as planned. With three,
engines 0 and 1 stand north and engine 2 stands south in the middle.

Keep-outs
~~~~~~~~~

Rows are cut 2 um (the halo) around every macro, and row pieces shorter than
14 um are dropped, because such pieces get no well tap. An 8 um channel
therefore holds no cells: its 4 um between the halos is below 14 um. Stacked
macros stand exactly two halos apart, on the 0.048 um M4 track grid, so no row
fits between them. At the open end of every facing pair's channel a soft
blockage, 8 um deep and as wide as the pair, keeps global placement from
crowding the channel's mouth, where all of the pair's pins fan out.

Macro origins lie on 0.432 um in x (a common multiple of the 0.054 um site
and the 0.048 um M5 pitch) and on 2.16 um in y (rows and M4 tracks), or on
0.048 um for the upper macro of a stack. Since the pins sit 0.060 um above a
multiple of 0.288 um from the macro's origin, every pin is then on an M4
track.

Pins
----

========  =============================================  =====  ==================================
edge      ports                                          layer  where
========  =============================================  =====  ==================================
west      ``s_axis_re_*``                                M4     beside the input buffer
east      ``m_axis_res_*``                               M4     beside the C/I buffers
north     ``s_axil_*``, ``ctl_phase``                    M5     west half
south     ``rst_n``, ``scan_en``, ``test_mode``          M5     west of the accumulators
south     ``scan_in[15:0]``, ``scan_out[15:0]``          M5     below the ends of their chain
south     ``clk``                                        M5     4 um from the south-west corner
========  =============================================  =====  ==================================

Where a macro stands against an edge, that stretch of the edge (with the
halo) is closed to the pins that ``place_pins`` places, because on the west
and east edges the macro's obstruction covers M4. The scan pins are placed
by hand, a pair for each chain spread evenly along the south edge at the
floorplan, and moved below the two ends of their chain once it is stitched.
Their M5 can pass over the accumulators.

Clock tap sites
---------------

The trunk is a clock tree item, but its sites are reserved at the floorplan.
The script keeps a 2.16 x 1.62 um site free of cells (a hard blockage) for
the root buffer beside the clock pin and for each of the four tap buffers:

=================  ===============================================================
site               place
=================  ===============================================================
root               above the clock pin, in the south-west corner
west               middle of the west half, in the band between the accumulators
                   and the pilot ring
engines north      middle of the engines, halfway between the die's middle and the
                   north buffers
engines south      the same, toward the south buffers
east               24 um west of the C/I buffers, at the die's middle
=================  ===============================================================

A site that would land on a well tap moves east by whole sites.
``clock_taps.tcl`` gives the sites and each tap's trunk path as corner points:
north on M7 from the root into the band, east on M6 along it, and north or
south on M7 to the tap.

Power grid
----------

=======  ===============  ===========  ==========  ===========================
layer    use              width, um    pitch, um   joins
=======  ===============  ===========  ==========  ===========================
M1, M2   followpins       0.018        rows        each other, M5
M5       straps           0.12         1.08        M6
M6       straps           0.288        4.32        M7
M7       straps           0.544        4.32        M8
M8       mesh, power      1.6          6.4         M9
M9       mesh, power      1.6          6.4         the micro-bumps
=======  ===============  ===========  ==========  ===========================

Each pitch holds one VDD and one VSS strap. Over the SRAMs, a macro grid puts
M5 straps (0.12 um at 2.16 um) on their M4 supply rails and joins them to the
core's M6. The via arrays between M6 and M7 and between M7 and M8 are given
a cut pitch of 0.078 um, and those between M8 and M9 one of 0.114 um,
because the default arrays break the kit's cut spacing there. M8 and M9 straps of 1.6 um need
1 um of spacing by the technology's table, which sets the 6.4 um pitch at
half coverage of each layer.

The SoC's micro-bumps land on a 40 um checkerboard of VDD and VSS, so each
rail has one bump for every 2 x 40 x 40 = 3,200 um2. ``pdn.tcl`` writes the
feed points to ``build/pnr/power_sources.toml`` for sign-off's drop
analysis: for each bump, points every 4 um along each M9 strap of its net
that crosses its 16 um pad.

Sizing
~~~~~~

The grid is sized for 200 mW. The SRAMs take 80 mW with six engines by the
specification's estimate (65 mW with three). The logic took 47 mW at
placement (SS, the timer's default activity, no clock tree), and we allow the
rest for the clock tree and a busier workload. At 0.63 V that is 0.32 A a
rail, or 6.8 uA/um2 over the 46,873 um2 core.

Each bump feeds a patch of about 3,200 um2. For a sheet of resistance R fed
at the middle of a round patch of radius r = 32 um from a pad of radius
a = 8 um, the drop to the patch's edge is about

    V = J R A (ln(r / a) - 1/2) / (2 pi)

with J the current density and A the patch area. We take 0.4 ohm per square
for M9, as sign-off's extraction reads it, and the same for M8. Each rail has
a quarter of each layer, so R = 1.6 ohm per square, and V = 6.8e-6 x 1.6 x 3,200 x 0.89 / 6.28 = 4.9 mV
(0.8% of 0.63 V), which leaves 14.0 mV of the 3% budget (18.9 mV) for the
straps below M8, the vias and the rails.

``place.tcl`` ends with the router's own drop analysis, fed at the bumps
(40 um pitch, every other bump a rail, 16 um across). Its M8 and M9
resistances are the extraction rules' (``set_layer_rc``), not sign-off's, so
it checks the grid's connections and the lower layers more than the mesh.
It showed that the lower straps, not the mesh, set the drop: on one
placement at 97 mW (the timer's default activity and the SRAMs' Liberty
power) the worst drop was 1.48% with M5 at 2.16 um and M7 at 8.64 um, and
0.80% with both at the pitches above, while a heavier mesh (1.8 um at
5.6 um) gave 1.43%. M5 is the least used signal layer (10% at global route)
and M7 the next (19%), so the grid takes its extra tracks there rather than
on M6. The drop that counts is sign-off's ``ir`` check on the routed
layout, with the feed points above.

Decap
-----

Decap is placed in the detailed routing step of ``route.tcl``, just before
the router, so that the router sees the cells' M1 and routes around it.
Decap placed after routing broke the spacing to wires. The router's drop
analysis of VDD (the timer's default activity, fed at the bumps as in
``place.tcl``) ranks the gaps in the rows, and ``insert_decap`` fills the
worst first until 60 pF are placed, with the RVT cells ``DECAPx1`` to
``DECAPx10``. The kit gives no capacitance for these cells. A ``DECAPxN``
holds N gate pairs of three fins each, and we take 0.62 fF for a pair (the
input capacitance of ``INVx1`` at TT), so ``DECAPx10`` gives about 6.2 fF in
0.32 um2. The capacitances below are estimates on that basis.

At the workload's 37 mW of standard-cell power (181 mW in all, 144 mW of it
the SRAMs' estimate), the cells switch about 89 pF a cycle, which is the
power over the square of 0.63 V times 1.05 GHz. The 60 pF are two thirds of
that. More decap would take most of the free sites, which we keep for the
fill and for the cells of an ECO round. On the three-engine layout (run
record "ECO round and decap") the step gives:

==========================  ======================================
decap cells                 24,959
area                        3,550 um2
capacitance                 60.0 pF
free sites taken            44% (8,108 um2 of fill before, 4,558 after)
==========================  ======================================

The drop map puts the decap where the switching current is. By the unit
that owns most of the cells around each decap cell:

==========================  ==============  =======
unit                        decap, um2      share
==========================  ==============  =======
solver engines (three)      1,725           49%
correlator                  961             27%
pilot regenerator           417             12%
ranker                      214             6%
accumulators                107             3%
all others                  127             4%
==========================  ==============  =======

The clock tree gets its share as well. Within 5 um of the root there are 35
decap cells, 146 to 218 within 5 um of each of the four tap buffers, and
114 on average around each of the 19 clock gates, where an average
10 x 10 um square of the core holds 53. Decap draws no static current, so
sign-off's drop (``ir``) is the same with and without it: 1.33% on VDD and
1.25% on VSS at 181 mW, against the 3% limit. ``finish.tcl`` then fills
what is left with the plain filler cells.

Scan
----

``scan.tcl`` swaps every plain flop for its scan twin after the floorplan
(``scan_replace`` fails on ASAP7), by rebuilding the instance under its own
name:

====================  =================  ============================================
flop                  scan twin          note
====================  =================  ============================================
``DFFHQNx1`` to x3    ``SDFHx1`` to x3   QN kept
``DFFLQNx1`` to x3    ``SDFLx1`` to x3   QN kept
``DFFHQx4``           ``SDFHx4``         an inverter on D, so QN carries the old Q
``DFFASRHQNx1``       none               the reset synchronizer, left plain
====================  =================  ============================================

After the first global placement, ``scan_stitch`` orders the scan flops by
place and joins them, SI from the previous flop's QN, SE from ``scan_en``.
The ``ctl_clk`` flops (``all_registers -clock ctl_clk``) get chains of their
own, as many as their share of the flops rounded but at least one (one,
with 474 of 17,444 flops), and the ``clk`` flops take the other chains. Each group is cut into
vertical strips of equal count. A chain runs up the west half of its strip
and back down the east half, so both its ends are near the south edge. The
strips are then given ``scan_in[k]`` and ``scan_out[k]`` in the order of the
pins along the south edge, and the pins move to the x of the chain's first
and last flop (at least 1 um apart). A second, incremental global placement
follows, so the placer sees the chains' nets.

Chains within each clock differ by at most one flop. With one ``ctl_clk``
chain, the ``clk`` chains are longer than an even split (1,132 against 1,091),
and the longest chain sets the shift length.

ASAP7's scan flops have QN only, so every flop inverts the chain.
``scan_chains.txt`` lists each chain from ``scan_in`` to ``scan_out``, one flop
a line with its place and an ``inverted`` column: 1 when the flop's QN holds
the complement of the bit shifted in at ``scan_in``. The first flop of a chain
is inverted, the second not, and so on. A chain of odd length gives the
complement at ``scan_out``.

Spare cells
-----------

From release 1.1 the base layers hold spare cells, so that a functional fix
found after the top level has frozen the block's base layers can be made in
metal alone. They are the one kind of cell that serves no function of its
own: without them such a fix would need new base layers. A fix of a few
gates and a few registers must be buildable from one or two islands near its
logic.

Mix
~~~

Each island holds 20 cells. The mix follows the histogram of the
synthesized netlist (89,336 cells): inverters (20,256 ``INVx1``), AND-OR
gates (``AO32``, ``AO21``, ``AO22``: 18,000), two-input NAND, NOR, AND and OR
(9,700), XOR and XNOR (3,600) and 17,441 ``DFFHQN`` flops, mostly RVT.

===================  =====  ==================================================
master (RVT)         count  use in a fix
===================  =====  ==================================================
``INVx1``            3      inversion, the select of a multiplexer
``BUFx2``            2      a repeater for a long new net, or a hold delay
``NAND2x1``          2      AND and OR with an inverter, decode terms
``NOR2x1``           2      the same
``AO22x1``           1      a two-input multiplexer with one inverter
``AOI22x1``          1      the same, inverting
``OA22x2``           1      OR-AND of two by two inputs
``OAI22x1``          1      the same, inverting
``XOR2x2``           1      parity, compare
``XNOR2x2``          1      the same
``SDFHx1``           3      a register, which a fix stitches into a chain of
                            its clock (the master that every functional
                            register becomes)
``TIELOx1``          1      drives every spare input of the island
``TIEHIx1``          1      held free, for an input that a fix ties high
===================  =====  ==================================================

Three registers an island let a fix that crosses from ``clk`` to
``ctl_clk`` (an event held for two ``clk`` cycles and a sticky bit, as the
register file's status bits are built) come from one island.

Amount and spread
~~~~~~~~~~~~~~~~~

The islands stand on a grid of 13 columns and 7 rows over the core, a pitch
of 23.6 x 21.9 um, so a point of the core is at most 16.1 um from its grid
point. A grid point that falls on a macro, a halo, a clock tap site, a soft
blockage at a channel's mouth or the clock trunk's path (with 1.5 um on each
side) moves to the nearest place in its grid cell where a box of two rows by
5.4 um lies wholly on rows and clear of those. A grid cell with no such place
gets no island. The script reports the largest distance from a
standard-cell row to the middle of its nearest island, and fails above
20 um. A first grid of 11 by 6 left a row end under the C/I buffers 21.0 um
from its island.

Flow
~~~~

``place.tcl`` keeps each island's box free with a hard placement blockage
during global placement. After the incremental global placement, once the
chains are stitched, it takes the blockages off, creates the cells at legal
sites in the box with ``FIXED`` status, and connects every input (data,
clock, scan in and scan enable included) to the island's ``TIELOx1``. The
cells are named ``spare_<island>_<n>`` and the tie nets
``spare_<island>_lo`` and ``spare_<island>_hi``. Outputs are left unloaded.

The later stages leave them as they are:

* ``FIXED`` cells are never moved by the detailed placer, the tree's
  legalizer, the ECO round (which locks and unlocks only ``PLACED`` cells),
  decap or fill.
* The gates, tie cells and tie nets are ``dont_touch`` from the start, so
  repair never resizes, buffers or removes them.
* A register marked ``dont_touch`` stops the tree builder, so the spare
  registers get the mark only after the clock tree, in ``clock_balance.tcl``.
  They are never on the tree because their clock pins are on a tie net, and
  repair does not reach them because their outputs are unloaded.
* They are created after the chains are stitched, so no unused spare
  register is in a chain.

Use in a fix
~~~~~~~~~~~~

A fix takes the nearest free spares of each master from the spare map, moves
their inputs from the tie net to the nets of its logic, and ties an unused
input to ``spare_<island>_hi`` or ``spare_<island>_lo``. A spare register's
clock pin is moved to a leaf net of its clock, one that drives registers
directly, in the same gate's subtree as the register it stands for (an
ungated leaf for an ungated register). A clock gate's own output is about
65 ps earlier than its registers, so it is never used. The register's SE
moves to ``scan_en``, its SI to the QN of a register of a chain of its clock
and its QN to the next register's SI. That chain grows by one, and every
later register of it changes polarity, so the fix writes the scan order
again. Two registers of one fix go into two different chains, the shortest
of their clock. A leaf of the tree drives up to about 30 registers. One more
register and up to 20 um of M2 to M4 add about 4 fF to the leaf, which
delays its registers by about 2 ps at SS, within the 60 ps skew limit with
the closed tree's 42 ps. In the ECO of release 1.2 the leaf that took two
new registers arrived 3.4 to 5.5 ps later at SS and 1.7 to 3.8 ps later at
FF (section "Metal-only ECO"). A metal-only fix may add no cell, so the ECO round
of such a fix repairs nothing by itself: a miss is mended with spare buffers
and inverters.

Size
~~~~

The spares are no part of the function. The synthesized cell count and the
size choice leave them out, and the README, this document and the
integration notes count them apart (cells, area and share of the core).
On the layout of release 1.1 (run record "Release run of 1.1"):

==============================  =============================================
spare cells                     1,160 in 58 islands (174 registers)
area                            156.4 um2
share of the standard cells     1.16% of 100,382 cells, 1.05% of their area
share of the core               0.33% of 46,873 um2
farthest row point              17.1 um from an island
==============================  =============================================

``make handoff`` writes the spare map, a table of every spare's island,
instance, master, place and tie net, which a fix reads to pick its cells.

ECO round
---------

``eco.tcl`` runs between the detailed route and the final views, and
``finish.tcl`` starts from its ``5_eco.odb``. It takes three sessions. The
first times the routed database at FF alone and notes hold there, because
with both corners loaded the divided clock can take the slow corner's
latency up to its divider. The second loads SS and FF, extracts the wires
and reads the parasitics for each corner, and judges setup, hold, slew,
capacitance and fanout. Where nothing fails, it passes the database on
unchanged, which takes about 15 seconds. Otherwise it repairs only what
fails (``repair_design``, ``repair_timing -setup`` without pin swaps or cell
moves, ``repair_timing -hold`` to 5 ps), legalizes the new and resized cells
with every other cell locked, takes the wires off each net whose pins
changed or that reaches a changed cell, and routes those nets again
incrementally, on eight threads as the detailed route. The third session
judges hold at FF alone on the result, and
``build/pnr/reports/5_eco.rpt`` gets the table of figures before and after.

Checks
------

``check_floorplan.py`` reads both DEFs and ``flow/settings.tcl`` and fails
unless:

* the floorplan's cells and macros fill 63% +- 2 points of the core, and the
  core is 2:1,
* every macro of the netlist is placed in the core, on the grid and tracks,
  with its pin edge at least a channel away from the core's edge,
* side-by-side macros stand at least two halos apart, and a channel apart
  where a pin edge faces the other macro,
* no cell lies within a halo of a macro,
* every pin is on its edge, the north pins in the west half, and ``clk``
  within 30 um of the south-west corner,
* 16 chains run from ``scan_in`` to ``scan_out`` (through buffers), hold
  every functional scan flop once, keep each to one clock (traced from the
  flop's clock pin to the divider's gate), differ by at most one flop within
  a clock, and none ends on the reset synchronizer,
* the unused spare registers (``spare_*`` with clock, SI and SE on their
  island's tie net) are on no chain, and no chained flop has its clock or SE
  on a tie net, and
* no routing layer above M7 is set in the flow's scripts.

It was shown to fail on a placed DEF with ``s_axis_re_tdata[0]`` moved to the
east edge, and on one with an input buffer turned to face the die's edge
(run record "Placement of the first full-size trial netlist"), and with spares on a DEF where one
functional flop is cut out of its chain and on one where an unused spare is
stitched into a chain (run record "Spare cells").

Metal-only ECO
--------------

Register revision 2 (``STATUS.DROPPED`` and ``ID`` 0x544E4902) reaches the
layout of release 1.1 as a metal-only ECO. ``make eco`` takes the final
database that make has just rebuilt from the frozen RTL and scripts, builds
the difference from spare cells, routes only the nets that changed and
writes the views of the result to ``build/eco/pnr/``. No instance of the
base layers moves, changes master or goes away, and fill stays as it was.

==================  ===========================  ============================================
step                script                       result in ``build/eco/``
==================  ===========================  ============================================
base check          ``eco/base.sha256``          stops unless ``build/pnr/6_final.def`` is the
                                                 release 1.1 layout
synthesis           synthesis, as for the base   ``synth/tni.v`` of the patched copy
difference          ``eco/rev2_nets.py``         ``rev2_nets.rpt``, ``rev2_nets.tcl``
patch and route     ``eco/rev2.tcl``             ``pnr/rev2_final.odb``, ``.def``, ``.v``,
                                                 ``.spef``, ``_scan_chains.txt``,
                                                 ``pnr/reports/rev2.rpt``
GDS                 ``flow/gds.py``              ``pnr/rev2_final.gds``
comparison          ``eco/compare_layout.py``    ``pnr/reports/rev2_compare.rpt``
scan chains         ``flow/check_floorplan.py``  ``checks/rev2_chains.log``
timing              ``eco/timing.tcl``           ``pnr/reports/rev2_timing.rpt``
clock report        ``flow/clock_report.tcl``    ``pnr/reports/clock_rev2_final_*.rpt``
proofs              equivalence checker          ``equiv/synth``, ``equiv/rtl``
scan shift          ``check-scan``               ``checks/scan``
==================  ===========================  ============================================

``eco/base.sha256`` holds the checksum of the final DEF of release 1.1, the
layout of commit fdf37ca that sign-off recorded for that release.
``make eco-base-checksum`` wrote it once. It refuses to replace the file
unless ``ECO_BASE_RENEW=1`` is given, because a base rebuilt differently
(after a tool change, say) would otherwise become the reference without
anyone noticing. The steps have targets of their own (``eco-synth``,
``eco-nets``, ``eco-patch``, ``eco-gds``, ``eco-compare``, ``eco-chains``,
``eco-timing``, ``eco-clock-report``, ``eco-equiv``, ``eco-scan``).
``make eco`` runs them all, and any failure fails it.

Finding the difference
~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so we compare the two netlists by
simulation. Synthesis keeps every register under its RTL name, and so does
the layout, so a register of revision 1 has the same instance name in the
frozen netlist and in the synthesized patched one. ``rev2_nets.py`` gives
both netlists the same 4,096 random register states, inputs and SRAM
outputs, evaluates every cell from its Liberty function and compares each
register's data input, each output port and each SRAM input. Half of the
patterns draw word addresses 0 to 7 on both AXI4-Lite address buses, so
that register decodes are exercised. For revision 2 the result is three new
registers (``dropped_hold_q``, ``dropped_event_q``, ``dropped_q``) and a new
next state for ``u_regs.rdata_q[2:0]``, and nothing else. ``rev2.tcl``
stops if the difference is any other.

The layout's scan logic does not disturb the comparison. A register of the
layout is an SDFH flop, whose scan multiplexer lies inside the cell behind
the D pin that we compare, so ``scan_en`` reaches no compared point. Both
netlists get the same random ``scan_en`` and ``test_mode``, and the
``scan_out`` ports are left out because the synthesized netlist has no
chains. Synthesis maps every register to a DFFHQN flop and the floorplan
swaps it one for one for an SDFH flop, so in both netlists a register
stores its RTL value and QN carries the complement. Both register records
say so, and the script stops if a register's polarity differs between
them, since its data inputs would then not be comparable.

The same simulation finds the existing nets that the patch reads, by
function. A net qualifies when it equals the function, or its complement,
on every pattern:

================  ==============================================================
role              function of revision 1
================  ==============================================================
``beat_valid``    ``in_valid_q``
``no_window``     ``!active_q & !in_user_q``
``reset_proc``    ``rst_proc``, the reset of the RE input
``reset_ctl``     ``rst_ctl``, the reset of the register file
``read_take``     ``arvalid & !read_ready_q & !rvalid_q``
``read_id``       read word address 0
``read_status``   read word address 2
``status_write``  ``write_take``, write word address 2 and ``wstrb[0]``
``wdata_2``       ``s_axil_wdata[2]`` behind its input buffer
================  ==============================================================

Each pin of the patch asks for a role in one polarity, and takes the
candidate in that polarity whose driver is nearest to its spare. If no net
has that polarity the script stops, since it builds no inverter for it.
For revision 2 every role exists in the polarity asked for, and
``read_take`` and ``read_id`` exist in both. The match rests on the
patterns, and the proofs below make it exact. For example, ``drop`` itself
exists in no net of the frozen netlist, but ``!active_q & !in_user_q``
does, so one NAND2 gives ``!drop``.

ASAP7's scan flops have QN only. Synthesis gives D the next value as the RTL
states it, so QN carries the complement. The script decides this from the
netlist for every register whose output the patch reads. With the reset
register forced, the data input of a register that resets to 0 must be
constant 0, and ``in_user_q`` must load ``s_axis_re_tuser`` unchanged.
Either result must also agree with the register record of synthesis. The
new registers follow the same rule, so their QN nets are the complements of
``dropped_hold_q``, ``dropped_event_q`` and ``dropped_q``.

Before anything is built, ``rev2_nets.py`` also evaluates the table of the
next section on the frozen netlist's nets and compares the result with the
patched netlist's next state of the six registers. It does so once on the
random patterns and once with both resets held, and every pattern must
agree.

The patch
~~~~~~~~~

``rdata_q`` loads the read value when ``read_take`` is high and holds
otherwise. It has no reset in the RTL, so it loads during a reset too, when
``read_take`` is ``arvalid`` alone because ``read_ready_q`` and
``rvalid_q`` are held at 0. Synthesis folded that multiplexer into each
bit's data gate (the old D below). A term that is ANDed with ``read_take``
can therefore be added after the existing gate, with no need for the read
value itself and with no reset term, because revision 2 loads the new bits
during a reset in the same way. At the ``STATUS`` address the old bit 2 is
0, and at the ``ID`` address bits 1 and 0 are 0 and 1, so an OR or an AND
with the select is enough.

In the table a role stands for its true net and ``!role`` for its
complement net. A register's name stands for its QN, which is the
complement of the bit that it holds.

==============  =========  ==============================================  =======================================================
cell            master     inputs                                          output
==============  =========  ==============================================  =======================================================
``drop_n``      NAND2x1    A ``beat_valid``, B ``no_window``               ``!drop``
``hold_d``      NOR2x1     A ``reset_proc``, B ``drop_n``                  ``!reset_proc & drop``
``hold``        SDFHx1     D ``hold_d``                                    holds ``dropped_hold_q``
``event_d``     AOI22x1    A1 ``hold``, A2 ``drop_n``, B1 ``reset_proc``,  ``!reset_proc & (dropped_hold_q | drop)``
                           B2 tied high
``event``       SDFHx1     D ``event_d``                                   holds ``dropped_event_q``
``clear_n``     NAND2x1    A ``status_write``, B ``wdata_2``               ``!(status_write & wdata_2)``
``clear``       INVx1      A ``clear_n``                                   ``status_write & wdata_2``
``next_n``      OA22x2     A1 ``event``, A2 tied low, B1 ``dropped``,      ``!dropped_event_q & (!dropped_q | clear)``
                           B2 ``clear``
``dropped_d``   NOR2x1     A ``reset_ctl``, B ``next_n``                   ``!reset_ctl & (dropped_event_q | dropped_q & !clear)``
``dropped``     SDFHx1     D ``dropped_d``                                 holds ``dropped_q``
``status_bit``  NOR2x1     A ``!read_status``, B ``dropped``               ``read_status & dropped_q``
``rdata2``      AO22x1     A1 old D of ``rdata_q[2]``, A2 tied high,       old D or ``read_take & read_status & dropped_q``
                           B1 ``read_take``, B2 ``status_bit``
``rdata1``      AO22x1     A1 old D of ``rdata_q[1]``, A2 tied high,       old D or ``read_take & read_id``
                           B1 ``read_take``, B2 ``read_id``
``rdata0``      OA22x2     A1 old D of ``rdata_q[0]``, A2 tied low,        old D and not ``read_take & read_id``
                           B1 ``!read_take``, B2 ``!read_id``
==============  =========  ==============================================  =======================================================

A drop therefore wins over a clear on the same ``ctl_clk`` edge, as the RTL
gives it. The change only adds loads to existing nets, so no cell of the
base is left dead. The inputs of used spares that the function does not need
stay on the island's low tie, and those that it needs high move to the
island's ``TIEHIx1`` net. ``rev2.rpt`` lists every input pin with its net
and the role and polarity that it took.

The 14 cells change 40 nets:

==============================================  ======
nets                                            count
==============================================  ======
outputs of the 14 cells                         14
role nets, ``read_take`` and ``read_id`` twice  11
old data nets of ``rdata_q[2:0]``               3
clock leaves                                    2
scan enable nets                                3
scan input nets                                 3
tie nets of islands 43 and 44                   4
==============================================  ======

Choice of spares
~~~~~~~~~~~~~~~~

Each cell takes the nearest free spare of its master, measured from the
middle of the registers that its group reads or feeds: ``in_valid_q``,
``active_q`` and ``in_user_q`` for the five ``clk`` cells (``drop_n`` to
``event``), and ``rdata_q[2:0]`` for the rest. A spare is free while every
input is on its island's low tie and its output is open. The RE pins and
the input buffer's SRAMs sit at the west edge, but the placer put the
input's control registers near the middle of the die. The ``clk`` group's
middle is at (157.7, 112.6) um and the ``ctl`` group's at (165.3, 126.2) um,
and the spares taken from islands 43 and 44 lie 8.8 to 13.9 um from them. ``rev2.rpt``
prints both middles and, for each cell, its distance to its group's middle
and to the cells that it connects to (0.3 to 18.7 um in the run of the
record).

Clock and scan
~~~~~~~~~~~~~~

A new register goes into a scan chain in front of an existing flop, and it
takes that flop's clock leaf, so the shift path between the two stays on
one leaf. Registers of the patch that feed each other share one leaf as
well. Both rules came from the first placements. There ``dropped_event_q``
took the leaf of its nearest register (``clknet_leaf_9_clk_west_free``), and
its chain neighbour ``u_re_in.queue_q[2][128]`` sits on
``clknet_leaf_39_clk_engines_north_free``. In the hold check of that shift
path at FF the capture clock arrives 54 ps after the launch clock. That is
the late arrival at the capture flop (264.1 ps) against the early arrival at
the launch flop (about 210 ps), so it holds the 5% OCV derates of both clock
paths. The clock report takes each pin midway between its early and late
arrival, and there the two leaves are about 20 ps apart, well inside the
tree's skew of 53.4 ps at FF (42.8 ps at SS). The path met hold, with only
0.9 ps to spare. With the two ``clk`` registers then on different leaves,
the path from ``dropped_hold_q`` to ``dropped_event_q`` missed hold at FF by
11.5 ps.

The chains are the shortest of the register's clock, a different one for
each register, so the chains of a clock still differ by at most one flop.
The leaf must be a net that drives registers directly, under the same clock
gates as the revision 1 register beside which the new one stands
(``framing_hold_q``, ``framing_event_q``, ``framing_q``): none for ``clk``,
and only the divider's gate for ``ctl_clk``. A clock gate's own output is
never used. Of the leaves that reach enough such chains, the one that adds
the least scan wire wins. SI takes the scan input net of the flop in front
of which the register goes, that flop's SI takes the new QN, and SE takes
the flop's scan enable net. The script writes the scan order again, with
every polarity counted afresh from ``scan_in``. There chains 3 and 5 grew
to 1,132 flops and chain 4 to 475, and every later flop of those chains
changed polarity.

Once the registers are stitched, the script traces each one's clock from
its own pin back through the tree's buffers and gates to a port. It stops
unless the port is ``clk``, the path has an even number of inverters, and
the gates on the way are those of the revision 1 register beside it. The
floorplan check's scan rules then run on the ECO's connections
(``eco-chains``). Every chain must run from ``scan_in`` to ``scan_out`` on
one clock, traced the same way from each flop's clock pin to ``clk`` or the
divider's gate, the chains of a clock must stay within one flop of each
other, and no unused spare may sit on a chain.

Routing
~~~~~~~

The router would move the wires of neighbouring nets, the clock trunk
among them, to make room. So every plain net whose connections did not
change is made special for the route, and exactly those nets are plain
again before the database is written. The supply nets are special from the
start and are left alone. The script stops unless the special nets after
the route are those before it.

Our router takes the wire of a special net as fixed and routes around it.
We showed this once with a held wire added on M2 across the access of
``spare_43_16`` pin B2 (net ``rev2_clear_dropped``). The router counted 2
violations in its first pass, moved the access 36 nm up and left the held
wire as it was. This is a property of the router and not of the database.
OpenROAD's own detailed router reads only the special wires of a special
net, so with it the held wires would be invisible. The router's check after
the route sees every net plain again and would then report the shorts, as
it does for a short seeded between a new net and a held one, and sign-off's
``routing`` group traces shorts and opens afresh. The global router counts
the blockages and its layer adjustments but not the held wires, so a guide
may cross a full gcell, and the detailed router then leaves the guide.

A changed net that only gained pins keeps its wire, and the router adds a
branch to each new pin. These are 16 of the 40 nets, among them both clock
leaves. New nets and nets that lost a pin are routed afresh on M2 to M7 as
in the flow, because the old wire of such a net still runs to the pin that
it lost. ``compare_layout.py`` counts how much of each changed net's old
wire is still there. Both clock leaves keep every wire and via, and the
other nets that only gained pins lost at most two segments, where a new
branch splits one. The leaves' latency rose by a few picoseconds, as this
table from ``rev2_timing.rpt`` shows (``func`` mode, ps):

========================================  ======  ======  ==============  ==============  ==========  =========
leaf                                      corner  sinks   latency, base   latency, ECO    hold, base  hold, ECO
========================================  ======  ======  ==============  ==============  ==========  =========
``clknet_leaf_3_clk_engines_north_free``  SS      27, 29  333.4 to 334.1  336.8 to 339.6  50.1        43.7
``clknet_leaf_3_clk_engines_north_free``  FF      27, 29  245.9 to 246.6  247.6 to 250.4  14.4        8.5
``clknet_leaf_4__0002_``                  SS      24, 25  356.6 to 357.5  358.2 to 359.9  55.6        52.8
``clknet_leaf_4__0002_``                  FF      24, 25  230.3 to 231.3  231.1 to 232.9  15.7        13.7
========================================  ======  ======  ==============  ==============  ==========  =========

The hold column is the worst hold slack into the leaf's sinks. At FF the
8.5 ps on the first leaf is a new path, from ``active_q`` through
``drop_n`` and ``event_d`` into ``dropped_event_q``.

The router finds a way into each pin as it routes. A pin that it cannot
reach leaves a violation, which stops the script, or an open, which
sign-off's ``routing`` trace reports. The script has no fallback to another
spare. In this ECO every pin of the 14 spares was reached.

Checks
~~~~~~

* ``compare_layout.py`` fails unless every instance of the frozen DEF keeps
  its master, status, place and orientation (spares and fill included), no
  instance is added or removed, and the outline, rows, tracks, pins, power
  nets, blockages and rules are unchanged. It reports the layers whose
  wires changed and how much of each changed net's old wire is left, and
  fails on a rerouted wire outside M1 to M7.
* The floorplan check's scan rules run on the ECO's connections, as above.
* ``timing.tcl`` times the frozen layout and the ECO in ``func`` and
  ``shift`` at SS, TT and FF, one corner a session, with the extracted
  wires, OCV and uncertainty, and counts the slew, capacitance and fanout
  limits with ``scan_en`` free. It also reports each clock leaf that took a
  new register. Any miss of the ECO fails. The ECO round's repair is not
  run, because it would add or resize cells. A miss is mended by hand with
  spare buffers or inverters and routing.
* The clock report of the flow runs on ``rev2_final`` with its limits.
* The final netlist is proved equal to the synthesized patched netlist,
  register by register, and that netlist to the patched RTL, as the base's
  routed netlist is proved through its placed one. One proof from the final
  netlist to the RTL gave no answer in 25 minutes, because of the clock
  tree's copies of clock gates. The used spares keep their layout names, so
  the first proof reads a copy of the netlist in which they carry their RTL
  registers' names, from ``rev2_register_names.txt``. Before the proof the
  copy is renamed back, and it must then equal ``rev2_final.v`` line for
  line, with each of the three names used exactly once.
* The scan shift check runs on ``rev2_final.v`` with the new order.

The ECO runs no antenna check, because the kit has no antenna rules, and
sign-off's ``antenna`` group is not applicable on ASAP7 for that reason. A
diode could not be added anyway, since the ECO adds no cell. The
gate-level simulation of the patched testbench on ``rev2_final.v`` and the
check of clock-domain crossings are sign-off's ``gatesim`` and
``crossings`` groups on the ECO's configuration (``signoff/tni_rev2.toml``),
which ``make eco`` does not run.

The run record "Register revision 2 as a metal-only ECO" gives the figures
and the checks shown failing on wrong inputs.

Six-engine derivative
---------------------

The derivative of release 2.0 is built in two levels: the solver engine
``tni_engine``, hardened once, and the top ``tni6``, which places it six
times beside the correlator, the accumulator and the 16 SRAMs of the rest of
the block. The specification's section "Six-engine derivative" sets the
partition, the ports and the targets. This chapter derives the outlines,
the floorplans, the grid, the clock and scan plans across the levels, and
the engine's port budgets. The scripts of both levels are in
``derivative/`` (``engine/`` and ``top/``), and, like the flat block's,
they use OpenROAD's commands and variables only.

Stages of both levels
~~~~~~~~~~~~~~~~~~~~~

``ENGINE_DIR`` (``$(BUILD)/tni_engine`` by default) holds the engine's
layout, and the top's layout takes the engine's views from
``$(ENGINE_DIR)/views``. ``TNI6_DIR`` is ``$(BUILD)/tni6``. The engine's
flow runs on four threads and the top's on six, with eight for the top's
detailed route.

===========  ==================  =================================  ==============================================
level        stage               make target                        results
===========  ==================  =================================  ==============================================
both         sources             ``tni6-src``                       ``$(TNI6_DIR)/src``, the patched copy
engine       synthesis           ``engine-synth``                   ``synth/tni_engine.v``
engine       floorplan           ``engine-floorplan``               ``pnr/1_floorplan.odb`` and ``.def``,
                                                                    ``reports/floorplan.rpt``
engine       placement           ``engine-place``                   ``pnr/2_place.odb`` and ``.def``, the segments
engine       clock tree          ``engine-cts``                     ``pnr/3_cts_tree.odb``, ``pnr/3_cts.odb``
engine       routing             ``engine-route``                   ``pnr/5_droute.odb``, the trial route on M1 to M5
engine       final               ``engine-final``                   ``pnr/6_final.def`` and ``.gds``
engine       views               ``engine-views``, ``engine-lef``   ``views/``: LEF, Liberty at SS, TT and FF, GDS,
                                                                    final netlist, SPEF
engine       clock report        ``engine-clock-report``            insertion and the buffers' lead at SS and FF
engine       early sign-off      ``engine-early``                   sign-off's early checks on the placed DEF
top          synthesis           ``tni6-synth``                     ``synth/tni.v``, the engines as black boxes
top          floorplan           ``tni6-floorplan``                 ``pnr/1_floorplan.odb`` and ``.def``,
                                                                    ``clock_taps.tcl``, ``power_sources.toml``
top          placement           ``tni6-place``                     ``pnr/2_place.odb`` and ``.def``, scan order
top          trial global route  ``tni6-trial-route``               overflow by layer with the engine's abstract
top          clock tree          ``tni6-cts``                       ``pnr/3_cts_tree.odb``, ``pnr/3_cts.odb``
top          routing             ``tni6-route``, ``tni6-droute``    ``pnr/4_route.odb``, ``pnr/5_droute.odb``
top          final               ``tni6-final``                     ``pnr/6_final.def``, ``.gds`` with the engines'
top          checks              ``tni6-check-floorplan``,          floorplan and scan rules, sign-off's early
                                 ``tni6-early``, ``tni6-picture``   checks, ``doc/tni6_layout.png``
both         own checks          ``tni6-flat-timing``,              flat timing, the two-level clock report, the
                                 ``tni6-clock-report``,             scan shift through all 16 chains and the
                                 ``tni6-scan``, ``tni6-ratios``     layout ratios of both levels
both         testbench           ``tni6-bench``, ``engine-bench``,  sign-off's testbench groups on the copy, the
                                 ``tni6-xprop``                     four-state reset check
===========  ==================  =================================  ==============================================

The results are under ``$(ENGINE_DIR)`` and ``$(TNI6_DIR)``. Each level is
signed off alone, the engine first. The engine's sign-off passed with
+28.0 ps of setup slack (``func``, SS) and +13.9 ps of hold slack (FF)
(run record "Sign-off of the hardened engine"). The first pass of the top,
from the frozen netlist to a GDS with the engines merged, takes 8 min 51 s
and routes with no violation. After its ECO round the flow's own timing
gives +1.5 ps of setup slack at SS and +5.7 ps of hold slack at FF (run
record "First pass of the six-engine top").

The top's ECO round (``derivative/top/eco.tcl``) works as the flat block's:
hold at FF judged with FF alone before and after, then repair of limits,
setup and hold with both corners loaded, without moving unchanged cells.
After its detailed route it swaps cells to SLVT while any setup path at SS
lies under 10 ps in its own timing: on the worst such path, the cell with
the largest stage delay goes to its SLVT twin, which has the same footprint
and pins, so that no wire moves. Registers keep their Vt. The 10 ps covers
the spread between this session's extraction and those of sign-off and the
flat timing, which read the worst paths 3 to 15 ps apart. The top's flow
keeps SLVT otherwise for the clock tree. On the layout of commit 560d24b
the step swapped 9 cells and took the round's setup slack from -7.6 to
+11.8 ps (run record "The last setup misses of tni6").

Outlines
~~~~~~~~

The outlines follow the rule of section "Outline", from the frozen netlists
of both levels: standard cells as synthesized, 0.0729 um2 of scan allowance
for each flop (``DFFHQNx1`` to ``SDFHx1``), and the macros by their LEF area.
The engine counts at the top as its whole outline.

=======================================  ===========================================
engine                                   figure
=======================================  ===========================================
standard cells (12,901)                  1,735.6 um2
scan allowance (2,112 flops)             154.0 um2
two-port buffers (2 x 8.36 x 33.6 um)    561.8 um2
sum                                      2,451.4 um2
outline at 63%                           3,891.1 um2
=======================================  ===========================================

The engine's shape comes from the top. Two rows of engines and a channel of
about 21 um between them fill the top's core height of 171.18 um, so an
engine is 278 rows (75.06 um) tall. Its width is the area over that height,
3,891.1 / 75.06 = 51.839 um, which rounds up to 960 whole sites, 51.84 um.
The outline of 51.84 x 75.06 um (3,891.1 um2) is the engine's die, and its
contents fill it to 63.0%. The channel is then 171.18 - 2 x 75.06 =
21.06 um.

=======================================  ===========================================
top                                      figure
=======================================  ===========================================
standard cells (50,435 and 6 engines)    7,306.6 um2
scan allowance (11,124 flops)            810.9 um2
SRAMs (4 x 351.1, 6 x 702.2,             14,044.8 um2
6 x 1,404.5)
sum over 0.63                            35,178.3 um2
six engine outlines                      23,346.7 um2
core area                                58,525.0 um2
core height                              sqrt(58,525.0 / 2) = 171.06 um, rounded up to
                                         634 rows, 171.18 um
core width                               2 x 171.18 = 342.36 um, 6,340 sites
die, 2.16 um each side                   346.68 x 175.50 um, 60,842.3 um2
=======================================  ===========================================

Over both levels the cells, scan allowance and macros fill 36,870.7 um2 of
the 58,605.2 um2 core, 62.9%, and the top's own share fills 62.9% of the
core outside the engines. The floorplan report of the top's first layout
reads back the same core, die and utilization (run record "First pass of
the six-engine top"). The trial flat netlist with six engines gave a
core of 341.33 x 170.64 um (section "Outline"), so the two-level outline is
0.3% larger in each direction. ``floorplan.tcl`` of each level prints the
sums for the netlist that it reads, and the top's keeps the frozen core.

``make tni6-ratios`` holds both levels' floorplan DEFs to this rule. The
engine's content must fill its die to 63% +- 2 points, the top's own content
must fill the core outside the six engine outlines to the same, and so must
both levels together over the top's core, with the engine counted six
times. The check also takes the hold buffer share (under 7% of cell area)
and the SLVT share (at most 25% of cells) of each level and of the whole
block from the final DEFs, again with the engine's cells six times. Hold
buffers are the cells named ``hold<N>``, which is the name that every hold
repair of both levels gives them. Since the reset synchronizer patch
(section "Reset synchronizer") the top's netlist has 7,307.6 um2 of
standard cells, 1.0 um2 more than the frozen netlist. The core stays as
derived above, and the top's content still fills 62.9% of it outside the
engines (run record "Layout ratios of tni6").

Floorplan of the engine
~~~~~~~~~~~~~~~~~~~~~~~

The engine's rows run from one row above the south edge to two rows below
the north edge, where the pins stand, so the core is 51.84 x 74.25 um and
the contents fill 63.7% of it. The two buffers stand in one column against
the west edge with their M4 pins facing east toward the logic, the factor
buffer at the bottom (MY) and the matrix buffer above it. The matrix buffer
takes the record words, so it stands at the top of the column, below the
record pins. It is turned by 180 degrees (R180), which keeps its pins east
and brings both buffers' clock pins to the middle of the column, beside
each other and near the clock gate. The buffers stand 0.096 um apart, the
least that their M4 obstructions allow, so no row runs between them. Taps
stand every 25 um, rows are cut 2 um around the buffers, and row pieces
shorter than 14 um are dropped, as in the flat block.

Every signal pin is on the north edge, on M5, on every other M5 track
(0.096 um). The result bus fills the east end, the clock and scan pins
stand just west of it, and the record pins spread over the rest:

=================================================  ==========================
pins                                               x from the west edge, um
=================================================  ==========================
``rec_*`` (74)                                     0.59 to 21.61
``scan_in[0]``, ``scan_out[0]``, ``scan_en``,      22.09 to 22.67
``clk``, ``rst``, ``scan_in[1]``, ``scan_out[1]``
``res_valid``, ``res_ready``, ``res[293:0]``       22.96 to 51.28
=================================================  ==========================

The result bus needs 28.3 um at this pitch, so ``clk`` stands at 22.38 um,
a little west of the edge's middle. The signals route on M2 to M5, and the
engine draws nothing on M6 or above. Its LEF obstructs M1 to M5 over the
whole outline except the pins.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

``derivative/top/floorplan.tcl`` finds every macro and engine by master and
instance name, as the flat block's script does, and places them by these
rules:

* The input buffer and the pilot ring stand in one row of facing pairs along
  the north edge, from the north-west corner. The RE pins come in on the
  west edge below them.
* The accumulators stand in one row of facing pairs along the south edge,
  from the west edge. The row stands 4.32 um above the core's south edge
  (eight rows and the halo, on the 2.16 um macro grid), because the rows
  along the edge carry the clock root beside the clock pin and the buffers
  of the south pins.
* The C/I buffers are stacked at the middle of the east edge, pins west.
* The engines stand in two rows of three from two halos past the pilot ring,
  or 14 um of tapped rows past the accumulators, whichever is further east.
  Engines 0 to 2 are flush with the north edge (MX) and engines 3 to 5 flush
  with the south edge (R0), so that every engine's pins face the channel.
  Columns are two halos (4 um) apart on the 0.432 um grid. The script stops
  if the field comes within a pin channel of the C/I buffers.

With the frozen netlist these rules give:

==========================  ====================================================
item                        place, um from the die's lower-left corner
==========================  ====================================================
engine columns              x 153.79, 209.95 and 266.11, each 51.84 wide
engine field                x 153.79 to 317.95
north row (engines 0 to 2)  y 98.28 to 173.34, pins at y 98.28
south row (engines 3 to 5)  y 2.16 to 77.22, pins at y 77.22
channel                     y 77.22 to 98.28 (21.06 um)
C/I buffers                 x 327.46, y 43.20 and 89.23, 9.5 um east of the field
accumulator row             x 2.16 to 135.52, y 6.48 to 90.48
north row of SRAMs          x 2.16 to 147.62, y 129.60 to 171.60
==========================  ====================================================

Two of these rules depart from the plan, and both were forced by room (run
record "First pass of the six-engine top"). The plan kept the flat block's
input buffer of two columns of two up the west edge, but that block needs
88 um of height and only 83 um remain above the accumulators, so the input
buffer joins the pilot ring on the north edge. The plan also started the
accumulator row at the south-west corner, and the row now stands above the
rows that the clock root and the south pins' buffers need.

The record bus (71 bits, and one ``rec_valid`` for each engine) leaves the
correlator's output stage, which is one register for all six engines, and
runs east along the channel with its repeaters standing there. The result
buses leave the engines' result pins and run west to the accumulator. They
are 6 x 296 = 1,776 wires with ``res_valid`` and ``res_ready``, and at the
field's west edge all of them cross one line. The channel holds 329 M6
tracks. Over the two engine rows M6 has 2 x 75.06 / 0.064 = 2,345 tracks,
of which the top's M6 straps (two of 0.288 um in every 4.32 um, with their
spacing) take about 18%, leaving about 1,920. So the result buses, the
record bus and the control wires, about 1,880 in all, need most of M6 over
the engines near the field's west end, and less further east, where fewer
buses remain. M7 carries their north-south steps. The trial global route
bore this out (section "Routing layers").

Routing layers
~~~~~~~~~~~~~~

The engine routes on M1 to M5 (``max_route_layer`` M5 in its settings), and
the top on M2 to M7, crossing the engines on M6 and M7 only. The locked
limits keep the specification's M7 bound at both levels, so two runs proved
the split before the engine was closed.

The trial route of one engine is the engine's own detailed route
(``make engine-route``). It finished with no router violation, and the
signed-off engine has 60,762 um of wire on M2 to M5 and nothing above M5
(run record "Sign-off of the hardened engine").

The trial global route of the placed top with the engine's abstract
(``make tni6-trial-route``) reports the layers that the buses take over the
engines (run record "First pass of the six-engine top"):

========  =====  ==============  =========================================
bus       nets   over an         guide area over the engines
                 engine
========  =====  ==============  =========================================
result    1,776  692             M6 20,767 um2, M7 22,239 um2, none on M1
                                 to M5
record    180    94              M6 2,698 um2, M7 2,405 um2, none on M1
                                 to M5
========  =====  ==============  =========================================

Its overflow was 1,149 tracks over the capacity that the router derates by
a quarter, with no gcell edge short of real tracks. The split therefore
stands, and the top has no channels between the engines.

Power grid across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's grid ends on M5. It has followpins on M1 and M2 and straps of
0.12 um on M5 at a pitch of 2.16 um, one VDD and one VSS in each pitch, 24
of each over the engine's width. The straps are the engine's supply pins,
and they also cross the buffers' M4 supply rails, which joins the buffers.

The top's grid is the flat block's (section "Power grid") over its own
cells and SRAMs. Over each engine a macro grid draws the top's M6 straps
(0.288 um at 4.32 um), with vias down to the engine's M5 straps wherever they
cross and up to M7. The top draws no M1, M2 or M5 over an engine, whose
abstract obstructs those layers, and its M6 to M9 cross the engines as they
cross the rest of the core. The micro-bumps are the flat block's 40 um
checkerboard of 16 um pads, centred on the larger die with as many columns
and rows as keep every pad inside it: nine columns from x = 13.34 um and four
rows from y = 27.75 um, VDD where the column and row numbers add up to an
even number. Each engine then has a VDD and a VSS pad wholly over it, one
above the other in the same column. ``pdn.tcl`` writes the feed points to
``power_sources.toml`` for sign-off (230 on VDD, 220 on VSS).

The 3% drop is shared, since the drops of the levels add: 12.6 mV (2.0%)
for the top's grid down to the engines' M5 straps, and 6.3 mV (1.0%)
inside the engine. The engine's drop analysis feeds its grid at its M5
straps, where the top's vias land. On the top's workload the engine draws
20.4 mW, of which 14.9 mW is the two buffers' estimate, and its static drop
is 0.25% (1.75 mV) of the 1.0% share (run record "Sign-off of the hardened
engine"). Both figures rest on the buffers' estimated power and are
estimates. The top's own sign-off measures 1.79% on VDD (at engine 5) and
1.74% on VSS (at engine 2), within the top's 2.0% (run record "Static drop
at tni6"). The first checkerboard started at half a pitch from the die's
corner, left the east 46 um and the north 35 um without a bump, and gave
2.13% on VSS at the north-east engine. M8 and M9 straps of 2.0 um, the
widest those layers allow, change no signal track on M6 or M7, and the grid
keeps the flat block's 1.6 um.

Decap, density and coupling at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's decap follows the flat block's rule (section "Decap"): two thirds
of the capacitance that its own cells switch in a cycle. On the workload the
top draws 238.4 mW, of which 219.7 mW are the SRAMs' estimates and the
engines' own runs, which leaves 18.7 mW for the top's cells, or 45 pF a
cycle at 0.63 V and 1.05 GHz. Two thirds of that is the 30 pF that
``route.tcl`` places. The static drop analysis does not see decap, and no
dynamic analysis was run, so the figure rests on that rule alone.

The placer's target density stays at 0.78, below the 0.85 that the rows
would allow. A trial global route of the placed top (``make
tni6-trial-route``) at both densities, from the same netlist, gave:

==========================  ==========  ==========
placed top                  0.78        0.85
==========================  ==========  ==========
setup WNS at placement      -170.7 ps   -109.5 ps
overflow, tracks            1,257       1,645
die above routable          0.6%        0.8%
tightest gcell              113%        113%
==========================  ==========  ==========

The denser placement is faster on the placement's estimate but leaves a
third more overflow, in the channel where the trunk and the result buses
already take detours (section "Clock tree across the levels"). We keep
0.78 for routing. The layout at 0.85 was not routed.

The top's extraction sees each engine as its abstract, and the engine's own
extraction has no wires above its M5, so the coupling of the top's M6
wires to the engine's M5 wires is in neither. ``make tni6-coupling``
measures it: it extracts the engine's final layout once for each instance
with the top's wires over that instance (M6 to M9, signal wires and straps,
taken as grounded neighbours) and runs the flat timing with each engine's
own parasitics. On the layout of commit 560d24b the engines' wire capacitance
rose 4.3 to 5.1%, the block's setup slack at SS fell from 12.0 to 10.2 ps,
the engines' inside paths lost 2.2 ps, and hold at FF moved by 0.1 ps (run
record "Coupling of the top's wires into the engines"). The switching of
the top's wires and the coupling that the top's own wires see from the
engines' M5 are not modelled.

Clock tree across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine builds its own tree below its clock pin, to a fixed insertion.
The clock gate stands at the root. The two-port buffers take their clock
from copies of the gate at their clock pins, as the flat block's engine
buffers do (section "Clock tree" of the specification). The plan put their
pins about 45 ps after the engine's clock pin at SS and balanced the
registers to about 135 ps or more after the pin, which gives the buffers
their 90 ps lead at SS, with 70 ps of modelled internal delay. The engine's
clock report (``make engine-clock-report``) measured the engine's final
layout at SS and FF:

=============================  ======  ===========  ==============  ==============
figure (ps)                    plan,   plan, FF     layout, SS      layout, FF
                               SS      (x 0.55)
=============================  ======  ===========  ==============  ==============
engine's registers, mean       135     74.3         156.3           103.2
buffers' clock pins            45      24.8         77.3 to 78.4    52.6 to 53.4
buffers with 70 ps internal    115     94.8         147.3 to 148.4  122.6 to 123.4
buffers against registers      -20     +20.5        -9.0 to -8.0    +19.4 to +20.2
=============================  ======  ===========  ==============  ==============

The buffers' clock pins came about 78 ps after the engine's pin instead of
45 ps, and the registers at 156.3 ps instead of about 135 ps, so the
registers lead the buffers by 78 to 79 ps instead of 90 ps. The buffers
therefore land 8 to 9 ps early at SS and about 20 ps late at FF, where the
plan had 20 ps either way. The registers lie within 5.3 ps of each other at
SS and 5.5 ps at FF. The engine's timing views carry the insertion as the
clock pin's latency.

The top's trunk follows the flat block's. A root buffer stands at the clock
pin in the south-west corner, and the trunk runs north on M7 to the spine,
where the band between the accumulators and the north row of SRAMs meets the
channel, and east on M6 along it. Four taps serve the west part (two), the
channel and the east end by the C/I buffers. Each engine's clock pin is a
macro sink. The plan had it see the clock at about 195 ps at SS, so that
the engine's registers land with the top's at about 330 ps. Like the flat
block's engine gates, the six pins hang on the trunk ahead of the taps. Both
levels' parts are tree delay, so they scale alike from SS to FF.

The top hangs all six pins on the channel's first repeater and balances in
two passes. A trial balance is routed as the flow routes, and each branch's
and macro pin's routed offset from the estimate corrects the balance that is
kept (run record "First pass of the six-engine top", section "Clock tree").
An earlier tree that hung the pins at the trunk's end left four of them at
235 to 240 ps. Because the engine's insertion is 156 ps and not 135 ps, the
pins see the clock earlier than the planned 195 ps, at 164 to 185 ps, so
that the engines' registers land with the top's.

The east end of the trunk sets the tree's latency. The east tap is the
fifth buffer on the trunk and reaches its output about 40 ps after the
channel's tap, and the routed east branches come another 19 to 32 ps later
than the placement's estimate, because the channel's wires take detours
among the result buses. Three things were changed there (run record "The
east end of the tni6 clock tree"):

* the east tap's free registers and its clock gates are split into groups
  of at most 500 by location, each with its own branch buffer or gate copy
  in the middle of the group;
* the east tap's gates hang on the repeater ahead of the tap, as the
  engines do on the channel's;
* the balance's register target may rise to 355 ps (midway at SS) where a
  branch that cannot come earlier lies above 330 ps, in place of 345 ps.

The last one decides. With the cap at 345 ps the east branches stayed 10 to
40 ps behind the rest, which cost setup on the paths that leave them and
hold buffers at the ports whose budgets count from the mean arrival. At
355 ps every branch is padded to within the tree's spread of the east end,
and the latest register still lands under the 380 ps insertion limit.

The engine's two-port buffers keep the 90 ps lead that the engine's balance
aims at. It comes out at 78 ps once routed, so the buffers land 8.5 ps
before the engine's registers at SS and 20 ps after them at FF. A lead of
about 85 ps routed would split the error evenly between the corners, but
the engine's balance pads its registers in steps of about 14 ps, so an aim
of 93 ps gave the same layout as 90 ps, and an aim of 97 ps gave 93.5 ps
routed, which was worse over both corners. The top's skew meets 60 ps at
both corners with the buffers where they are, so the lead stays.

The two-level clock report (``make tni6-clock-report``) reads each level's
final netlist and parasitics and holds insertion (380 ps for ``clk``,
450 ps for ``ctl_clk``) and skew (60 ps) over every register and SRAM sink
of both levels, by macro group and by engine, at SS and FF. On the layout
of the run record "The east end of the tni6 clock tree" it passes:

===============================  ==============  ==============  =====
figure (ps)                      SS              FF              limit
===============================  ==============  ==============  =====
``clk`` registers, mean          340.4           228.8
top's registers, mean            331.7           221.8
engine pins                      164.0 to 184.5  111.7 to 124.0
engines' registers, mean         339.3 to 357.6  227.2 to 240.7
``clk`` insertion                359.9           260.9           380
``clk`` skew                     49.0            52.9            60
``ctl_clk`` insertion            345.3           234.1           450
``ctl_clk`` skew                 20.8            19.1            60
C/I buffers against the mean     -27.1           +6.3
engine buffers against the mean  -0.8            +26.1
===============================  ==============  ==============  =====

The SRAM groups keep the offsets of one balance at SS. The C/I buffers land
27 ps early at SS and the engine buffers 26 ps late at FF, and both stay
within the skew limit, so no group offset was set from both corners. The
first layout missed with 74.0 ps at SS and 63.0 ps at FF (run record "Clock
report of tni6 over both levels"). The SRAM figures rest on the modelled
internal delays and are estimates.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

The reset synchronizer's test-mode select (``rst = test_mode ? !rst_n :
!stage2_n``) is two instantiated cells in the derivative, an inverter and an
AOI22 (``derivative/reset-sync.patch``). Synthesized from the plain
expression, the top's netlist took the consensus term of the select, which
holds ``rst_n`` with ``stage2_n`` alone, into the input of
``u_clk_rst.rst_proc_q``. Sign-off's crossings check then found ``rst_n``
reaching that register past the two stages, with ``test_mode`` held at 0
(run record "Sign-off of the six-engine top"). With the two cells, the
netlist shows the two stages and the select only, the check passes, and
the placed netlist is equivalent with the RTL (run record "The tni6 layout
after the reset synchronizer patch").

The 1.x netlists carry the same term, in another place. In the flat
block's synthesized netlist the select is one OA222 (``u_clk_rst._45_``)
whose third input pair is the consensus term (``!rst_n`` with the second
stage's inverted output), and that cell feeds ``rst_sync_q`` alone. With
``test_mode`` at 0 its second pair already gives the second stage, so the
output no longer depends on ``rst_n``. ``rst_proc_q``'s input cell (an
AO221) takes ``!rst_n`` only together with ``test_mode``, which the
constant blocks. Sign-off's crossings check passed on both 1.x levels
(run records "Release run of 1.1" and "Release run of 1.2"). We read this
from the netlist of ``make synth`` on the current sources, and we have not
run the check on a 1.x netlist with the term moved, so the reason above is
our reading of the structure and not a test of the check. The released 1.x
netlists stay as they are.

Scan across the levels
~~~~~~~~~~~~~~~~~~~~~~

The engine swaps its flops for their scan twins after the floorplan, as
the flat block does, and stitches them by place after the first global
placement into two segments of 1,056 flops, from ``scan_in[k]`` to
``scan_out[k]``. The RTL ties ``scan_out`` low, and the flow rewires it to
the last flop of each segment. Every flop inverts, so a segment of even
length gives ``scan_out`` the bit that was shifted in.

The top stitches its own 11,124 scan flops into 16 chains on its pins, as
the flat block does, and treats each engine segment as a block of 1,056
flops between ``g_engine[e].u_engine/scan_in[k]`` and ``scan_out[k]``. The
twelve segments go into twelve different chains, and the top's flops fill
every chain to within one flop of the mean. The four chains without a
segment take the west-most flops, and one of them (chain 1) takes the 475
``ctl_clk`` flops first and then ``clk`` flops to its length. The plan kept
the ``ctl_clk`` flops on a chain of their own, which left the 15 ``clk``
chains at 1,554 or 1,555 flops. Sharing the chain is safe in shift, since
``test_mode`` holds the divider's gate open and ``ctl_clk`` follows ``clk``,
and it brings all 16 chains within 0.1% of each other. The interface's
section "Six-engine derivative" gives the lengths. The engines' ``scan_en``
pins join the top's ``scan_en`` net.

The scan order lists each chain with the engine segments in place, and
``make tni6-scan`` shifts a pattern through all 16 chains of the two-level
netlist. On the top's first layout (run record "First pass of the
six-engine top") it found every top flop listed once and each of the 12
segments in a chain of its own, and every chain, chain 1 included, shifted
its pattern out intact.

Port budgets
~~~~~~~~~~~~

The engine's port budgets (specification, section "Six-engine derivative")
come from the top's wire lengths. Each budget is the top's side of the
cycle, and the engine keeps the rest, 952 - 28.56 - budget ps, for its own
path and the capturing register's setup.

*Wire delay.* The routed layout of release 1.1 (commit fdf37ca) has 148
repeater stages of 60 um or more that drive a single load and run at least
70% of their wire on M6 and M7. Timed at SS with its extracted parasitics
and the constraints' derates, from the repeater's input to the load's pin:

======================  ======  ============  =============  ================
repeater                stages  median span   median delay   delay per mm
======================  ======  ============  =============  ================
BUFx6f to BUFx16f       48      139 um        74.5 ps        0.54 ns (0.48 to
                                                             0.66)
BUFx2 to BUFx5          100     98 um         94.2 ps        0.98 ns (0.91 to
                                                             1.09)
======================  ======  ============  =============  ================

The figures in parentheses are the quartiles. We take 0.55 ns/mm for a
route that the repair buffers strongly and 1.0 ns/mm for one that it
leaves on small repeaters.

*Distances.* The top's placer is free to put the correlator's output stage,
the accumulator's capture registers and the reset register. In the flat
layout it put all three within about 25 um of each other near the engines,
so we take them at the channel's west mouth (x 153.8, y 87.75 um). From
there to the farthest pin of each group (Manhattan, the same for the north
and south engine of a column):

=============  ===========  ===========  ===========
column         ``rec_*``    ``res``      ``rst``
=============  ===========  ===========  ===========
west           32 um        62 um        33 um
middle         88 um        118 um       89 um
east           145 um       174 um       145 um
=============  ===========  ===========  ===========

*Logic on the receiving side.* The flat layout of release 1.1 also shows
how long the logic behind each boundary takes, from the first cell of the
receiving unit to the capturing register's D pin, at SS:

===========================================================  ============
path                                                         logic
===========================================================  ============
``rec_valid`` into the engine's sequencer (``rec_free``)     408.5 ps
``res`` into the accumulator's exponent mask                 360.3 ps
``res_valid`` into the accumulator's capture enables         451.9 ps
``rec_ready`` into the correlator's output stage enables     498.8 ps
``rec_free`` into the correlator's engine choice             362.6 ps
``rst`` through the engine's reset logic                     280.8 ps
===========================================================  ============

These paths had 150 to 330 ps of slack in the flat layout, so repair never
worked on them, and the figures are upper estimates.

*Budgets.* With 70 ps of clock-to-output and 40 ps of setup for a scan flop
at SS, 25 ps for the AND gate with ``rst``, and the wire at 0.55 to
1.0 ns/mm to the east column:

======================  ======  ===============  =============  =============  ==========================
port                    budget  top's side       engine's side  engine needs   follows
======================  ======  ===============  =============  =============  ==========================
``rec_addr``,           500     150 to 215       423            one gate and   yes
``rec_data``,                                                   setup
``rec_last``
``rec_valid``           500     150 to 215       423            about 450      no, about 25 ps short inside
``rst``                 300     150 to 215       623            about 320      yes, if the engines' reset
                                                                               branch starts near the channel
``rst`` to the three    300     (as above)       123            about 70       yes
outputs                 and
                        500
``res_ready``           500     190 to 270       423            two gates      yes
                                                                and setup
``res``                 550     495 to 575       373            about 60       only up to the middle column
``res_valid``           500     590 to 665       423            about 95       no, 90 to 165 ps short outside
``rec_ready``           500     620 to 685       423            about 95       no, 120 to 185 ps short outside
``rec_free``            500     485 to 550       423            about 95       only up to the middle column
``scan_in``,            400     idle, ``func``   523            a flop's SI    yes
``scan_out``                                                    or QN
======================  ======  ===============  =============  =============  ==========================

The inputs follow with room, except ``rec_valid``, whose path into the
sequencer's half state took 408.5 ps in the flat layout against the 383 ps
that a 500 ps budget leaves before setup. The outputs into the top's wide
enable fanouts do not follow at the far columns. For every port the sum of
both sides fits the cycle, so the split, not the path, is in question.
Moving it has one limit. ``rst`` passes one AND gate to ``rec_ready``,
``rec_free`` and ``res_valid``, so the budget of ``rst``, the gate and the
budget of those outputs must stay within 923.44 ps together. An output
budget of 650 ps would leave ``rst`` about 200 ps, which a reset branch of
its own for the engines, starting at the channel, can meet. The top's placed timing
with the engine's timing views and the flat timing across both levels
(``make tni6-flat-timing``) decide these splits, since they time the real
paths on both sides of the pins.

The flat timing of the top's first layout (run record "First pass of the
six-engine top") kept the budgets as they stand. Every path inside the
engines and across their pins meets in both modes at SS, TT and FF, so the
outputs that the table expected to fall short met on the layout:

==================================  ========  ========
worst slack in ``func`` (ps)        setup,    hold,
                                    SS        FF
==================================  ========  ========
inside the engines                  23.0      13.9
top to engine                       144.0     58.0
engine to top                       13.8      37.1
==================================  ========  ========

The tightest crossing runs from engine 5's ``res_valid_q`` into the
accumulator's energy registers. Hold inside the engines comes out at the
engine's own sign-off figure, so the loss of 4 to 6 ps in flat timing that
the ports' hold margin allows for did not appear.

On the first layout the flat timing's one miss lay at a port of the top,
2.2 ps from ``m_axis_res_tready`` into ``u_res_out``. On the layout with the
east end of the clock tree rebuilt (run record "The east end of the tni6
clock tree") the ports meet, and the worst path through each engine port
group, over all six engines, is:

==============  ===========  =========  ============================================
port group      setup, SS    hold, FF   setup path
==============  ===========  =========  ============================================
``rec_valid``   137.2        93.9       ``rst_proc_q`` to engine 0's record stage
``rec_addr``    252.7        97.1       correlator's output stage to engine 2
``rec_data``    133.4        84.6       correlator's output stage to engine 2
``rec_last``    193.0        97.1       correlator's output stage to engine 2
``rst``         41.2         112.3      ``rst_proc_q`` through an engine to the
                                        correlator
``res_ready``   226.4        73.2       ``rst_proc_q`` to engine 5's ``res_valid_q``
``res``         201.9        68.4       engine 2's result to the accumulator
``res_valid``   46.8         124.7      ``rst_proc_q`` through an engine to the
                                        accumulator
``rec_ready``   41.2         172.7      ``rst_proc_q`` through an engine to the
                                        correlator
``rec_free``    229.1        120.2      ``rst_proc_q`` to the correlator's engine
                                        choice
==============  ===========  =========  ============================================

The record bus is driven by one register of the correlator's output stage
for all six engines, over up to 145 um. Its nets keep at least 133.4 ps of
setup slack at SS, far from the worst paths, so the register is not
replicated. The tightest crossings are the reset paths through an engine's
AND gate into the correlator and the accumulator, at 41.2 and 46.8 ps. The
flat timing's last miss, 4.5 ps at SS inside the accumulator
(``u_accum.term[2]`` into ``u_accum.fill_sums[759]``, between two of its
gated clock branches), was closed by the ECO round's SLVT swaps (section
"Stages of both levels"); the block's worst flat setup path is now
``m_axis_res_tready`` into ``u_res_out.out_data[58]`` at +12.0 ps.

In ``shift`` every engine port has 4 ns, as the top's own ports do. The
engine keeps 6 ps of hold margin at its ports, with a minimum input delay
of 0, because hold inside a block comes out 4 to 6 ps worse in flat timing
than alone.
