Register revision 2 as a metal-only ECO
=======================================

``make eco`` built register revision 2 from 14 spare cells on the release
1.1 layout, changed 40 nets and held the wiring of the other 105,605. No
instance moved, changed master or went away, fill included, and every mode
and corner still meets timing. The base was the layout of commit fdf37ca,
which sign-off recorded for release 1.1 (run record "Spare cells"), rebuilt
by make, and ``eco/base.sha256`` holds its DEF's checksum. The document
"Poggibonsix-TNI physical implementation", section "Metal-only ECO",
describes the stage, and the design review's section "Patch plan review"
lists what the review of its plan found.

The figures below are from the last run, after the review. That run kept
the wire of every net that only gained pins, where the first runs had
routed all 40 changed nets afresh. It took 5 min 32 s from the patch to the
scan check, with the synthesized patched netlist already built.

The difference
--------------

The patched RTL was synthesized as the base is, in 18 s. It came out with
88,797 cells against 89,358 for revision 1, since synthesis maps the whole
design afresh, which is why the patch copies none of its logic.
``eco/rev2_nets.py`` then compared it with the frozen netlist on 4,096
random states and inputs, in about 10 s::

    registers added:   u_re_in.dropped_event_q$_SDFF_PP0_ u_re_in.dropped_hold_q$_SDFF_PP0_ u_regs.dropped_q$_SDFF_PP0_
    registers removed: none
    next state changed: u_regs.rdata_q[0]$_DFFE_PP_ u_regs.rdata_q[1]$_DFFE_PP_ u_regs.rdata_q[2]$_DFFE_PP_
    outputs changed:   none
    SRAM inputs changed: none

Every register that the patch reads has QN inverted, by its data input in
reset and by the register record alike, and no register changes polarity
between the two records. ``drop`` itself is in no net of the frozen
netlist, but ``!active_q & !in_user_q`` is (``u_re_in._1589_``), and so are
the read selects of ``ID`` and ``STATUS``, ``read_take`` and the ``STATUS``
write strobe with ``wstrb[0]``. The patch's table, evaluated on the frozen
netlist's nets, gave the patched netlist's next state on every pattern::

    u_regs/rdata_q[1]            random               0 of 4096 patterns differ
    u_regs/rdata_q[1]            both resets held     0 of 4096 patterns differ

The same held for the other five registers. ``rdata_q`` has no reset, so
its added terms need none.

The patch
---------

From ``build/eco/pnr/reports/rev2.rpt``::

    group middles (um): the registers that each group reads or feeds
      clk  (157.7, 112.6)  in_valid_q active_q in_user_q
      ctl  (165.3, 126.2)  rdata_q[2:0]

    spares used: instance, master, island, distance to its group's middle and to the cells it connects (um), role
      spare_43_11    NAND2x1_ASAP7_75t_R    43   11.1   10.1   drop_n
      spare_43_4     SDFHx1_ASAP7_75t_R     43    9.9    2.1   hold
      spare_43_3     SDFHx1_ASAP7_75t_R     43   10.2    0.3   event
      spare_44_10    NAND2x1_ASAP7_75t_R    44   11.6   18.7   clear_n
      spare_43_2     SDFHx1_ASAP7_75t_R     43   12.3    8.3   dropped
      spare_44_16    OA22x2_ASAP7_75t_R     44   13.9   14.2   rdata0

    inputs: cell, pin, net, source
      rdata0      B1  u_regs._0741_                        role read_take complement
      rdata0      B2  u_regs._0858_                        role read_id complement

    clock leaves: register, leaf net, clock port, clock gates above it
      spare_43_4     clknet_leaf_3_clk_engines_north_free clk  none
      spare_43_3     clknet_leaf_3_clk_engines_north_free clk  none
      spare_43_2     clknet_leaf_4__0002_                 clk  u_clk_rst.u_divider.u_icg

    scan: register, chain, index, in front of, wire added (um)
      spare_43_4       3   698  u_pilot.stage2_cell_q[1]$_DFF_P_         29.4
      spare_43_3       5   506  u_re_in.queue_q[0][12]$_DFFE_PP_         43.5
      spare_43_2       4   102  u_regs.soft_reset_req_q$_SDFF_PP0_       19.9

    held nets: 105605, changed nets: 40, 16 of them with their wire kept; routing 5 s on 8 threads
    router violations after the route, every wire checked: 0

