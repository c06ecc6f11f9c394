Poggibonsix-TNI design review
=============================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding below has the case that broke the
plan, its severity, what the plan and specification now do about it, and the
test or run that covers it. A second review of the plan added the cases S1 to
S6. Where the covering test has not run yet, the last column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Only a window's first beat was marked, so a window followed by idle
       input was never reported and back-to-back windows each waited a whole
       window (up to 45,056 cycles).
     - ``WINDOW_TILES`` is part of each window's settings and the last tile
       carries a flag; the window closes when that tile commits.
     - bench run ``backtoback`` (last window with idle input after it)
   * - R2
     - high
     - C/I compared one cell's ``|x|^2`` with the total ``sum |y|^2`` on
       another scale: one clean cell read -14.9 dB and two equal orthogonal
       cells -18 dB.
     - The engine sends ``E_k = 32 |x_k|^2`` on the scale of ``E_tot``; C/I is
       ``10 log10(E_k / (E_tot - E_k))`` with saturation at both ends.
     - model tests (clean cell, two orthogonal cells); bench run ``ci``
   * - R3
     - high
     - One set of shadow registers served up to three windows in flight, so
       the regenerator used the old cell list for the next window and a window
       starting between writes loaded a mix.
     - ``CTRL.COMMIT`` makes a committed set; each tuser copies it into a
       four-entry window queue; tiles carry their entry number.
     - bench run ``backtoback`` (settings written mid-window)
   * - R4
     - high
     - With the divider enable reset to 0, ``ctl_clk`` stopped in reset and the
       register file left reset unreset; an idle engine kept a stale result
       through a soft reset behind its closed clock gate.
     - Divider enable and ``ctl_phase`` reset to 1; every clock gate's enable
       is ORed with its domain's reset.
     - own check ``check-xprop`` (four-state, no control output unknown
       after reset); bench run ``soft_reset``
   * - R5
     - medium-high
     - A soft reset dropped ``m_axis_res_tvalid`` mid-packet under
       backpressure, and an upstream resuming mid-tile shifted every tile
       boundary.
     - The output finishes its pending beat, then closes the packet (see S1);
       the input drops beats until the next tuser.
     - bench runs ``soft_reset``, ``soft_pending``; ``framing`` (stream
       starting mid-tile)
   * - R6
     - medium
     - Registered handshakes kept transferring for the 2 to 3 cycles that the
       synchronous reset took to spread.
     - Asynchronous assertion, synchronous release; every handshake output is
       ANDed with not-in-reset from a register.
     - bench runs ``hard_reset`` and ``soft_reset``, each with an access in
       the first cycle after the reset ends
   * - R7
     - medium
     - The correlator's record and the engine's own writes shared the
       buffer's one write port, stretching a tile to 1,063 cycles.
     - The engine owns the write port first; the record's last stage beside
       each engine holds its word (at most 107 correlator cycles a tile).
     - bench run ``workload`` (349.3 cycles a tile at 3 engines over whole
       rounds, 1,048 of 1,056, run record "Six-engine derivative: bench,
       coverage and mutants on the copy"); assertion in the engine's RTL
   * - R8
     - high
     - A bump fed at one point on a 50 um grid gave 2.7% drop from the SRAMs
       alone, leaving nothing for the logic.
     - Micro-bumps on a 40 um VDD/VSS checkerboard, each fed over its pad on
       M9; M8 and M9 straps sized from SRAM plus logic power.
     - sign-off ``grid`` and ``ir`` on the routed layout, run
       ``signoff-full`` (run record "Whole sign-off run on the frozen RTL"):
       1.33% on VDD and 1.25% on VSS at 181 mW; the straps' sizing in run
       record "Power grid straps below the mesh"
   * - R9
     - medium
     - The SRAM clock lead was set at SS only, leaving 31 ps of skew at FF and
       a hold cell on each single-port input.
     - Lead split between the corners: 52 ps (single-port) and 90 ps
       (two-port) at SS.
     - clock report and hold-buffer share in the release run of 1.0 (run
       records "Clock tree of the three-engine placement" and "Release run
       of 1.0"): 42.1 ps skew at SS and 44.0 ps at FF, hold buffers at 1.84%
       of cell area. The layout of run ``signoff-full`` had missed at FF
       (68.3 ps), which the engine buffers' gate copies and the corner-aware
       delay cells closed.
   * - R10
     - medium
     - ``s_axil_phase`` took 500 ps while its interface takes 800 ps.
     - Renamed ``ctl_phase``, a ``clk`` output with the 500 ps ``clk`` figure.
     - early sign-off (sdc, constrained) on the placed layout; sign-off
       ``sdc``, ``constrained`` and ``slack`` on the routed layout, run
       ``signoff-full`` (run record "Whole sign-off run on the frozen RTL"),
       all passing
   * - R11
     - medium to high
     - The cell ceiling of 176,000 lets synthesis pass at up to 264,000 cells,
       past the 110,000 that one level can run on this machine.
     - None: the ceiling stays. The first synthesis sets ``ENGINES`` so the
       count comes nearest 88,000 and stays under 110,000.
     - run record "First full-size synthesis" (three engines, 89,997 cells)
   * - R12
     - medium
     - Setting ``ENGINES`` by cell count can move it off 6 with nothing
       flagging the slower tile interval.
     - None: the rate goal is per engine (``tile_interval x ENGINES <=
       1056``); the README states the engine count and interval.
     - run record "First full-size synthesis"; bench run ``workload``
   * - R13
     - low
     - The locked setup uncertainties were not exactly 3% of the periods.
     - Locked at 0.02856 and 0.05712 ns.
     - early sign-off (sdc) on the placed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With a beat waiting under ``tready`` low, making it carry ``tlast``
       changed a beat that AXI4-Stream holds stable; a soft reset between
       beats of an open packet left it with no ``tlast``.
     - A pending beat is left as it is. If the packet is still open after it,
       an abort beat (all ones, ``tlast``) closes it; the output resets once
       that beat is taken.
     - unit test of the output; bench run ``soft_pending``
   * - S2
     - high
     - 32-bit wideband sums wrap after 8 tiles of a cell 24 dB below full
       scale, so the strongest cell can drop out of the top 8; summing bare
       mantissas weights a faint tile like a strong one.
     - Each energy is aligned by its tile exponent before the add; the sums
       are 48 bits and saturate.
     - model test; bench run ``window256``
   * - S3
     - high
     - Nothing said which pilot each RE carries, how a 127-RE SSS fills two
       64-RE tiles, or that cells of one window must share a shift.
     - A window holds successive occurrences of one pilot symbol; RE ``k`` of
       tile ``t`` uses index ``START + ((64 t + k) mod COUNT)``; occurrences
       are not padded; the cells of a window share one shift.
     - model pilot tests against the plain sequence code; bench runs
       ``window256`` (SSS wrap) and ``pbch``
   * - S4
     - medium
     - After reset ``ctl_clk`` rose on two successive ``clk`` edges, so the
       register bus's first cycle lasted 952 ps while sign-off timed it at
       1,904 ps.
     - The register file's reset is registered once more on ``ctl_clk``, so
       its first active edge is a whole ``ctl_clk`` cycle after the release.
     - unit test of the register file; bench run ``hard_reset``
   * - S5
     - medium
     - With one-tile windows, a queue entry held until the ranker finished
       limited four windows to 282 cycles a tile, against 176.
     - Entries are released once the correlator has sent the window's last
       record; the settings that later units need travel in the record.
     - bench run ``windows1`` (350 cycles a tile at 3 engines, within
       1,056 / 3)
   * - S6
     - medium
     - A silent tile (``E_tot = 0``, every ``E_k = 0``) met the saturation rule
       ``E_tot <= E_k`` and read +63.5 dB for every cell.
     - ``E_k = 0`` reads -64 dB and is tested first.
     - model test; bench run ``ci`` (silent tile)

Clock plan review
-----------------

The changed clock plan for the engine buffers (each on a copy of its engine's
clock gate, specification section "Clock tree") was reviewed once before it
was built, by a reviewer who saw only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - A copy of the same gate on the same trunk net arrives when the gate
       does, so only the SRAM's own buffer (15 to 25 ps) could be gained and
       the 90 ps lead stays out of reach.
     - The copy is SLVT and stands at the SRAM's clock pins, so the trunk
       carries the clock there. The lead reached about 80 ps at SS.
     - run record "Clock tree", section "Engine buffers on copies of their
       gates" (four forms compared)
   * - C2
     - high
     - With the engine buffers at +20 ps at FF the skew keeps 1.6 ps of
       margin, and the move to -20 ps at SS can push SS skew over 60 ps.
     - The branches' delay cells are SLVT, the divided clock aims 27 ps late
       at SS, and a branch still early at FF takes delay cells within 10 ps
       at SS. The skew is 42.1 ps at SS and 44.0 ps at FF.
     - clock report at SS and FF (``make clock-report``), run record "Clock
       tree", section "Final tree"
   * - C3
     - medium
     - Six copies and their wires load the trunk net, which delays every
       branch behind it and moves ``clk`` against ``ctl_clk``.
     - None beyond measuring it: the registers' mean rose from 327.5 to
       338.7 ps at SS, insertion stays under 380 ps.
     - clock report; ``make hold-paths`` (``clk`` to ``ctl_clk`` hold 24.2 ps
       at FF)
   * - C4
     - medium
     - If a copy missed its enable's setup while the gate met it, buffers
       and registers would be enabled on different cycles, which equivalence
       would not see.
     - The copies are clock-gating cells, whose enable is timed at every
       corner like a register input.
     - sign-off ``slack`` group (setup and hold at SS, TT and FF)
   * - C5
     - medium
     - An earlier SRAM clock costs setup into the buffers and hold from their
       read data, and the SRAM's typical-only view carries a 10% derate.
     - Measured before and after; the constraints derate the SRAMs by 10%.
     - ``make hold-paths`` table in the run record; sign-off ``slack`` and
       ``sdc``
   * - C6
     - medium
     - Each copy is a gate that the RTL does not have, driving the SRAM clock
       pins.
     - Copies keep the gate's enable and test enable nets.
     - sign-off ``equiv`` (routed against synthesized netlist); the flow's own
       equivalence steps in CI
   * - C7
     - low
     - A copy with an unknown enable after reset could clock the SRAMs with
       X.
     - Copies share the gate's nets, so they are known whenever the gate is.
     - own scan check (shift through every chain of the final netlist) and
       four-state reset check
   * - C8
     - low
     - The copy's delay cells toggle while an engine is idle, and a gate now
       drives an SRAM's clock buffer.
     - Delay cells stand behind the copy, so they stop with it; the SRAM's
       own buffer still drives its pins.
     - sign-off ``clocks`` and ``electrical`` (clock-pin slew); idle power
       was not measured on its own
   * - C9
     - low
     - The plan's ratio of 0.62 to 0.70 between the corners gives +7 to
       +14 ps at FF for a 90 ps lead, not +15 to +20.
     - The lead stays planned at 90 ps; the reached 80 ps gives -9.8 and
       +23.9 ps.
     - clock report at SS and FF
   * - C10
     - low
     - The figures were taken at three engines, not the plan's six.
     - None: the block is built at three engines (run record "First
       full-size synthesis"), so the measurements are of the block handed
       off.
     - size check of the sign-off run

Spare cell plan review
----------------------

The plan for spare cells (physical document, section "Spare cells") was
reviewed once before it was built, by a reviewer who saw only the
requirements, the plan and the register change of release 1.2 (``STATUS``
bit ``DROPPED`` and a new ``ID``). The reviewer counted that change at 15
cells from two islands: two registers, three inverters, a NOR2 and two NAND2
beside the input buffer, and a register, an inverter, two NOR2, an AOI22,
an AO22 and an OA22 near the register file. That fits the mix, provided the
netlist still holds the nets that the change reads.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - An island moved off its grid point leaves a row end under the C/I
       buffers 22.3 um from the nearest island on an 11 x 6 grid.
     - A 13 x 7 grid (pitch 23.6 x 21.9 um). The flow measures the farthest
       row point and stops above 20 um; it is 17.1 um. The 11 x 6 grid gave
       21.0 um and stopped.
     - run record "Spare cells", placement log (``2_place_spares.rpt``)
   * - P2
     - high
     - The floorplan and scan check wants every scan flop on a chain, and
       the spare registers are on none.
     - The check lists as spares the registers named ``spare_*`` whose clock,
       SI and SE are on their own island's tie net, and still fails on any
       other register missing from a chain.
     - run record "Spare cells", section "Checks" (both failure cases shown)
   * - P3
     - high
     - A gated spare register hung on a clock gate's own output clocks about
       65 ps before its neighbours and breaks the 60 ps skew limit.
     - A used spare register goes on a leaf net of its clock, in the same
       gate's subtree, never on a gate's output.
     - physical document, "Use in a fix"; clock report of the release 1.2
       ECO
   * - P4
     - high
     - The ECO round adds and resizes cells when anything fails, which a
       metal-only fix must not do.
     - A metal-only fix runs no repair; a miss is mended with spare buffers
       and inverters.
     - release 1.2 ECO (``[frozen]`` with no cell added, moved, resized or
       removed)
   * - P5
     - medium
     - A used spare register keeps SE on the tie net, so in shift it takes D
       and breaks its chain.
     - SE moves to ``scan_en`` with the rest of the register's pins.
     - physical document, "Use in a fix"; scan shift check of the ECO
       netlist
   * - P6
     - medium
     - Two new ``clk`` registers in one chain make it two longer than the
       shortest, and each changes the polarity of every later register.
     - Two registers go into two different chains, the shortest of their
       clock, and the fix writes the scan order again.
     - scan shift check of the ECO netlist
   * - P7
     - medium
     - The proofs do not say how unused spare registers are matched, nor how
       a used spare meets its RTL register's name.
     - The RTL proof sees unused spares as logic that reaches no output; the
       gate-to-gate proof pairs them by name like every other register. A
       used spare keeps its layout name, and the fix's first proof reads a
       copy of its netlist in which the used spares carry their RTL
       registers' names, checked to differ from the netlist in those names
       alone.
     - ``make equiv`` and ``make equiv-routed`` on the layout with spares;
       the release 1.2 ECO's proofs
   * - P8
     - medium
     - The timer's unclocked-register check lists the 174 spare clock pins,
       and 1,044 outputs are unloaded.
     - Sign-off's ``constrained``, ``structure`` and ``electrical`` checks
       were run on the layout with spares and pass with no entry for them.
     - early sign-off on the placed DEF; recording run of release 1.1
   * - P9
     - low
     - One tie-low cell drives 45 pins of a ``dont_touch`` net.
     - None needed: the tie cells have no capacitance or fanout limit in
       Liberty and the SDC sets none; the island is 5.4 um wide.
     - sign-off ``electrical``
   * - P10
     - low
     - An 11 x 6 grid gives 48 islands, 960 cells, under 1% of the cells.
     - The 13 x 7 grid gives 58 islands, 1,160 cells (1.17% of the placed
       standard cells).
     - run record "Spare cells"
   * - P11
     - low
     - Islands could land in the soft blockages at the channel mouths.
     - The island search treats every blockage, soft ones too, as taken.
     - ``flow/spares.tcl``; spare picture ``doc/spares.png``
   * - P12
     - low
     - The cell and flop counts differ between sections, and the ``ctl_clk``
       chain count rounds to zero.
     - The counts name their netlist; the chain count is rounded but at
       least one, as the scan script does.
     - physical document, "Scan" and "Spare cells"
   * - P13
     - low
     - The requirements say that every cell serves the function, and the
       plan gives no reason for the spares.
     - The physical document gives the reason (a fix in metal alone after
       the top level has frozen the base layers).
     - physical document, "Spare cells"

Patch plan review
-----------------

The plan of the metal-only ECO of release 1.2 (physical document, section
"Metal-only ECO") was reviewed once by a reviewer who saw only the
requirements, the plan and the spare map, and not the scripts. Each finding
was then checked against the scripts as built. Where the scripts already did
what the finding asks, the fix below is to the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Take a hard reset while the master holds ``arvalid`` at ``araddr``
       0x000. If ``rdata_q`` took the synchronous reset, the added
       ``rdata1`` term would load 1 where revision 2 loads 0.
     - None needed in the cells. ``rdata_q`` has no reset in the RTL and
       loads the read value on every ``read_take``, in reset too, and
       revision 2 loads the new bits the same way. The plan's table now
       gives the old data input without a reset term, and ``rev2_nets.py``
       checks the whole table against the patched netlist with both resets
       held. Gating the term with ``reset_ctl``, as suggested, fails that
       check (23 of 4,096 patterns).
     - ``rev2_nets.rpt``; both proofs of ``make eco``; sign-off ``equiv``
       on the ECO
   * - E2
     - medium
     - If a role took the nearest net of either polarity, ``rdata0`` could
       get a true ``read_take`` and clear ``rdata_q[0]`` on every idle
       cycle. The plan's net count adds up to 36 to 38, not 40.
     - Each pin asks for its role in one polarity, and the script stops if
       no net has it. Every role existed in the polarity asked for, and
       ``read_take`` and ``read_id`` in both, so no inverter is needed. The
       table now gives each pin's source and polarity, and the plan counts
       the 40 nets (11 role nets, since two roles are used in both
       polarities).
     - ``rev2.rpt`` (inputs); both proofs
   * - E3
     - high
     - OpenROAD's detailed router reads only the special wires of a special
       net, so the held wires would be invisible to it, and a short would
       be found only by LVS.
     - Does not hold for our router, which takes a special net's wire as
       fixed. A held M2 wire seeded across the access of ``spare_43_16``
       pin B2 gave 2 violations in the first pass, and the router moved the
       access and left the held wire. A short seeded between a new net and
       a held one is counted by the router's check, with the held nets
       special or plain. The plan now says that the method rests on the
       router, and how a change of router would be caught.
     - run record "Register revision 2 as a metal-only ECO" (seeded
       cases); router check in ``rev2.rpt``; sign-off ``routing`` on the
       ECO
   * - E4
     - medium
     - With random ``scan_en`` every scan flop's D would differ, ``scan_out``
       differs, and a DFFHQx4 swapped for an SDFHx4 with an inverter holds
       the complement.
     - Holds for the plan's text only. The compared D pins lie before the
       scan multiplexer inside the SDFH flops, ``scan_out`` is left out, and
       synthesis maps every register to a DFFHQN, which is swapped one for
       one for an SDFH. The script now also stops if a register's polarity
       differs between the two register records.
     - ``rev2_nets.rpt`` (three registers differ, no other)
   * - E5
     - medium
     - The ECO runs no antenna check, and a diode would be a new cell.
     - None possible or needed. The kit has no antenna rules, so sign-off's
       ``antenna`` group does not apply on ASAP7, and no diode could be
       added. The plan says so.
     - sign-off ``antenna`` (not applicable, no rules in the kit)
   * - E6
     - medium
     - ``dropped_hold_q`` hung on a ``ctl_clk`` leaf passes the scan check,
       timing, the clock report and a proof of D cones, and then misses
       one-cycle drops.
     - ``rev2.tcl`` traces each new register's clock from its pin to the
       port and stops unless it is ``clk`` through the gates of its
       revision 1 neighbour. ``make eco`` runs the floorplan check's chain
       rules on the ECO's connections. The gate-level simulation of the
       patched testbench and the crossings check are sign-off's ``gatesim``
       and ``crossings`` on ``signoff/tni_rev2.toml``. With that register's
       clock moved to the ``ctl_clk`` leaf, the script stopped and the chain
       check failed on chain 3.
     - ``rev2.rpt`` (clock leaves); ``checks/rev2_chains.log``; sign-off
       ``equiv`` (clocks) on ``signoff/tni_rev2.toml``
   * - E7
     - low
     - A beat taken on the edge before a soft reset begins sets
       ``DROPPED`` in only one ``ctl_clk`` phase, and one taken on the edge
       where it begins never does.
     - No change. The RTL patch behaves so, as ``FRAMING``'s event does, and
       the cells match it. The interface's section "Registers" now states
       the exception for both bits.
     - interface, "Registers"; both proofs
   * - E8
     - low
     - Islands 43 and 44 lie 95 to 150 um east of the RE input, so the
       nearest-spare rule cannot pick them, and "within 19 um" is false.
     - The input's control registers were placed near the middle of the
       die, at (157.7, 112.6) um, and the register file's read data at
       (165.3, 126.2) um. ``rev2.rpt`` now prints both group middles and
       each cell's distance to its middle (8.8 to 13.9 um) and to the cells
       it connects (0.3 to 18.7 um). The plan's claim holds, and it now says
       what the distance is measured to.
     - ``rev2.rpt``
   * - E9
     - low
     - Restoring every net whose connections did not change would also
       clear the supply nets' special marking.
     - Holds for the plan's text only. The script marks only plain nets and
       clears exactly those, and it now stops unless the special nets after
       the route are those before it.
     - ``rev2.tcl``; ``rev2_compare.rpt`` (special nets the same)
   * - E10
     - low
     - 54 ps between two ungated ``clk`` leaves exceeds the tree's 42 ps
       skew, and a hold slack of 0.9 ps is a pass, not a miss.
     - Both figures are at FF. The 54 ps is the late capture arrival
       (264.1 ps) against the early launch arrival (about 210 ps) of a
       hold check, OCV derates included. Midway between early and late, as
       the clock report measures, the two leaves are about 20 ps apart,
       within the tree's 53.4 ps at FF (42.8 ps at SS). The plan now says
       this, and that the 0.9 ps path passed.
     - arrivals measured again on the release 1.1 base; clock report of
       ``rev2_final``
   * - E11
     - low
     - Nets that only gained a load are routed again whole, so the 27
       registers of a shared ``clk`` leaf get a new wire topology.
     - Such nets now keep their wire and the router adds only branches
       (16 nets; both clock leaves keep every wire and via). The timing
       report gives each such leaf's latency and the worst slack into its
       sinks, before and after. At FF the shared leaf went from 245.9 to
       246.6 ps to 247.6 to 250.4 ps.
     - ``rev2_compare.rpt``; ``rev2_timing.rpt``
   * - E12
     - low
     - The greedy spare choice has no fallback when a held wire leaves a
       spare pin without access.
     - No fallback added. The router finds a way into each pin as it
       routes, and moved one to clear a seeded held wire. A pin that it
       cannot reach leaves a violation, which stops the script, or an open,
       which sign-off's routing trace reports. Every pin was reached.
     - router check in ``rev2.rpt``; sign-off ``routing`` on the ECO
   * - E13
     - low
     - The first proof reads a renamed copy of ``rev2_final.v``, not the
       netlist itself.
     - Renamed back, the copy must equal ``rev2_final.v`` line for line,
       with each of the three names used once, or the proof does not run.
       A copy with one net renamed, and one with a fourth register under a
       used name, both failed.
     - ``make eco-equiv-synth``
   * - E14
     - low
     - After a tool change ``make eco-base-checksum`` can record a new base,
       and the base check then passes on a layout that is not release 1.1.
     - The target refuses to replace ``eco/base.sha256`` unless
       ``ECO_BASE_RENEW=1`` is given. The recorded checksum is that of the
       release 1.1 layout.
     - ``make eco-base-checksum`` (refused); base check of ``make eco``

Six-engine derivative review
----------------------------

The plan of the six-engine derivative (specification, section "Six-engine
derivative") was reviewed once before design work, by one reviewer who had
the requirements, the plan and the draft limits of both levels. The last
column names each row's covering run and what it showed. Rows D3 and D5
also name the top's sign-off, which ended SIGNOFF OPEN with 27 checks
passed and ``crossings`` and ``ir`` in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Kept as in the flat block, the floorplan gives the engines a span of
       about 128 um (from 8 um past the accumulator row to 16 um before the
       C/I buffers) in a core of about 341 x 171 um, 21,800 um2, while six
       rigid engine outlines at 63% need about 23,300 um2 before halos and
       channels. A die grown to make room would then be locked below 63%.
     - The top is floorplanned first with the engines as rigid rectangles,
       and the engine's shape follows. The accumulator row starts at the
       west edge and the input buffer and pilot ring stand along the north
       edge from the north-west corner, which leaves a field of 164 um for
       two rows of three engines of 51.84 x 75.06 um. The outline comes from
       the frozen netlists by the 63% rule and is never grown for room.
     - floorplan of the first layout (run record "First pass of the
       six-engine top"): the six engines fit in two rows of three, and the
       floorplan report reads back the frozen outline of the physical
       document's section "Outlines", not grown. The input buffer had to
       stand on the north edge, as the fix has it (physical document,
       section "Floorplan of the top"). The floorplan check of ``tni6``
       (``make tni6-check-floorplan`` on that layout) passed every item:
       each engine and SRAM inside the core with its 2 um halo, the engine
       pins facing the 21.26 um channel, columns 4.02 um apart at the
       narrowest (run record "First pass of the six-engine top").
   * - D2
     - high
     - The engine's limits allow signals up to M7 while the top crosses the
       engines on M6 and M7. An engine routed on M6 or M7 would pass its own
       sign-off and block the 1,776 result wires only when the top is
       routed.
     - Not changed in the limits, which keep the specification's M7 bound
       at both levels. The engine routes on M1 to M5, and the split is
       proven before the engine is closed by two trial routes. If either
       fails, the top leaves channels between the engines.
     - trial route of one engine on M1 to M5 (``make engine-route``): no
       router violation and nothing above M5 (run record "Sign-off of the
       hardened engine"); trial global route of the top with the engine's
       abstract (``make tni6-trial-route``): the buses that cross the
       engines take M6 and M7 only, and no gcell edge is short of real
       tracks (run record "First pass of the six-engine top"). Both held,
       so the top has no channels between the engines (physical document,
       section "Routing layers").
   * - D3
     - high
     - Scan ports added to the engine only at layout are missing from its
       RTL, while a hardened block's RTL must carry every signal pin of its
       LEF. The top's macro check and the engine's own RTL check fail, and
       the derivative's RTL freezes at its start.
     - The derivative's patch gives ``tni_engine`` a scan input and a scan
       output for each of its two segments before the freeze, with
       ``scan_out`` tied low in the RTL as the top's own are. ``tni.sv``
       connects them, and both levels list them as inserted at layout.
     - sign-off ``rtl`` and ``equiv`` at ``tni_engine``: both passed in
       the engine's SIGNOFF PASS (run record "Sign-off of the hardened
       engine"); the scan shift through all 16 chains passed with the
       engine segments in place (``make tni6-scan`` on the layout of run
       record "First pass of the six-engine top"); sign-off ``macros`` at
       ``tni6`` passed 19 of 19, and ``equiv`` and ``rtl`` there passed
       once the engines' scan inputs were held low as in the RTL (run record
       "Sign-off of the six-engine top")
   * - D4
     - medium to high
     - A 110 ps engine tree cannot give the two-port buffers their lead. A
       gate copy and the buffer's driver put their clock pins about 45 ps
       after the engine's pin, so at FF the buffers come about 34 ps late
       (0.55 x 45 + 70 ps against 0.55 x 110 ps). The flat block's buffers
       at 30 ps late had 68.3 ps of skew at FF.
     - The lead sets the engine's insertion, about 135 ps or more at SS,
       which leaves the buffers about 20 ps early at SS and 20 ps late at
       FF, as in the flat block. The top takes the engines' clock pins off
       its trunk ahead of the taps, so that they see the clock at about
       195 ps.
     - the engine's clock report at SS and FF before the top's tree (``make
       engine-clock-report``): the buffers land about 20 ps late at FF, as
       the fix expects, and less early than planned at SS. Their clock pins
       came later than planned, so the engine's registers sit later than
       135 ps and the top gives the engine pins the clock earlier than
       195 ps. The two-level clock report (``make tni6-clock-report``) on
       the layout of run record "First pass of the six-engine top": insertion
       met in both domains, ``clk`` skew missed 60 ps at both corners, at SS
       from the C/I buffers and at FF from the engine buffers' fixed model.
       Figures in the physical document, section "Clock tree across the
       levels".
   * - D5
     - medium
     - The size check allows 1.5 times ``cells``, so the top's ceiling of
       98,000 lets its netlist reach 147,000 cells, and a top synthesized
       with the engines left flat (126,813 cells) passes, above the 110,000
       cells that one level can sign off.
     - The ceilings stay at twice each level's count, the rule of R11. A
       locked goal holds the top's synthesized netlist at or below 110,000
       cells. The frozen netlist has 50,441.
     - sign-off ``size`` and ``goals`` at ``tni6``: both passed, with
       50,419 cells counted against the goal of 110,000 (run record
       "Sign-off of the six-engine top")

Closure of the derivative
-------------------------

The first sign-off of the derivative and our checks across its levels found
the cases below. They are findings of runs, not of a review of the plan,
and each has its fix and the run that covers it. The release run of 2.0
(run record "Release run of 2.0") covers every row again, and rows D1 to
D5 above with them.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - Synthesis took the consensus term of the reset synchronizer's
       test-mode select into the input of ``u_clk_rst.rst_proc_q``, so
       sign-off's crossings check found ``rst_n`` reaching that register
       past the two stages with ``test_mode`` at 0.
     - The select is two instantiated cells in the synchronizer
       (``derivative/reset-sync.patch``). The 1.x netlists keep the term on
       ``rst_sync_q``'s input, where the constant removes it (physical
       document, section "Reset synchronizer").
     - sign-off ``crossings`` and ``equiv`` at ``tni6`` and the four-state
       reset check (run record "The tni6 layout after the reset
       synchronizer patch"); release run of 2.0: ``crossings``, ``equiv`` and ``rtl`` pass at ``tni6``, the reset check passes
   * - C2
     - high
     - The east end of the top's trunk lands 40 ps after the channel's tap
       and the routed east branches 19 to 32 ps later again, above the
       balance's 345 ps cap. Setup after the ECO round missed by 97.4 ps,
       and ``clk`` skew missed 60 ps at FF.
     - The east tap's registers and gates are split into groups of at most
       500, its gates hang ahead of the tap, and the register target may
       rise to 355 ps.
     - run record "The east end of the tni6 clock tree": sign-off's slack
       and electrical groups pass, the clock report passes at SS and FF;
       release run of 2.0: ``slack`` passes (+7.4 ps), the clock report passes at SS and FF
   * - C3
     - medium
     - The bump checkerboard started at half a pitch from the die's corner
       and left the east and north edges without a bump, so the north-east
       engine had six VSS feed points against 18 for VDD, and VSS dropped
       2.13% against the top's 2.0%.
     - The checkerboard is centred on the die with every pad inside it, so
       each engine has a whole VDD and VSS pad over it.
     - sign-off ``ir`` at ``tni6``: 1.79% VDD and 1.74% VSS (run record
       "Static drop at tni6"); release run of 2.0: ``ir`` passes with 1.79% and 1.74%
   * - C4
     - medium
     - Flat timing across the levels missed at SS, first by 2.2 ps at the
       ``m_axis_res_tready`` ports, later by 33.3 ps with the east end
       late.
     - The clock tree of row C2, after which the port paths met and one
       adder path inside the accumulator, between two of its gated
       branches, missed by 4.5 ps. The ECO round then swaps to SLVT the
       slowest cells of each setup path left under 10 ps at SS (9 cells,
       same footprint, no wire moved).
     - ``make tni6-flat-timing`` (run records "The east end of the tni6
       clock tree" and "The last setup misses of tni6"): +12.0 ps at SS;
       second release run of 2.0: met at every mode and corner, +12.0 ps at SS
   * - C5
     - medium
     - Six engine mutants and three top mutants survived, because the
       engine was tested only where it stands in the top-level testbench.
     - A directed bench at the engine's own ports and proofs of the three
       that change no result. The top's mutant 94 survives.
     - sign-off ``mutants`` at both levels and ``make tni6-formal`` (run
       record "Surviving mutants of the derivative"); release run of 2.0: 30 of 30 and 17 of 20 at the top; the engine bench counts only outside ``--release``;
       mutant 94 killed later by the top-level case ``last_word``, 18 of 20
       (run record "Mutant 94 at the top")
   * - C6
     - low
     - One correlator register drives the record bus to all six engines,
       over up to 145 um.
     - None needed: the bus keeps at least 133.4 ps of setup slack at SS,
       so the register is not replicated.
     - ``make tni6-flat-timing``, port groups (physical document, section
       "Port budgets")
   * - C7
     - low
     - The placement density (0.78) and the 30 pF of decap had no reason
       from a run, and the coupling of the top's M6 wires into the engines'
       M5 is in neither level's extraction.
     - Density from a trial route at 0.78 and 0.85, decap from the top's
       switched capacitance, and the coupling measured with each engine
       extracted under the top's wires: 1.8 ps of setup at SS, 0.1 ps of
       hold at FF.
     - run records "Placement density of the top" and "Coupling of the
       top's wires into the engines" (``make tni6-coupling``); physical
       document, section "Decap, density and coupling at the top"

Findings after release 2.0
--------------------------

These came from runs after the release of 2.0, not from a review of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - medium
     - Release 1.2's ``rtl`` check fails in whole runs on a loaded machine
       and passes alone, on the same inputs: it gives up on the proof of
       the written RTL and falls back to an optimised reading that merges
       the engines' clock gates.
     - ``patience = 3`` in release 1.2's configuration. It did not change
       the verdict under load. A whole run with nothing else on its machine
       passed 7 of 7 items, so the 'tool:' row ``tni_rev2:rtl`` was taken
       out, and the README asks for a machine of its own.
     - run record "Release 1.2's rtl check under load"; one make signoff
       from a clean checkout, 4 of 6 items with the multiplier; run record
       "Release 1.2's rtl check in a whole run again", 7 of 7 items
   * - A2
     - medium
     - The top's mutant 94 survived, and the record held without proof that
       the top's ports cannot reach its case.
     - A directed case of the top-level testbench in a new patch
       (``derivative/bench6-last-word.patch``): a gap of 1,209 cycles before
       tile 16 of an 18-tile window puts engine 4's last record word behind
       its own matrix write.
     - sign-off ``mutants`` at ``tni6``: 30 of 30, 18 of 20 (run record
       "Mutant 94 at the top")
   * - A3
     - low
     - CI took 2,400 s, set by the top's route and sign-off's layout groups
       on it, with two more levels to come.
     - Release 2.0's final DEFs are checked against their release checksums
       in CI, and sign-off's layout groups on those frozen levels run in
       ``make signoff``. The grade's chains run beside 2.0's.
     - run record "CI of the faster grade's first pass"
   * - A4
     - low
     - ``make signoff`` ran its parts one after the other (2 h 11 min).
     - Its parts run side by side with their own logs, and each failure
       fails the whole.
     - run record "One make signoff from a clean checkout", 1 h 51 min

Faster grade at 1.2 GHz (release 2.1)
-------------------------------------

The plan's section on the faster grade was reviewed once before it was
built, by a reviewer who saw the requirements, the plan, the grade's draft
limits and release 2.0's documents.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - ``rst`` reached ``rec_ready``, ``rec_free`` and ``res_valid`` through
       one AND gate in the engine, and no split of the 300 ps and 500 ps
       budgets fits the 808 ps left at 0.833 ns (trial placement, -86.8 ps
       at the engine's ports).
     - ``grade/01-engine-reset.patch`` registers ``rst`` at the pin and
       gates the three outputs with it, so no path from ``rst`` to an
       output remains. The locked directed engine bench wants the outputs
       low at the first edge of reset, which a registered reset cannot
       meet, and its groups stand in ``signoff/pending``.
     - the top bench's hard and soft resets (run record "Reset and result
       stage of the faster grade"); engine sign-off at ``tni_engine_1200``,
       setup +15.9 ps (run record "First pass of the faster grade"); flat
       timing not run yet
   * - G2
     - high
     - ``m_axis_res_tready`` into ``u_res_out.out_data[58]`` comes to about
       -103 ps at 0.833 ns.
     - A skid register, so that tready only selects what the 66 output
       registers load (``grade/02-result-stage.patch``), and fences at the
       east and west pins (``grade/place_groups.tcl``).
     - trial placement's port classes (run record "Port stages of the
       faster grade"), result stage +24.1 ps; flat timing not run yet
   * - G3
     - medium
     - A placement gate of 42 ps against the final figure fails 2.0's own
       design at its own clock.
     - The reference is 2.0's netlists placed with the grade's scripts at
       0.952 ns, class by class.
     - run record "Trial placements of the faster grade" (engine -86.8
       against +36.5 ps, top -152.8 against -170.7 ps); the first pass
       placed at -42.1 ps
   * - G4
     - medium
     - The engine's band within 63% +- 2 is narrow, and the east end's gap
       before the C/I buffers could fall below the 8 um pin channel.
     - The width condition and the floorplan rules run on the trial
       netlists, and the C/I buffers move west where it fails.
     - floorplan check of ``tni6_1200`` on the trial netlists, 42 of 42
       (engine 64.4%, top 62.9%), so release 2.0's outlines and pins stay;
       not yet run on frozen netlists
