Poggibonsix-TNI physical implementation
=======================================

``tni`` is one flat ASAP7 block with 16 SRAMs and two buffers for each solver
engine (22 macros at three engines, 28 at six). The scripts in ``flow/``
take the synthesized netlist to a placed database in two stages, and the
clock tree and routing stages continue from there. They use OpenROAD's
commands and variables only, and ``tools/README.rst`` says which tool runs them.
The specification's section "Physical plan" sets the targets. This document
derives the sizes and margins that the scripts use.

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
the closed tree's 42 ps. A metal-only fix may add no cell, so the ECO round
of such a fix repairs nothing by itself: a miss is mended with spare buffers
and inverters.

Size
~~~~

The spares are no part of the function. The synthesized cell count and the
size choice leave them out, and the README, this document and the
integration notes count them apart (cells, area and share of the core).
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
