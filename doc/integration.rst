Poggibonsix-TNI integration notes
=================================

``tni`` is a flat ASAP7 hard block of 310.50 x 157.41 um that takes received
resource elements on its west edge and sends one packet of ranked C/I values
per measurement window on its east edge. Software sets it up over AXI4-Lite
on the north edge. It runs on one clock, ``clk`` at 1.05 GHz (952 ps), which
enters at the south-west corner, and makes its register bus clock inside.
Signals route on M1 to M7, which the LEF obstructs over the whole block, and
M8 and M9 carry its power straps, which the LEF gives as supply pins. The top
level routes no signals over the block and feeds it from micro-bumps on its
M9.

The block holds 22 SRAMs and about 103,000 cells after routing, taps included,
with three solver engines (``CONFIG.ENGINES`` reads 3). The 1,160 spare cells
of release 1.1 are counted apart, since they serve no function until a fix in
metal uses them. A tile of 32 input beats then takes 349.3 cycles on average
over whole rounds of the three engines (bench run ``workload``, run record
"Six-engine derivative: bench, coverage and mutants on the copy"), and a
source that sends faster sees backpressure once the input buffer's 16 tiles
are full. The function and the registers are in the Poggibonsix-TNI
specification and the Poggibonsix-TNI interface. This document covers what the
top level needs to place, connect, time and power the block. The README says
whether the block is signed off, and "Open items" below lists what the block
has not checked.

Pins
----

The pins sit on M4 on the west and east edges and on M5 on the north and
south edges. The RE stream is on the west edge, the result stream on
the east edge, the register bus and ``ctl_phase`` on the west half of the
north edge, and ``clk``, reset, test and scan pins on the south edge. Bits of
a bus are not in order along the edge, because pin placement follows the
placed logic, so the table gives each port's span. The LEF in the hand-off
gives each bit's place.

Places are in um from the die's lower-left corner (x along the north and south
edges, y along the west and east edges). The budgets are those of the
constraints in each mode and are explained under "Timing at the ports". Each
port is modelled as driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF,
about 25 um of wire.

The table below is printed by ``flow/pin_table.py`` from the placed DEF of the
layout of release 1.1, built from commit fdf37ca, and release 1.2 keeps
every pin. The pins are fixed by the floorplan and scan stitching, so the
final DEF gives the same table. Run
``python3 flow/pin_table.py build/pnr/2_place.def`` to print it again, or add
``--bits`` for one row per bit.

==========================  ===  =====  =====  ==================  ====================  ===================  =====================  ====
port                        dir  edge   layer  place, um           budget, func          budget, shift        driver                 load
==========================  ===  =====  =====  ==================  ====================  ===================  =====================  ====
``s_axis_re_tdata[63:0]``   in   west   M4     y 9.04 to 126.25    400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axis_re_tlast``         in   west   M4     y 124.62            400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axis_re_tready``        out  west   M4     y 124.72            400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axis_re_tuser``         in   west   M4     y 124.81            400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axis_re_tvalid``        in   west   M4     y 124.91            400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_wdata[31:0]``      in   north  M5     x 1.07 to 151.88    800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_awaddr[11:0]``     in   north  M5     x 1.64 to 154.76    800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_araddr[11:0]``     in   north  M5     x 1.84 to 155.15    800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_wvalid``           in   north  M5     x 146.03            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_wstrb[3:0]``       in   north  M5     x 146.12 to 146.41  800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_wready``           out  north  M5     x 146.51            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_rdata[31:0]``      out  north  M5     x 147.18 to 154.48  800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_rresp[1:0]``       out  north  M5     x 148.52 to 151.98  800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_bready``           in   north  M5     x 148.62            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_awready``          out  north  M5     x 148.72            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_bvalid``           out  north  M5     x 148.81            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_awvalid``          in   north  M5     x 148.91            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_bresp[1:0]``       out  north  M5     x 149.20 to 149.29  800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_rready``           in   north  M5     x 149.39            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_rvalid``           out  north  M5     x 150.16            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_arready``          out  north  M5     x 150.44            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``s_axil_arvalid``          in   north  M5     x 151.02            800 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``ctl_phase``               out  north  M5     x 155.24            500 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``m_axis_res_tdata[63:0]``  out  east   M4     y 25.07 to 126.06   500 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``m_axis_res_tvalid``       out  east   M4     y 28.81             500 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``m_axis_res_tready``       in   east   M4     y 29.00             500 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``m_axis_res_tlast``        out  east   M4     y 29.10             500 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``clk``                     in   south  M5     x 4.14              clock, 952 ps period  clock, 10 ns period  ``BUFx2_ASAP7_75t_R``  5 fF
``scan_in[15:0]``           in   south  M5     x 12.88 to 287.96   400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``scan_out[15:0]``          out  south  M5     x 17.44 to 296.22   400 ps                4 ns                 ``BUFx2_ASAP7_75t_R``  5 fF
``test_mode``               in   south  M5     x 32.75             held at 0             held at 1            ``BUFx2_ASAP7_75t_R``  5 fF
``scan_en``                 in   south  M5     x 32.84             held at 0             held at 1            ``BUFx2_ASAP7_75t_R``  5 fF
``rst_n``                   in   south  M5     x 32.94             max 952 ps            max 10 ns            ``BUFx2_ASAP7_75t_R``  5 fF
==========================  ===  =====  =====  ==================  ====================  ===================  =====================  ====

