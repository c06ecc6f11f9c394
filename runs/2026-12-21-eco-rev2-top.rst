ECO report of release 1.2 for the top level
===========================================

Release 1.2 is register revision 2 of ``tni``, made as a metal-only ECO on
the base layers of release 1.1 (commit e4b6e59). Fourteen spare cells of
islands 43 and 44 now carry the new logic, 40 nets changed, and the wiring
of the other 105,605 nets was held. Every instance of release 1.1 kept its
master, place and orientation, fill included, and the pins and the outline
are those of 1.1. The new function is one status bit, ``STATUS.DROPPED``,
and the new ``ID``. The scan order changed in chains 3, 4 and 5.

The figures below come from ``make eco`` on commit b5718fb, whose reports
are in ``build/eco/pnr/reports/`` (``rev2.rpt``, ``rev2_compare.rpt``,
``rev2_timing.rpt`` and the clock reports ``clock_rev2_final_ss.rpt`` and
``_ff.rpt``). The ECO started from the 1.1 layout that make had rebuilt,
whose final DEF matched ``eco/base.sha256``, and two builds of the ECO in
separate build folders gave the same final DEF. The checksums of both::

    a5179ff68718342b6e030dd9e07d91013a838df0272d20af17335a6599a4929b  6_final.def (base, release 1.1)
    047a36d9f77cec3f513b2926eaeaf492bb4211b989fe6df0abced282c8fa85c7  rev2_final.def (release 1.2)

How the patch is derived, placed and routed is in the document
"Poggibonsix-TNI physical implementation", section "Metal-only ECO", and
the run record "Register revision 2 as a metal-only ECO" gives the checks
and their failing cases.

Register map
------------

==========  ==========  ================================  ==========================================
address     register    release 1.1 (revision 1)          release 1.2 (revision 2)
==========  ==========  ================================  ==========================================
0x000       ``ID``      0x544E4901                        0x544E4902
0x008       ``STATUS``  bit 2 reads 0, writes ignored     ``[2] DROPPED``, sticky, write 1 to clear,
                                                          reset 0
==========  ==========  ================================  ==========================================

``DROPPED`` is set by every RE beat that the input takes and discards, and
follows the same rules as ``FRAMING`` for hard and soft reset and for a drop
that meets a clear on one edge (Poggibonsix-TNI interface, section
"Registers"). No port, no other register and no reset value changed.

Cells
-----

No cell was added, removed, moved or resized. The 14 spares below took the
new function. Places are the cells' lower-left corners in um, from
``rev2_final.def``.

===============  ========================  ======  ===============  ===============  =================================
instance         master                    island  place, um        role             part of
===============  ========================  ======  ===============  ===============  =================================
``spare_43_11``  ``NAND2x1_ASAP7_75t_R``   43      152.87, 122.58   ``drop_n``       drop event, ``clk``
``spare_43_13``  ``NOR2x1_ASAP7_75t_R``    43      153.52, 122.58   ``hold_d``       drop event, ``clk``
``spare_43_4``   ``SDFHx1_ASAP7_75t_R``    43      155.57, 122.31   ``hold``         ``u_re_in.dropped_hold_q``
``spare_43_15``  ``AOI22x1_ASAP7_75t_R``   43      154.33, 122.58   ``event_d``      drop event, ``clk``
``spare_43_3``   ``SDFHx1_ASAP7_75t_R``    43      154.22, 122.31   ``event``        ``u_re_in.dropped_event_q``
``spare_44_10``  ``NAND2x1_ASAP7_75t_R``   44      176.15, 122.58   ``clear_n``      status bit, ``ctl_clk``
``spare_43_7``   ``INVx1_ASAP7_75t_R``     43      157.25, 122.31   ``clear``        status bit, ``ctl_clk``
``spare_43_16``  ``OA22x2_ASAP7_75t_R``    43      154.87, 122.58   ``next_n``       status bit, ``ctl_clk``
``spare_44_12``  ``NOR2x1_ASAP7_75t_R``    44      176.80, 122.58   ``dropped_d``    status bit, ``ctl_clk``
``spare_43_2``   ``SDFHx1_ASAP7_75t_R``    43      152.87, 122.31   ``dropped``      ``u_regs.dropped_q``
``spare_43_12``  ``NOR2x1_ASAP7_75t_R``    43      153.20, 122.58   ``status_bit``   read data, ``STATUS[2]``
``spare_43_14``  ``AO22x1_ASAP7_75t_R``    43      153.85, 122.58   ``rdata2``       read data, ``rdata_q[2]``
``spare_44_14``  ``AO22x1_ASAP7_75t_R``    44      177.44, 122.58   ``rdata1``       read data, ``rdata_q[1]``
``spare_44_16``  ``OA22x2_ASAP7_75t_R``    44      178.47, 122.58   ``rdata0``       read data, ``rdata_q[0]``
===============  ========================  ======  ===============  ===============  =================================

