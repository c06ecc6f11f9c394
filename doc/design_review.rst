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
     - bench run ``workload`` (346 cycles a tile at 3 engines, 1,038 of
       1,056); assertion in the engine's RTL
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
       used spare keeps its name, and the fix's proofs compare registers
       without pairing by name.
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