* ``VDD`` on 48 straps of M9, 1.6 um wide
* ``VSS`` on 47 straps of M9, 1.6 um wide

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, and the streams have no
``TKEEP``, ``TSTRB``, ``TID`` or ``TDEST``. The interconnect drops them. Each
switching port has a buffer just inside the block, and no input has a
combinational path to an output.

Clocks
------

``clk`` is the only clock pin. Its root buffer stands just above the pin, and
a trunk on M6 and M7 carries it to four taps across the block. The top level
balances the flops that talk to the block against the arrival at the block's
registers:

========================================  =========  =========
figure (ps)                               SS         FF
========================================  =========  =========
``clk`` registers, mean arrival           338.7      244.8
``clk`` latest arrival, SRAMs included    363.4      271.4
``clk`` skew, SRAMs included              42.1       44.0
``ctl_clk`` registers, mean arrival       361.5      235.0
``ctl_clk`` latest arrival                362.9      236.4
``ctl_clk`` skew                          2.6        2.6
========================================  =========  =========

These come from the clock report of the routed layout of commit 1c7dbfe, in
the run record "Clock tree of the three-engine placement", section "Final
tree". The figures that include SRAMs take each SRAM's clock pin arrival plus
a modelled internal delay (40 ps single-port, 70 ps two-port), so they are
estimates. The ``ctl_clk`` registers sit later than the ``clk`` registers at
SS and earlier at FF by design, which splits their offset between the
corners.

Register bus clock and ``ctl_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file runs on ``ctl_clk``, which is ``clk`` divided by two at the
entry. A clock gate passes every other ``clk`` pulse, so ``ctl_clk`` has a
period of 1,904 ps and is high for 476 ps, and each of its rising edges is a
``clk`` rising edge. It is not a port. Instead the block sends ``ctl_phase``,
a register output on ``clk`` that is high in the ``clk`` cycle that ends on a
``ctl_clk`` rising edge. For example:

=========  =============  ==============================
clk cycle  ``ctl_phase``  edge at the end of the cycle
=========  =============  ==============================
n          1              ``clk`` and ``ctl_clk`` (bus edge)
n + 1      0              ``clk`` only
n + 2      1              ``clk`` and ``ctl_clk`` (bus edge)
=========  =============  ==============================

The register bus master runs on ``clk`` and treats a rising edge as a bus edge
only when ``ctl_phase`` is high. It changes its AXI4-Lite outputs and samples
the block's outputs on bus edges alone. At the top level the paths between the
master and the ``s_axil_*`` pins are therefore two-cycle paths on ``clk``
(setup at the second edge, hold at the launching edge), which matches the
block's own ``ctl_clk`` timing. While the hard reset is held ``ctl_phase``
stays high and ``ctl_clk`` follows every ``clk`` edge, so a master that
follows ``ctl_phase`` sees the right edges then too. After reset
``ctl_phase`` toggles on each ``clk`` edge.

Resets
------

``rst_n`` is the hard reset, active low and asynchronous at the pin. Inside,
a two-flop synchronizer on ``clk`` asserts at once and releases on a clock
edge, and every other register takes a synchronous reset from it. The top
level can drive ``rst_n`` from any source. ``clk`` must run while it is low,
because the synchronous resets need clock edges. ``rst_n`` must stay low
over at least one rising edge of ``clk``. The testbench holds it low for at
least 8 ``clk`` cycles.

Software can also write ``CTRL.SOFT_RESET``, which resets the ``clk``
domain's processing for 4 ``clk`` cycles and keeps the register file's
contents, the committed settings included. The ports behave as follows:

=====================  ============================================  ==============================================
port                   ``rst_n`` low                                 ``CTRL.SOFT_RESET``
=====================  ============================================  ==============================================
RE stream              ``tready`` low from the first ``clk`` edge    ``tready`` low for the 4 cycles, then the input
                       after ``rst_n`` falls. The first beat can     drops beats until the next ``tuser`` beat
                       be taken on the fourth ``clk`` edge after
                       ``rst_n`` rises.