The three registers are clocked as the RTL gives them, like
``framing_hold_q``, ``framing_event_q`` and ``framing_q`` beside them.
``spare_43_4`` and ``spare_43_3`` hang on the ungated ``clk`` leaf
``clknet_leaf_3_clk_engines_north_free``, and ``spare_43_2`` on the
``ctl_clk`` leaf ``clknet_leaf_4__0002_`` below the divider's gate. Inputs of
the used spares that the function does not need stay on their island's low
tie. No cell of 1.1 was left dead, because the patch only adds loads to
existing nets.

The spare map of the ECO's layout counts 18 spares as used: the 14 cells
above and the high and low tie cells of islands 43 and 44, which now feed
them. The other 1,142 are unused, and the unused cells of islands 43 and 44
stay on those ties as before. Island 43 has no spare register, NOR2,
AO22, AOI22 or OA22 left, so 171 spare registers remain in 57 islands. We checked
this by running ``flow/handoff/spare_map.py`` on ``rev2_final.def``::

    # 58 islands, 1160 cells, 1142 unused, 18 used

Nets
----

Of the ECO's 105,645 nets, 40 have other connections or wires than in 1.1,
and 105,605 kept their wiring exactly. From ``rev2.rpt``::

    nets changed: 40 (new, or pins added and removed; wire kept and branches added, or routed afresh)
      clknet_leaf_3_clk_engines_north_free     +2 -0   wire kept
      clknet_leaf_4__0002_                     +1 -0   wire kept
      rev2_dropped_q_n                         new     routed afresh
      spare_43_lo                              +0 -30  routed afresh
      u_regs._1744_                            +1 -1   routed afresh

    nets left without loads: none
    held nets: 105605, changed nets: 40, 16 of them with their wire kept; routing 4 s on 8 threads
    router violations after the route, every wire checked: 0

========================================  =====  ==========================================================
nets                                      count  names
========================================  =====  ==========================================================
new nets, the outputs of the 14 cells     14     ``rev2_drop_n``, ``rev2_dropped_hold_d``,
                                                 ``rev2_dropped_hold_q_n``, ``rev2_dropped_event_d``,
                                                 ``rev2_dropped_event_q_n``, ``rev2_clear_dropped_n``,
                                                 ``rev2_clear_dropped``, ``rev2_dropped_next_n``,
                                                 ``rev2_dropped_d``, ``rev2_dropped_q_n``,
                                                 ``rev2_status_dropped``, ``rev2_u_regs_rdata_q_2_d``,
                                                 ``rev2_u_regs_rdata_q_1_d``, ``rev2_u_regs_rdata_q_0_d``