The 14 cells sit 8.8 to 13.9 um from their group's middle. The 40 changed
nets are the 14 new ones, 11 existing nets that the patch reads (its nine
roles, with ``read_take`` and ``read_id`` in both polarities), the data nets
of ``rdata_q[2:0]``, two clock leaves, three scan enable nets, three scan
input nets and the four tie nets of islands 43 and 44. No net was left
without loads. The clock trace found ``clk`` at the end of each new
register's clock path, through the gates of its revision 1 neighbour.

The first two placements of the scan registers decided the rule for their
clock leaf. With each register on the leaf of its nearest register and in
front of the cheapest chain flop, the event register sat on
``clknet_leaf_9_clk_west_free`` and its chain neighbour on
``clknet_leaf_39_clk_engines_north_free``, and that shift path met hold at
FF with 0.9 ps to spare. Measured again on the release 1.1 base at FF, the
neighbour's late clock arrival is 264.1 ps and the first leaf's early
arrivals lie between 209.3 and 210.3 ps, which is the 54 ps of that hold
check. Midway between early and late the two leaves are about 20 ps apart.
Taking the neighbour's leaf for each register then put the hold and event
registers on leaves 56 ps apart::

    eco    func  ff  setup   225.5       0.0     0  hold   -11.5     -11.5     1  patch   683.7   -11.5  limits 0 0 0
    eco timing: a miss after the ECO  FAIL

Both ``clk`` registers now share one leaf that reaches both of their
chains, and both shift paths stay on one leaf.

A short simulation of the patched RE input alone, outside the project's
tests, confirmed the soft reset case of the review. With the reset rising
on the edge that takes a seeking beat, ``dropped_event`` never rose. With it
rising one edge later, the event was high for one ``clk`` cycle, and with it
two or more edges later, for two. The interface now states this.

Routing
-------

The global router took the 24 nets without a wire (the 14 new nets, and the
10 that lost a pin and so lost their wire). The detailed router started
with 7 violations and had none from its fifth pass on. The total wire grew
from 691,995 to 692,543 um. The 16 nets that only gained pins kept their
wire, and the router added the branches::

    nets with other connections or wires, and how much of each old wire is still there:
      clknet_leaf_3_clk_engines_north_free      243 of  243 old wires and vias kept
      clknet_leaf_4__0002_                      159 of  159 old wires and vias kept
      net7483                                   223 of  224 old wires and vias kept
      u_regs._1005_                             140 of  142 old wires and vias kept

A net that only gained pins lost at most two segments, where a branch
splits one. In the first runs, which routed all 40 nets afresh, the shared
``clk`` leaf's sinks came out at 248.1 to 251.0 ps at FF, against 247.6 to
250.4 ps now and 245.9 to 246.6 ps in the base.

The held nets are special during the route. We showed once, on a copy of
``rev2_final.def``, that our router takes their wires as fixed. An M2 wire
added to the held net ``net5088`` across the access of ``spare_43_16`` pin
B2 gave 2 violations in the router's first pass, and the router moved that
access from y 122.499 to 122.535 um and left the held wire as it was. An M2
wire added to the new net ``rev2_clear_dropped`` over ``net5088`` gave one
short in the router's check, both with the held nets special and with every
net plain::

    violation type: Short
            srcs: net:net5088 net:rev2_clear_dropped
            bbox = (155.6910, 122.1120) - (156.5090, 122.1300) on Layer M2

The short on M2 of the first runs' failing cases (5 violations) lay between
two new nets, ``rev2_clear_dropped`` and ``rev2_status_dropped``, and so
did not test the held wires.

Layout
------

``eco/compare_layout.py`` on the two final DEFs::

    instances: 304424 in the frozen layout (1160 spares, fill included), 304424 in the ECO
      added 0, removed 0, changed in master, status, place or orientation 0
    nets: 105631 in the frozen layout, 105645 in the ECO, 40 with other connections or wires, 105605 held
    layers whose wires changed (nets): M1 (35) M2 (40) M3 (39) M4 (39) M5 (31) M6 (28) M7 (12) V1 (35) V2 (39) V3 (39) V4 (31) V5 (28) V6 (12)
    layers with no change: M8 M9 Pad V7 V8
    layers of the rerouted nets outside M1 to M7: none
    result: PASS, metal and via layers only