result stream          ``tvalid`` low from the first ``clk`` edge    a pending beat stays until taken, an open
                       after ``rst_n`` falls, and a pending beat is  packet is closed with an abort beat (all ones,
                       lost                                          ``tlast`` set), then the output resets
AXI4-Lite              ready and valid low from the second           unaffected, ``STATUS.RESETTING`` reads 1 until
                       ``ctl_clk`` edge after ``rst_n`` falls at     the output has left its soft reset
                       the latest. The first access can be
                       accepted on the sixth ``clk`` edge after
                       ``rst_n`` rises, a bus edge.
``ctl_phase``          held high                                     unaffected
=====================  ============================================  ==============================================

The edge counts after ``rst_n`` rises assume that the release clears the
synchronizer's first flop on the first edge, and can be one more otherwise.
A transfer that completes on the edge at which its side enters reset is lost
with the rest of that domain's state. An AXI4-Lite transaction in progress is
lost without a response, so the master must be reset together with the block.

Scan
----

The block has full scan with 16 chains, stitched by place, with both ends of
each chain near the south edge. The 474 ``ctl_clk`` flops form one chain of
their own (chain 4 in the current layout), and the 16,970 ``clk`` flops fill
the other 15 chains with 1,131 or 1,132 flops each. The two flops of the reset
synchronizer are not on a chain. A load therefore takes 1,132 shifts, or
11.3 us at 100 MHz.

The hand-off's scan order lists each chain from ``scan_in[k]`` to
``scan_out[k]``, one flop a line. ASAP7's scan flops have only an inverting
output, so each flop inverts the chain, and the list marks each flop whose
state is the complement of the bit shifted in. A chain of odd length (1,131)
gives the complement at ``scan_out``.

=============  ===================================================================
pin            in test
=============  ===================================================================
``test_mode``  1 for the whole test. It bypasses the reset synchronizer, so
               ``rst_n`` drives the resets directly, and holds the divider gate
               open, so the register file shifts on ``clk`` with the rest.
``scan_en``    1 to shift, 0 to capture. It also opens the functional clock
               gates of the correlator, the engines and the accumulator.
``rst_n``      held steady while shifting
``clk``        100 MHz (10 ns) in shift
=============  ===================================================================

In the ``shift`` mode each data port has 4 ns in and out, 40% of the period.
``test_mode`` and ``scan_en`` are set by case analysis in both modes, so their
changes are not timed, and the tester must give them a whole shift period to
settle. In functional mode both must be 0. The ``scan_out`` pins then follow
the last flop of each chain and toggle with the design's state, so the top
level connects them to test logic only.

Power
-----

The grid has followpins on M1 and M2, straps on M5, M6 and M7, and a mesh of
1.6 um straps at a 6.4 um pitch on M8 and M9, which carry only power. Each
pitch holds one VDD and one VSS strap. The M9 straps are the block's supply
pins.

The drop analysis assumes the SoC's power micro-bumps on a 40 um checkerboard
with 16 um pads, eight columns by four rows over the die. Bump ``(i, j)`` sits
at ``x = 20 + 40 i`` and ``y = 20 + 40 j`` um (``i`` from 0 to 7, ``j`` from 0
to 3), and is VDD where ``i + j`` is even and VSS where it is odd, so each
rail has 16 bumps. Each bump feeds the M9 straps of its net that cross its pad,
at points every 4 um along them (200 points a rail, listed in
``signoff/tni.bumps.toml``). If the SoC puts its bumps elsewhere, the drop
must be analysed again with the real places.

The requirement gives a static drop of at most 3% per rail, and the drops of
the levels add, so the 3% is shared between the block and the levels above
its bumps. The block's measured share is:

======  ===========  ==========  ==============================
rail    block drop   of 0.63 V   left for the levels above
======  ===========  ==========  ==============================
VDD     1.33%        8.4 mV      1.67% (10.5 mV)
VSS     1.25%        7.9 mV      1.75% (11.0 mV)
======  ===========  ==========  ==============================

The drop was measured by sign-off's ``ir`` check on the layout with its
decap (run record "ECO round and decap") at 181 mW, the routed netlist's
power on the testbench's workload at 952 ps. The SRAMs' 144 mW of that rests
on their Liberty views and an assumed figure for each (4 mW for each
256x128, 3 for each 256x64, 2 for each 256x32 and 2.5 for each two-port
buffer), so the drop is an estimate too.

Timing at the ports
-------------------

The block was closed against these external budgets. Each is counted from the
mean clock arrival at the block's registers (338.7 ps for ``clk`` and 361.5 ps
for ``ctl_clk`` at SS, see "Clocks"), not from the ``clk`` pin.