gained pins, logic nets that the patch    11     ``u_re_in._1586_`` (beat valid), ``u_re_in._1589_`` (no
reads, wire kept                                 window), ``net7483`` (reset of the RE input), ``net7349``
                                                 (reset of the register file), ``u_regs._1005_`` and
                                                 ``u_regs._0741_`` (read take, both polarities),
                                                 ``u_regs._0859_`` and ``u_regs._0858_`` (``ID`` read
                                                 select, both polarities), ``u_regs._0856_`` (``STATUS``
                                                 read select, inverted), ``u_regs._0938_`` (``STATUS``
                                                 write with ``wstrb[0]``), ``net10381``
                                                 (``s_axil_wdata[2]`` behind its input buffer)
gained pins, clock leaves, wire kept      2      ``clknet_leaf_3_clk_engines_north_free`` (+2),
                                                 ``clknet_leaf_4__0002_`` (+1)
gained pins, scan enable, wire kept       3      ``net8524``, ``net8526``, ``net8529``
gained pins, high ties                    2      ``spare_43_hi`` (+2), ``spare_44_hi`` (+1)
moved a pin, scan inputs                  3      ``u_pilot._01218_``, ``u_re_in._0087_``, ``u_regs._0242_``
moved a pin, old data of ``rdata_q``      3      ``u_regs._1744_``, ``u_regs._1758_``, ``u_regs._1520_``
lost pins, low ties                       2      ``spare_43_lo`` (-30), ``spare_44_lo`` (-11)
========================================  =====  ==========================================================

A scan input net now ends at the new register's SI instead of the SI of the
flop that follows it, and an old data net of ``rdata_q`` ends at its
``rdata`` cell instead of the register's D. The 16 nets that only gained
logic, clock or scan enable pins kept their wire, and the router added a
branch to each new pin. Both clock leaves kept all 243 and 159 of their wires
and vias. The other 24 nets were routed afresh.

Layers
------

Only metal and via layers from M1 to M7 changed. From ``rev2_compare.rpt``::

    layers whose wires changed (nets): M1 (35) M2 (40) M3 (39) M4 (39) M5 (31) M6 (28) M7 (12) V1 (35) V2 (39) V3 (39) V4 (31) V5 (28) V6 (12)
    layers with no change: M8 M9 Pad V7 V8
    layers of the rerouted nets outside M1 to M7: none
    result: PASS, metal and via layers only

The M8 and M9 power straps and the vias V7 and V8 are untouched. Sign-off
measured 692,544 um of signal wire and 987,906 vias, against 691,995 um and
987,556 vias in 1.1.

Unchanged
---------

From ``rev2_compare.rpt``::

    instances: 304424 in the frozen layout (1160 spares, fill included), 304424 in the ECO
      added 0, removed 0, changed in master, status, place or orientation 0
    outline, rows, tracks same
    pins             same
    specialnets      same
    blockages        same

Every instance, the fill and decap, the pins, the power nets and the
outline are those of release 1.1. ``make handoff-eco`` compares the LEF
abstract of the ECO with that of 1.1 line by line, apart from the header
that names its source. On the layout of this report it found them equal
(``build/eco/handoff/checks/lef_base.txt``), and the release run of 1.2
repeats the comparison::

    lef check: outline 310.500 x 157.410 um, 280 pins, 420 pin shapes
    ECO LEF: equal to the base's build/handoff/tni.lef  PASS

Sign-off's ``frozen`` check on the ECO's configuration found the same, with
the rebuilt 1.1 DEF as its start (``base_layers``, ``pins``, ``outline`` and
the layers V7, M8, V8 and M9 each with 0 changes, and ``nets_rerouted``
40).

Scan
----

Each new register went into a chain of its own clock, in front of an
existing flop, so the chains of a clock still differ by at most one flop and
a load still takes 1,132 shifts. No flop changed chain.

=====  ===========  ===========  ===========  ================================  =====  ============================
chain  clock        length, 1.1  length, 1.2  new flop (instance), index        later  ``scan_out``, 1.1 to 1.2
                                                                                flops
=====  ===========  ===========  ===========  ================================  =====  ============================
3      ``clk``      1,131        1,132        ``dropped_hold_q``                433    complement to true
                                              (``spare_43_4``), 698