The outline, rows, tracks, pins, power nets, blockages and rules are the
same. The floorplan check's scan rules passed on the ECO's connections::

    PASS 16 chains from scan_in to scan_out
    PASS every functional scan flop on a chain (17447 of 17447)
    PASS unused spare registers off the chains: 171 found in 57 islands
    PASS clk chains balanced: 15 chains of 1131 to 1132 flops
    PASS ctl_clk chains balanced: 1 chains of 475 to 475 flops
    PASS ctl_clk flops (475) on chains of their own

Timing
------

One session for each mode and corner, with extracted parasitics, OCV and
uncertainty (``build/eco/pnr/reports/rev2_timing.rpt``). Slack in ps:

==================  ==========  ==========  ==========  ==========
mode, corner        setup base  setup ECO   hold base   hold ECO
==================  ==========  ==========  ==========  ==========
func, SS            39.2        39.2        16.3        16.3
func, TT            171.0       171.0       10.1        10.1
func, FF            230.3       230.3       6.1         6.1
shift, SS           5,096.2     5,014.8     19.5        19.5
shift, TT           5,268.7     5,215.3     12.1        12.1
shift, FF           5,358.8     5,322.7     6.4         6.5
==================  ==========  ==========  ==========  ==========

No endpoint fails, and there are no slew, capacitance or fanout
violations, counted with ``scan_en`` free. Through the patch's own nets the
worst setup slack is 549.6 ps at SS and the worst hold slack 8.5 ps at FF.
The ECO round's repair was not run, so no cell was added or resized. The
two clock leaves that took the new registers, in ``func`` mode::

    leaf   base   func  ff  clknet_leaf_3_clk_engines_north_free  27 sinks  latency  245.9 to  246.6  setup   564.8  hold   14.4
    leaf   eco    func  ff  clknet_leaf_3_clk_engines_north_free  29 sinks  latency  247.6 to  250.4  setup   559.4  hold    8.5
    leaf   base   func  ff  clknet_leaf_4__0002_                  24 sinks  latency  230.3 to  231.3  setup   594.3  hold   15.7
    leaf   eco    func  ff  clknet_leaf_4__0002_                  25 sinks  latency  231.1 to  232.9  setup   594.2  hold   13.7

The clock report with the three new sinks:

===================================  ==========  ==========  ======
figure, ps                           base        ECO         limit
===================================  ==========  ==========  ======
``clk`` insertion at SS              363.9       363.9       380
``clk`` skew at SS                   42.8        42.8        60
``clk`` skew at FF                   53.4        53.4        60
``ctl_clk`` insertion at SS          358.2       359.9       450
``ctl_clk`` skew at SS               2.8         4.3         60
``ctl_clk`` skew at FF               2.6         3.7         60
===================================  ==========  ==========  ======