==========================  ===========  ==========================  ===========================
ports                       clock        inputs, max / min           outputs, max / min
==========================  ===========  ==========================  ===========================
RE stream                   ``clk``      400 / 0 ps                  400 / 0 ps (``tready``)
result stream               ``clk``      500 / 0 ps (``tready``)     500 / 0 ps
``ctl_phase``               ``clk``                                  500 / 0 ps
AXI4-Lite                   ``ctl_clk``  800 / 0 ps                  800 / 0 ps
``scan_in``, ``scan_out``   ``clk``      400 / 0 ps (idle)           400 / 0 ps (idle)
==========================  ===========  ==========================  ===========================

``rst_n`` has no budget at the top level, since the block takes it
asynchronously. Inside, its path from the pin to the synchronizer is bounded
at one ``clk`` period.

An input's maximum is the time the top level may take from the clock edge to
the pin, and its minimum of 0 means the block assumes that no input changes
before the clock reaches its registers. An output's maximum is the time left
to the top level from the pin to its capturing register. For example, an SoC
flop that drives ``s_axis_re_tdata`` and is balanced to 338.7 ps at SS may
spend 400 ps on its clock-to-output delay and the wire to the pin, and its
clock-to-output delay covers the minimum. Hold on the wires between the levels
is the top level's to close, since the block counted on no delay there.

The top level's analysis should use the block's numbers as well: 3% of each
period as setup uncertainty (28.56 ps on ``clk``, 57.12 ps on ``ctl_clk``),
8 ps for hold, 5% early and late derates on cells and nets, and 10% on the
SRAMs. In ``shift`` the budgets are 4 ns on each data port, and ``rst_n`` is
bounded at 10 ns. The recording run of the sign-off command on the layout of
commit 1c7dbfe met setup with +17.4 ps and hold with +8.9 ps in both modes at
SS, TT and FF. Paths into and out of the
SRAMs use their typical-only view, so their slack is an estimate.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``:

* the GDS of the routed block (the SRAMs have no layout in the kit and stay
  empty outlines),
* the routed netlist and the scan order of the 16 chains,
* the constraints of each mode (``func`` and ``shift``),
* the LEF abstract with the pins, the obstructions over M1 to M7 and the M8
  and M9 supply straps as pins,
* Liberty timing views at SS and FF,
* the parasitics of the routed block (SPEF),
* the clock report, with insertion and skew for each clock domain and SRAM
  group at SS and FF,
* the spare map, with each spare cell's island, instance, master, place and
  pin nets, and whether a fix has used it.

Changes in release 1.1
----------------------

Release 1.1 puts spare cells into the base layers, so that a functional fix
found after the top level has frozen them can be made in metal alone. The
function, the registers, the port budgets and the LEF outline (310.50 x
157.41 um) are those of release 1.0. Every pin but the scan pins is where it
was. The changes that the top level sees are these:

* ``scan_in[15:0]`` and ``scan_out[15:0]`` moved along the south edge. Each
  pin follows the first or last flop of its chain, and the placement around
  the spare islands moved the chains' ends. The table under "Pins" gives the
  new spans, and the LEF gives each bit's place.
* The scan order is new. The chains keep their lengths (1,131 or 1,132
  flops, and 474 on ``ctl_clk`` in chain 4), but 4,630 of the 17,444 flops
  went to another chain and nearly all changed their place in it, so test
  patterns must be made from the scan order of release 1.1.
* The block holds 1,160 spare cells in 58 islands of 20 (156.4 um2, 0.33% of
  the core, 1.16% of the 100,382 standard cells after routing). They are not
  in the cell count of the first section. Their inputs are on tie cells and
  their outputs are unloaded. The 174 spare registers have their clock pins
  tied and are on no chain.
* The hand-off adds the spare map (``tni_spare_map.txt``). A fix reads it to
  pick the spares nearest its logic.

The clock tree was built again with the spares in place. Its arrivals moved
by a few picoseconds, which a top level that balances its flops against the
block should take up:

========================================  ===============  ===============
figure (ps)                               1.0, SS / FF     1.1, SS / FF
========================================  ===============  ===============
``clk`` registers, mean arrival           338.7 / 244.8    342.6 / 247.0
``clk`` latest arrival, SRAMs included    363.4 / 271.4    363.9 / 274.7
``clk`` skew, SRAMs included              42.1 / 44.0      42.8 / 53.4
``ctl_clk`` registers, mean arrival       361.5 / 235.0    356.7 / 230.4
``ctl_clk`` latest arrival                362.9 / 236.4    358.2 / 231.7
``ctl_clk`` skew                          2.6 / 2.6        2.8 / 2.6
========================================  ===============  ===============