4      ``ctl_clk``  474          475          ``dropped_q``                     372    true to complement
                                              (``spare_43_2``), 102
5      ``clk``      1,131        1,132        ``dropped_event_q``               625    complement to true
                                              (``spare_43_3``), 506
=====  ===========  ===========  ===========  ================================  =====  ============================

The 1,430 later flops of these chains moved one place towards
``scan_out``, and each of them now holds the other polarity, because one
more inverting flop stands in front of it. A chain's ``scan_out`` gives the
complement of the bit shifted in when its length is odd, so chains 3 and 5
now return the bit itself and chain 4 its complement. The other 13 chains
are as in 1.1. The chains hold 17,447 functional flops (17,444 in 1.1), and
the 171 unused spare registers are on none.

The counts of later flops and polarity changes come from comparing the two
order files, ``build/pnr/6_final_scan_chains.txt`` and
``build/eco/pnr/rev2_final_scan_chains.txt``. Test patterns must be made
from the order of release 1.2, which ``make handoff-eco`` writes as
``build/eco/handoff/tni_scan_chains.txt``. The scan shift check of ``make
eco`` passed through all 16 chains with that order::

    scan shift: chain  3     clk arrived after 1132 shifts (order file 1132), 0 known early, 0 of 257 bits wrong  PASS
    scan shift: chain  4 ctl_clk arrived after  475 shifts (order file  475), 0 known early, 0 of 914 bits wrong  PASS
    scan shift: chain  5     clk arrived after 1132 shifts (order file 1132), 0 known early, 0 of 257 bits wrong  PASS
    SCAN PASS

Clock
-----

The clock reports of the release run of 1.1 and of ``rev2_final``, in ps:

=================================  =======  =======  =======  =======  =====
figure                             1.1 SS   1.2 SS   1.1 FF   1.2 FF   limit
=================================  =======  =======  =======  =======  =====
``clk`` registers, mean arrival    342.6    342.6    247.0    247.0
``clk`` insertion                  363.9    363.9    274.7    274.7    380
``clk`` skew, SRAMs included       42.8     42.8     53.4     53.4     60
``ctl_clk`` registers, mean        356.7    357.0    230.4    230.5
``ctl_clk`` insertion              358.2    359.9    231.7    232.9    450
``ctl_clk`` skew                   2.8      4.3      2.6      3.7      60
engine buffers' offset             -12.9    -12.9    +22.4    +22.4
=================================  =======  =======  =======  =======  =====

The ``clk`` figures did not move, because its latest and earliest sinks are
elsewhere. The ``ctl_clk`` leaf that took ``dropped_q`` now has 25 sinks and
holds the latest ``ctl_clk`` register, so the ``ctl_clk`` insertion rose by
1.7 ps at SS and 1.2 ps at FF. At SS the skew of each SRAM group rose by 1.7
to 1.8 ps (input buffer 32.3 to 34.0 ps, engine buffers 33.1 to 34.9 ps,
accumulators 37.1 to 38.9 ps, C/I buffers 33.5 to 35.3 ps). A group's skew
counts its SRAMs against every register of their clock, so this fits the
later arrival of the shared ``clk`` leaf, which ``rev2_timing.rpt`` gives as
336.8 to 339.6 ps against 333.4 to 334.1 ps. At FF the groups did not
change. From
``rev2_timing.rpt``, ``func`` mode::

    leaf   base   func  ff  clknet_leaf_3_clk_engines_north_free  27 sinks  latency  245.9 to  246.6  setup   564.8  hold   14.4
    leaf   eco    func  ff  clknet_leaf_3_clk_engines_north_free  29 sinks  latency  247.6 to  250.4  setup   559.4  hold    8.5
    leaf   base   func  ff  clknet_leaf_4__0002_                  24 sinks  latency  230.3 to  231.3  setup   594.3  hold   15.7
    leaf   eco    func  ff  clknet_leaf_4__0002_                  25 sinks  latency  231.1 to  232.9  setup   594.2  hold   13.7

