ECO round and decap
===================

Two additions to the routing stages. Decap is now placed just before the
detailed route, and an ECO round (``flow/eco.tcl``) runs between the
detailed route and the final views. Every run below starts from the clock
tree database of the three-engine netlist at f1442e6, with the scripts of
this change. The stages ran on eight threads, and from the clock tree to
the GDS they took about three minutes.

Decap
-----

``insert_decap`` placed 60 pF by the router's drop map of VDD, and the
router then came out exactly as without it: the same count of violations at
every iteration (9,019 at the first, none from the sixth on) and the same
wire length, since the decap's M1 lies inside the cells, where no signal
wire was going. Timing did not move either::

    decap: 24959 cells, 3550 um2, 60.0 pF
    [INFO DRT-0199]   Number of violations = 0.
    detailed route             ss  WNS      7.2 ps  TNS         0.0 ps  hold WNS    28.5 ps
    detailed route             ff  WNS    234.4 ps  TNS         0.0 ps  hold WNS    10.0 ps
    [INFO DPL-0001] Placed 170024 filler instances.

Sign-off's ``grid``, ``power`` and ``ir`` groups ran on the final views
with and without decap. The static drop is the same, because decap draws no
current in that analysis::

    PASS  ir           2 of 2 items passed, 886 s
    drop/VDD  1.3336 % (at most 3), 9.33 mV at g_engine[1].u_engine.u_factor_rf.u_macro (260.356, 137.904)
    drop/VSS  1.2477 % (at most 3), 8.73 mV at g_engine[0].u_engine.u_factor_rf.u_macro (212.836, 137.52)

==============================  ===============  ===============
figure                          without decap    with decap
==============================  ===============  ===============
decap cells                     0                24,959
decap area, um2                 0                3,550
decap capacitance, pF           0                60.0 (estimate)
fill cells                      291,757          170,024
router violations               0                0
wire length, um                 709,514          709,514
setup WNS at SS, ps             7.2              7.2
hold WNS at FF, ps              10.0             10.0
power (sign-off), mW            181.16           181.16
drop on VDD / VSS               1.33% / 1.25%    1.33% / 1.25%
==============================  ===============  ===============

Sign-off's ``placement`` and ``routing`` groups pass on the final views with
decap (4 of 4 and 6 of 6 items, 975 s for the routing check)::

    PASS  routing      6 of 6 items passed, 975 s
    figures: die_area_um2=48876 core_area_um2=46873 cell_area_um2=15066 wire_length_um=7.0951e+05

The document "Poggibonsix-TNI physical implementation", section "Decap",
says where the cells went and how the amount was chosen.

ECO round
---------

On the normal database nothing fails, and the round passes the database on
unchanged in 15 seconds (three sessions, the two at FF alone included).

At f1442e6 the global route repairs hold on its own estimates, with 10 ps
in hand. To show a repair, databases were routed with that margin changed
through ``ROUTE_HOLD_MARGIN``. Cutting it did not give a hold miss. With the margin at -100 ps no hold repair ran at all, and
the global route read hold at FF 53.3 ps short. Yet after the detailed
route, on extracted wires, hold at FF was +5.5 ps (FF alone as well), so the
round found nothing to mend. That layout also had 4,522 fewer cells than the
normal one and 43.8 ps of setup at SS, against 7.2. Sign-off's timing was
not run on it.

Raising the margin to 40 ps gave a real miss instead. The repair at the
global route padded the path from ``u_regs.committed_q[145]`` (on
``ctl_clk``) to ``scan_out[4]`` with eight hold buffers, and after the
detailed route that path missed setup at SS::

    detailed route             ss  WNS    -23.8 ps  TNS       -23.8 ps  hold WNS    32.4 ps
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 1 down, 1 VT
    ECO: 0 cells added, 2 resized, 4 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The round took 31 to 46 seconds in two runs, of which about nine went to
the repair and the route. From its report (``5_eco.rpt``):

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup WNS at SS, ps                 -23.8       +4.6
setup TNS at SS, ps                 -23.8       0
setup failing endpoints             1           0
hold WNS at SS, ps                  +32.4       +32.4
hold WNS at FF alone, ps            +14.2       +14.2
slew, capacitance, fanout misses    0           0
router violations                   0           0
standard cells                      118,826     118,826
==================================  ==========  ==========

The hold repair of the round could not be shown on a real miss this way (see
"A real hold miss" below for one). It ran once on the normal database from a copy of the
script that took hold under 12 ps at FF as failing and aimed at 15 ps. It
added 2,252 hold buffers and resized 331 cells, routed 4,989 nets again
with no violation in 0.2 minutes, and took hold at FF alone from 10.0 to
14.9 ps, with setup at SS from 7.2 to 7.1 ps. The placer counts the decap
as fill (DPL-0037) and kept it locked, and every new cell found a free site.

On the later flow
-----------------

The same scripts also ran on fe29f63, which repairs hold at the global route
on placement estimates with 15 ps in hand (run record "Hold buffers by
class"), and on d5fb204, each from its own clock tree. The router stayed
clean with 60 pF of decap, and the round found nothing to mend:

=================================  ==========  ==========
figure                             fe29f63     d5fb204
=================================  ==========  ==========
decap cells                        24,695      23,656
router violations                  0           0
setup WNS at SS, ps                +18.5       +22.5
hold WNS at FF alone, ps           +8.5        +10.2
hold WNS at FF, both loaded, ps    +8.5        +8.9
standard cells                     99,044      99,358
=================================  ==========  ==========

At d5fb204 the two hold figures at FF differ. With both corners loaded the
worst is the scan input of ``g_engine[2].u_engine.u_mac.mult_b_q[2][10]``
(8.95 ps), which with FF alone is not among the three worst (10.21 ps and
up). The round judges hold at FF from the session with FF alone, and
nothing fails either way. At fe29f63 the clock tree stage's own repair already leaves hold met, so a cut
margin gave no miss either (-20 ps: hold at FF +3.5 ps after the detailed
route), and a margin of 40 ps left setup at +4.3 ps. The setup miss above is
was the first real violation the round mended; a real hold miss follows.

A real hold miss
----------------

With both hold repairs cut (``CTS_HOLD_MARGIN=-20`` and
``ROUTE_HOLD_MARGIN=-20``, so that only paths worse than -20 ps were
mended), the layout of commit 48404e4 came out of the detailed route with
535 endpoints failing hold at FF. The round mended all of them
(``build/pnr/reports/5_eco.rpt``)::

    check                                        before        after
    hold WNS, ps                                   -8.9         13.3
    hold failing endpoints                            5            0
    FF setup WNS, ps                              230.9        226.7
    FF hold WNS, ps (FF alone)                    -16.3          5.0
    FF hold TNS, ps (FF alone)                  -2473.2          0.0
    FF hold failing endpoints (FF alone)            535            0
    standard cells                                96223       100049

    Repaired: hold
    3826 cells added, 8 resized, 6316 nets routed again
    router violations after the round: 0

Setup at SS stayed at +47.6 ps. The round aims at 5 ps, so the closing flow
keeps its own margins of 10 and 15 ps ahead of it.

Not checked
-----------

* Sign-off's ``slack``, ``clocks``, ``electrical``, ``drc`` and ``lvs`` did
  not run on the layout with decap. The route is the same as without it,
  and our own timing equals the run before. Neither did any sign-off group
  run on the layouts of the later flow.
* The retry after DRT-1231. The router finds pin access as it routes,
  DRT-1231 did not occur, and a detailed route that fails stops the stage.
* The equivalence proof of the netlist after the round, which the pending
  list already gives for the routed netlist.