The figures of 1.1 come from the clock report of its release run (run
record "Release run of 1.1"). The tables under "Clocks" and "Timing at the
ports" still give the figures of release 1.0.

The recording run of the sign-off command on the layout of commit fdf37ca
met setup with +46.9 ps and hold with +6.5 ps in both modes at SS, TT and
FF. The static drop stayed at 1.33% on VDD and 1.25% on VSS, at 181.3 mW, so
the shares under "Power" still hold.

Changes in release 1.2
----------------------

Release 1.2 is register revision 2, made as a metal-only ECO on the base
layers of release 1.1. Fourteen spare cells took the new logic and were
connected in metal and vias on M1 to M7. No cell was added, moved, resized
or removed, and M8, M9 and the supply pins are untouched. The run record
"ECO report of release 1.2 for the top level" lists each cell, net and layer
that changed.

Software sees two changes:

==========  ==========  ===============================  =========================================
address     register    release 1.1 (revision 1)         release 1.2 (revision 2)
==========  ==========  ===============================  =========================================
0x000       ``ID``      0x544E4901                       0x544E4902
0x008       ``STATUS``  bit 2 reads 0, writes ignored    ``[2] DROPPED``, sticky, write 1 to clear,
                                                         reset 0
==========  ==========  ===============================  =========================================

``DROPPED`` is set by every RE beat that the block takes and discards,
which is each beat taken while the input seeks after a hard or soft reset,
and a beat without ``tuser`` after a complete window. It follows the rules
of ``FRAMING`` (Poggibonsix-TNI interface, section "Registers"). Software can
tell the revisions apart by ``ID``. Note that a driver that clears
``STATUS`` by writing ones to every bit will now clear ``DROPPED`` as well.

The pins did not change. Every pin has the place, layer and size of release
1.1, so the table under "Pins" holds. ``make handoff-eco`` builds the views
of the ECO in ``build/eco/handoff`` and compares its LEF abstract with
1.1's line by line, apart from the header that names the source, and found
them equal.

The scan order changed, so the tester needs the order of release 1.2, the
hand-off's ``tni_scan_chains.txt`` from ``make handoff-eco``. Each of the
three new registers went into a chain of its own clock:

=====  ===========  ===========  ===========  ============================
chain  clock        length, 1.1  length, 1.2  ``scan_out``, 1.1 to 1.2
=====  ===========  ===========  ===========  ============================
3      ``clk``      1,131        1,132        complement to true
4      ``ctl_clk``  474          475          true to complement
5      ``clk``      1,131        1,132        complement to true
=====  ===========  ===========  ===========  ============================

In these chains the 1,430 flops behind a new register moved one place
towards ``scan_out`` and changed polarity. The other 13 chains are as in 1.1.
The block now has 475 ``ctl_clk`` flops and 16,972 ``clk`` flops on its
chains, and a load still takes 1,132 shifts. The spare map of 1.2 marks 18
spares as used, the 14 cells of the fix and the tie cells of islands 43 and
44.

At the ports we expected no change in clock or timing, and the reports
agree. No net that reaches a pin changed, and the nearest change is one
load on the output of the input buffer of ``s_axil_wdata[2]``. The port
budgets and constraints are those of 1.1. The ``clk`` arrivals did not move,
and the ``ctl_clk`` leaf that took the new status register arrives up to
1.7 ps later:

========================================  ===============  ===============
figure (ps)                               1.1, SS / FF     1.2, SS / FF
========================================  ===============  ===============
``clk`` registers, mean arrival           342.6 / 247.0    342.6 / 247.0
``clk`` latest arrival, SRAMs included    363.9 / 274.7    363.9 / 274.7
``clk`` skew, SRAMs included              42.8 / 53.4      42.8 / 53.4
``ctl_clk`` registers, mean arrival       356.7 / 230.4    357.0 / 230.5
``ctl_clk`` latest arrival                358.2 / 231.7    359.9 / 232.9
``ctl_clk`` skew                          2.8 / 2.6        4.3 / 3.7
========================================  ===============  ===============

The 1.1 column is the clock report of the release run of 1.1 (commit
e4b6e59), the layout that the ECO starts from, and the 1.2 column that of
the ECO's layout. The recording run of the sign-off command on the ECO's
configuration (commit 2014aa7) met setup with +46.9 ps and hold with
+4.5 ps in both modes at SS, TT and FF, against +46.9 ps and +6.5 ps for
1.1. The hold figure is that of a new path inside the block, into
``dropped_event_q`` at FF, and not of a port. The skew of the port
registers against their mean, as sign-off measures it, stayed at 24.8 ps
for ``clk`` at FF (24.9 ps in 1.1). For ``ctl_clk`` at SS it rose from 1.3
to 2.7 ps, set by the new status register, against a limit of 95.2 ps. The
static drop and the power of 181.3 mW are those of 1.1, so the shares under
"Power" still hold.