The SRAM groups' skew rose by 1.7 to 1.8 ps at SS against the release run
of 1.1 (the input buffer's from 32.3 to 34.0 ps, for example) and did not
change at FF.

Proofs and scan
---------------

=================================================  ===================  =========
run                                                result               wall
=================================================  ===================  =========
renamed copy against ``rev2_final.v``              3 names, 0 other     under 1 s
final netlist against synthesized patched netlist  equivalent           143 s
synthesized patched netlist against patched RTL    equivalent           38 s
final netlist against patched RTL, in one proof    no answer            25 min
scan shift, 16 chains                              pass                 2 s
=================================================  ===================  =========

The copy that the first proof reads, renamed back, equalled
``rev2_final.v`` line for line::

    eco: renamed copy, 518369 lines, 3 of 3 names renamed back, 0 lines differ from the netlist  PASS

The first proof paired 17,457 registers by name, took the clock tree's 17
gate copies, and compared 22 SRAMs at their pins. The 171 unused spare
registers stay unpaired, and since they feed nothing they have no compare
point. The proof itself took 4 s, and the rest of the wall time went to
taking the scan outputs off the two netlists. The one-step proof against
the RTL, from the first runs, exhausted its search at 1,351 s, as the base's
routed netlist did, because of the clock tree's copies of clock gates. The
two steps therefore carry the RTL to the final netlist, as for the base.
The scan check found chains 3 and 5 at 1,132 flops and chain 4 at 475, and
every bit arrived as the new order file says::

    scan shift: chain  3     clk arrived after 1132 shifts (order file 1132), 0 known early, 0 of 257 bits wrong  PASS
    scan shift: chain  4 ctl_clk arrived after  475 shifts (order file  475), 0 known early, 0 of 914 bits wrong  PASS
    SCAN PASS

Sign-off groups
---------------

On the first layout, which routed all 40 nets afresh, a scratch
configuration that includes ``signoff/tni_rev2.toml`` and adds the ECO's
files, its ``[frozen]`` table and the four goals ran these groups::

    PASS  structure    7 of 7 items passed, 63 s
    PASS  frozen       3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  rtl          7 of 7 items passed, 578 s
            note: not a full proof: 1427 of 54834 compare points rest on 20000 random cycles

``frozen`` found no change in the base layers, pins or outline, and gave
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` of
0, with ``nets_rerouted`` 40. ``equiv`` proved the next state of all 17,483
registers against the synthesized netlist, with the used spares under their
layout names. On the last layout ``signoff/tni_rev2.toml`` ran ``frozen``,
``routing`` and ``equiv``::

    PASS  frozen       7 of 7 items passed, 158 s
    PASS  routing      6 of 6 items passed, 608 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  equiv        6 of 6 items passed, 69 s

``frozen`` again gave 0 for the four cell figures and 40 for
``nets_rerouted``. ``routing`` ran the router's check afresh and traced
every wire for opens and shorts, with 0 router violations and 692,544 um of
signal wire. ``equiv`` compared the registers' clocks as well as their next
state.

Checks shown failing
--------------------

=======================================================  ==============================================
wrong input                                              result
=======================================================  ==============================================
base DEF with ``u_re_in.active_q`` one site east         ECO stopped at the checksum
``make eco-base-checksum`` with the checksum recorded    refused, exit 2
that cell moved in the ECO's DEF                         comparison failed, naming the cell
``hold12805`` turned into BUFx3 in the ECO's DEF         comparison failed, naming the cell
``rdata1``'s term gated with ``reset_ctl`` in the table  difference check failed, 13 and 23 patterns
a held M2 wire across ``spare_43_16`` pin B2             router moved the access (2 violations, then 0)
an M2 wire of a new net over a held net                  router check counted 1 short
a short on M2 between two new nets                       router check counted 5 violations
``dropped_hold_q``'s clock on the ``ctl_clk`` leaf       ECO stopped at the clock trace
the same in the ECO's connections                        chain check failed, chain 3 mixes both clocks
the base's scan order on the ECO netlist                 scan order failed at ``spare_43_2``
renamed copy with one more net renamed                   copy check failed, 1 line differs
renamed copy with a fourth register under a used name    copy check failed, 4 of 3 names
``rdata1`` B2 on ``read_status``, final netlist          first proof failed (exit 2), ``rdata_q[1]``
``wdata[1]`` for ``wdata[2]``, synthesized netlist       RTL proof failed (exit 2), ``u_regs._2543_``
=======================================================  ==============================================

The base also changed under the ECO once, when the router's scan enable
repair of fdf37ca came in, and ``make eco`` stopped at the checksum until
it was recorded again. The two placement misses above, and the checksum,
comparison and scan order cases, ran on the layout before that change.
Neither wrong netlist ended as a plain difference. The first proof gave no
answer in 157 s, because the unused spares are registers that no name
pairs, and named the changed register. The RTL proof used up its budget in
24 minutes, and named the changed gate as the one change that mends all.
Any exit but 0 fails the recipe.

Not checked
-----------

* The gate-level simulation and the bench on the patched copy, and the
  crossings check. They are sign-off's ``gatesim``, ``bench`` and
  ``crossings`` groups on ``signoff/tni_rev2.toml``, which were not run here.
* DRC and LVS of ``rev2_final.gds``, and sign-off's other groups on the last
  layout (``slack``, ``rtl``, ``clocks`` and the rest). Our own timing and
  proofs and the flow's clock report stand in until the ECO's configuration
  runs whole.
* Antennas. The kit has no antenna rules, so there is nothing to check.
* The one-step proof and the RTL proof on the wrong final netlist.