Timing
------

``eco/timing.tcl`` timed both layouts in each mode and corner, with
extracted parasitics, OCV and uncertainty (slack in ps):

==============  ==========  ==========  ==========  ==========
mode, corner    setup, 1.1  setup, 1.2  hold, 1.1   hold, 1.2
==============  ==========  ==========  ==========  ==========
func, SS        39.2        39.2        16.3        16.3
func, TT        171.0       171.0       10.1        10.1
func, FF        230.3       230.3       6.1         6.1
shift, SS       5,096.2     5,014.8     19.5        19.5
shift, TT       5,268.7     5,215.3     12.1        12.1
shift, FF       5,358.8     5,322.7     6.4         6.5
==============  ==========  ==========  ==========  ==========

No endpoint fails, and no slew, capacitance or fanout limit is broken. Through
the patch's own nets the worst setup slack is 549.6 ps at SS and the worst
hold slack 8.5 ps at FF, on the new path from ``active_q`` through
``drop_n`` and ``event_d`` into ``dropped_event_q``. In ``shift`` the worst
setup path of the ECO now runs through the patch's nets (5,014.8 ps at SS),
about half of the 10 ns period. No port's constraints changed, and no net
that reaches a pin changed. The change nearest to a pin is one load added
to ``net10381``, the output of the input buffer of ``s_axil_wdata[2]``.

Sign-off
--------

The recording run of sign-off on the ECO's configuration,
``signoff/tni_rev2.toml`` at commit 2014aa7, took 40 min 11 s on four jobs
(``build/signoff/tni_rev2/report.json``)::

    PASS  frozen       7 of 7 items passed, 240 s
    PASS  slack        42 of 42 items passed, 738 s
    PASS  clocks       13 of 13 items passed, 1379 s
    PASS  gatesim      24 of 24 items passed, 1736 s
    PASS  equiv        6 of 6 items passed, 1820 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tni_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the release run of 1.1:

================================  ===============  ===============
figure                            1.1              1.2
================================  ===============  ===============
worst setup slack                 +46.9 ps         +46.9 ps
worst hold slack                  +6.5 ps          +4.5 ps
worst clock slew, TT              27.9 ps          29.4 ps
timed endpoints                   74,254           74,266
power, workload at 1.05 GHz       181.26 mW        181.26 mW
static IR drop, VDD and VSS       1.33%, 1.25%     1.33%, 1.25%
cells added, moved, resized,      (none)           0, 0, 0, 0
removed
================================  ===============  ===============

The worst hold path of the block is now the new one into
``dropped_event_q``, at FF in both modes::

    Startpoint: u_re_in.active_q$_SDFF_PP0_
    Endpoint: spare_43_3 (rising edge-triggered flip-flop clocked by clk)
       0.2108 ^ u_re_in.active_q$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
       0.2763 ^ spare_43_11/Y (NAND2x1_ASAP7_75t_R)
       0.2842 v spare_43_15/Y (AOI22x1_ASAP7_75t_R)
       0.2843   data arrival time
       0.2724 ^ spare_43_3/CLK (SDFHx1_ASAP7_75t_R)
       0.2797   data required time
       0.0045   slack (MET)

Sign-off gives this path +4.5 ps where ``eco/timing.tcl`` gave +8.5 ps.
The two read different parasitics, since sign-off extracts its own for
each corner, and we have not traced the 4 ps between them. The path meets hold in both, and the
worst clock slew is now at ``spare_43_3``, well inside the 60 ps limit.

Not checked here
----------------

* The release run of 1.2 on a clean checkout, with the own checks on the
  ECO (scan shift, control outputs after reset on the patched RTL and its
  netlist, layout ratios). Its figures replace those of the recording run.
* The 4 ps between the two analyses of the new hold path.
* Test patterns. As in 1.1, none exist for the block, so the new order has
  been checked by the scan shift simulation only.
* Timing of a top level that holds the block. The port budgets are those of
  1.1.