Open items
----------

The pending list in ``signoff/pending`` holds no row for this block. The
``rtl`` check of sign-off 1.6d on this ECO failed in whole runs on a loaded
machine and passed on a machine of its own (the README's section "Release
2.0", known limits), and the README gives the state of sign-off. The items
below concern integration.

* The SRAMs are the kit's abstract models. Their timing is a typical view
  only, their clock arrival rests on the 40 and 70 ps internal delay model,
  and their power of 144 mW is an estimate. Each figure that involves them
  (SRAM path slack, the SRAM groups' skew and offsets, power and IR drop) is
  an estimate. They have no layout, so DRC and LVS see them as black boxes.
* Capture in test mode (``test_mode`` 1, ``scan_en`` 0) is not a timed mode,
  and no test patterns or fault coverage have been made for the block. The
  SRAMs have no test logic and are not covered by scan.
* Sign-off did not search the ``shift`` mode for clock domain crossings, and
  its DRC deck ran on 103 of the die's 512 windows. ASAP7 has no antenna
  rules.
* The Liberty views and the LEF have not been checked against a flat timing
  run of a top level that holds the block.

Six-engine derivative (release 2.0)
-----------------------------------

Release 2.0 is the specification's own configuration, six solver engines, in
two levels. The solver engine is hardened once as ``tni_engine`` and placed
six times (``g_engine[0..5].u_engine``) in the top, whose module is still
``tni`` and whose sign-off level is ``tni6``. The function, the registers
and the port list are those of release 1.2, apart from ``CONFIG.ENGINES``,
which reads 6, and a tile rate of one tile every 175 cycles. The SoC sees one
hard block of 346.68 x 175.50 um with 28 SRAMs inside. It routes no signals
over the block, which obstructs M1 to M7 in its LEF, and feeds it from
micro-bumps on its M9 as before.

The engine's layout, abstract, netlist and parasitics are handed over too,
because a flat timing run of both levels or a test of the engine alone needs
them. The top's Liberty models already contain the engines, so the SoC's
timing needs no engine Liberty view.

``make handoff-tni6`` writes the views into ``build/handoff-tni6`` from both
levels' final layouts and reads them back. The figures below come from the
layout of release 2.0 (run records "Hand-off views of tni6" and "Release run
of 2.0"), and "Derivative open items" lists what the block has not checked.

Derivative pins
~~~~~~~~~~~~~~~

The pins keep the sides, layers, budgets, drivers and loads of release 1.x.
The die is larger, so every pin has moved. The table is printed by
``flow/pin_table.py`` from the top's final DEF, and the LEF gives each bit's
place.

==========================  ===  =====  =====  ==================  ====================  ===================
port                        dir  edge   layer  place, um           budget, func          budget, shift
==========================  ===  =====  =====  ==================  ====================  ===================
``s_axis_re_tuser``         in   west   M4     y 106.76            400 ps                4 ns
``s_axis_re_tvalid``        in   west   M4     y 106.96            400 ps                4 ns
``s_axis_re_tready``        out  west   M4     y 107.63            400 ps                4 ns
``s_axis_re_tdata[63:0]``   in   west   M4     y 114.54 to 174.16  400 ps                4 ns
``s_axis_re_tlast``         in   west   M4     y 114.73            400 ps                4 ns
``s_axil_*`` inputs         in   north  M5     x 1.07 to 151.69    800 ps                4 ns
``s_axil_*`` outputs        out  north  M5     x 143.05 to 150.64  800 ps                4 ns
``ctl_phase``               out  north  M5     x 151.79            500 ps                4 ns
``m_axis_res_tdata[63:0]``  out  east   M4     y 12.68 to 135.76   500 ps                4 ns
``m_axis_res_tvalid``       out  east   M4     y 137.10            500 ps                4 ns
``m_axis_res_tready``       in   east   M4     y 137.20            500 ps                4 ns
``m_axis_res_tlast``        out  east   M4     y 137.48            500 ps                4 ns
``clk``                     in   south  M5     x 4.14              clock, 952 ps period  clock, 10 ns period
``scan_out[15:0]``          out  south  M5     x 35.92 to 343.31   400 ps                4 ns
``scan_in[15:0]``           in   south  M5     x 39.23 to 334.09   400 ps                4 ns
``test_mode``               in   south  M5     x 151.60            held at 0             held at 1
``scan_en``                 in   south  M5     x 151.69            held at 0             held at 1
``rst_n``                   in   south  M5     x 151.79            max 952 ps            max 10 ns
==========================  ===  =====  =====  ==================  ====================  ===================

Every port is modelled as driven by ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF. ``VDD`` and ``VSS`` each have 53 straps on M9, 1.6 um wide, and the LEF
also gives the 27 and 26 M8 straps under them as supply pins.

Inside the block, each engine has 377 signal pins on M5 along its north
edge: the record bus (``rec_valid``, ``rec_last``, ``rec_addr[5:0]``,
``rec_data[63:0]``, ``rec_ready``, ``rec_free``), ``clk``, ``rst``,
``scan_en``, two scan segments (``scan_in[1:0]``, ``scan_out[1:0]``) and the
result bus (``res_valid``, ``res_ready``, ``res[293:0]``). Its LEF obstructs M1
to M5 over the whole 51.84 x 75.06 um outline and gives its M5 straps (24
``VDD``, 23 ``VSS``) as supply pins.

Derivative clocks
~~~~~~~~~~~~~~~~~

``clk`` enters at the south-west corner as before, and ``ctl_clk`` is made
inside by the same divider. The top's trunk takes each engine's ``clk`` pin
off ahead of the taps, and the engine builds its own tree below its pin.
The engine pins therefore see the clock well before the top's registers,
and the engine's tree brings its registers to about the same time as the
top's. The SoC balances its flops against the mean arrival at the block's
registers:

=====================================  =======  =======  =======
figure (ps), ``func``                  SS       TT       FF
=====================================  =======  =======  =======
``clk`` registers, mean arrival        331.3    260.0    221.6
``ctl_clk`` registers, mean arrival    338.9    265.3    226.0
``ctl_clk`` divider output             55.1     40.0     32.1
engine ``clk`` pins, early             167.1    133.3    114.7
engine ``clk`` pins, late              208.0    165.2    142.5
engine tree below its pin (midway)     156      --       103
=====================================  =======  =======  =======

The register and pin arrivals come from the hand-off's own timing session
on the final layout, one corner at a time, with the 5% derates, so each
engine pin has an early and a late figure. Engine 2 is the earliest and
engine 4 the latest at SS. The engine's tree comes from its own
clock report, which was made at SS and FF only. Each engine's Liberty view
(not the SoC's concern) holds that latency, and the top's Liberty model
holds the whole path from the ``clk`` pin.

Derivative timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of "Timing at the ports", counted from the mean
arrivals above. The hand-off's constraints give them as numbers at each
corner (``tni6_func_ss.sdc`` and so on), so the SoC's tools need no helper to
read them. For example, ``s_axis_re_tdata`` at SS has ``-max 731.3`` ps, the
400 ps budget plus the 331.3 ps mean arrival.

The Liberty models (``tni6_ss.lib``, ``tni6_tt.lib``, ``tni6_ff.lib``) are
written in ``func``, one corner a session, from constraints without driving
cells. We checked each against a flat timing run of both levels (the top's
netlist and parasitics with the engine's own netlist and parasitics under
each instance), at the same corner and on 44 figures of 22 ports: setup and
hold at inputs, and the latest and earliest clock-to-output at outputs. An
error that makes the model optimistic could hide a miss at the SoC, so it
may be at most 2.0 ps, a quarter of the 8 ps hold uncertainty. One that makes
it pessimistic only costs margin and may be up to the 28.56 ps setup
uncertainty. The results:

======  =====================  =====================
corner  largest optimistic     largest pessimistic
======  =====================  =====================
SS      0.0 ps                 6.5 ps
TT      0.0 ps                 4.2 ps
FF      0.0 ps                 3.0 ps
======  =====================  =====================

The engine's own Liberty views, which the top's layout and sign-off read,
were checked the same way inside the block: the worst slack through each of
the engine's port groups over all six engines, with the engines by their
views, came within 0.9 ps optimistic and 0.7 ps pessimistic of the flat run
at every corner.

The models' clock-to-output arcs are nominal, and their setup and hold arcs
carry the block's derates. The SoC should derate the model as its own cells,
5% early and late, and add the block's clock uncertainty, 3% of each period
for setup (28.56 ps on ``clk``, 57.12 ps on ``ctl_clk``) and 8 ps for hold.
The comparison above timed the model in that way, with the uncertainty left
out on both sides.

Derivative scan
~~~~~~~~~~~~~~~

The 16 chains stay on the top's pins, and twelve of them run through an
engine. Each engine has two segments of 1,056 flops, between its
``scan_in[k]`` and ``scan_out[k]``, and each segment sits in a chain of its
own (chains 4 to 15). The chains hold 1,487 or 1,488 flops, 23,796 in all,
12,672 of them in the engines. Chain 1 holds the 475 ``ctl_clk`` flops
followed by 1,012 ``clk`` flops and, like every chain, shifts on ``clk``
with ``test_mode`` and ``scan_en`` at 1.

``tni6_scan_chains.txt`` lists every chain from ``scan_in`` to
``scan_out``, an engine's flops under their instance path
(``g_engine[3].u_engine/...``), with a line after each segment that names
the engine and the segment. As in release 1.x each flop inverts, and the
file marks each flop whose state is the complement of the bit shifted in.
Chains 3, 5, 11 and 12 hold 1,488 flops and give the bit at ``scan_out``
true, the others give its complement. ``tni_engine_scan_segments.txt``
lists the two segments alone, and the DEFs of both levels carry the same
chains in their ``SCANCHAINS`` sections, an engine standing in the top's
chain as one component with its segment's pins. The scan order of release
1.x does not apply.

Derivative power
~~~~~~~~~~~~~~~~

The top's grid has the mesh of release 1.x on M8 and M9, and it reaches each
engine's M5 supply straps from its own M6 straps.
The drop analysis assumes the same micro-bump checkerboard as before, 40 um
pitch with 16 um pads, now 9 columns by 4 rows centred on the larger die
(the first pad centre at 13.34, 27.75 um), 18 bumps a rail, with a VDD and
a VSS pad over each engine. ``tni6_bumps.csv`` gives each bump's net and pad
centre. Each bump feeds the M9 straps of its net under its pad (230 feed
points on VDD, 220 on VSS), as in ``signoff/tni6.bumps.toml``.

The drops of the levels add, so the specification's 3% per rail is shared
within the block, 2.0% for the top's grid down to the engines' straps and
1.0% inside the engine. The measured shares are:

======  ===========  =============  ============  ======================
rail    top (2.0%)   engine (1.0%)  block         left for the SoC
======  ===========  =============  ============  ======================
VDD     1.79%        0.25%          2.04%         0.96%
VSS     1.74%        0.25%          1.99%         1.01%
======  ===========  =============  ============  ======================

The top's figures are sign-off's ``ir`` check on the released layout (run
record "Static drop at tni6"), at 238.4 mW on the workload, of which 219.7 mW are the
SRAMs' estimates and the engines' own runs. The engine's figure takes its
supply pins as ideal. Both rest on the SRAMs' estimated power, so they are
estimates.

Derivative hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ============================================================
file                                content
==================================  ============================================================
``tni6.gds``                        the top with the engines' layouts merged (SRAMs empty)
``tni6.lef``                        outline, pins, M1 to M7 obstructed, M8 and M9 supply pins
``tni6_ss.lib`` and TT, FF          Liberty models in ``func``
``tni6.v``, ``tni6_ss.spef`` ...    the top's netlist and parasitics (one extraction a corner)
``tni6.def``                        the top's final DEF with its scan chains
``tni6_func_ss.sdc`` ...            constraints of ``func`` and ``shift`` at SS, TT and FF
``tni6_scan_chains.txt``            the 16 chains through both levels
``tni6_bumps.csv``                  the power micro-bumps of the drop analysis
``tni_engine.gds``, ``.lef``        the engine's layout and abstract
``tni_engine.v``, ``_ss.spef`` ...  the engine's netlist and parasitics
``tni_engine.def``                  the engine's final DEF with its two segments
``tni_engine_scan_segments.txt``    the engine's segments alone
==================================  ============================================================

The kit has one set of extraction rules, so the parasitics of one
extraction are written under each corner's name. The target stops on a
missing input, and it fails when any read-back fails: the LEF against the
DEF and the GDS at each level (outline, every pin shape and label), the
chains traced through both netlists, the bumps against the die, every view
read back by the open tools, and both Liberty comparisons above.

Derivative open items
~~~~~~~~~~~~~~~~~~~~~

* The coupling of the top's wires into the engines' wires is in neither
  level's extraction. Measured once with the engines extracted under the
  top's wires (``make tni6-coupling``), it took 1.8 ps of the block's setup
  slack at SS and 0.1 ps of hold at FF, the top's wires taken as grounded
  (run record "Coupling of the top's wires into the engines").
* The SRAMs are the kit's abstract models, with typical timing only and
  estimated power. Figures that rest on them are estimates, and DRC and LVS
  see them as black boxes.
* The Liberty models cover ``func`` only. The ``shift`` constraints are
  handed over, but no model of that mode was written.
* No test patterns or fault coverage were made, capture in test mode is not
  a timed mode, and the SRAMs have no test logic.
