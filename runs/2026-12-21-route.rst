Routing and final views of the three-engine design
==================================================

``flow/route.tcl`` routes the clock tree's database in two steps. Global
routing uses M2 to M7 for signals (M8 and M9 carry only power), with the
clock's upper levels on M6 and M7 and a layer adjustment of 0.25 as at
placement. Setup and hold are repaired on the global route's parasitics with
20 ps of setup and 10 ps of hold in hand, and the changed nets are routed
again. The detailed route runs on eight threads, and the timing report that
follows it reads the extracted parasitics at SS and FF. ``flow/finish.tcl``
then fills every row, writes the database, DEF, netlist and parasitics, and
``flow/gds.py`` merges the GDS.

Detailed route
--------------

The first detailed route ended with 1,025 violations after four rounds, and
the router gave up because the count no longer fell. All of them sat on the
pin edges of the engine buffers that face west (R0): M4 shorts and spacing
between a signal and the SRAM's own VDD and VSS rails, which start 24 nm
inside the pins. The router reached those pins by a via in the pin, and drew
its M4 patch toward +x, into the rails. The east-facing buffers were clean,
because there the same patch points into the channel.

Three tries left the count where it was. The fourth cured it:

==========================================================  ==========
run                                                         violations
==========================================================  ==========
as planned                                                  1,025
vias in pins on M1 only                                     1,025
wires allowed off the tracks                                1,012
an M4 block down the middle of each SRAM channel            997
a V4 block over the pin edge of every SRAM                  0
==========================================================  ==========

With no via allowed in the pins, the router leaves each pin on M4 first and
climbs in the halo. The blocks are in the DEF only, and the GDS merge drops
them.

Global route
------------

The global route has no overflow against the layers' tracks. The router
counts 46 gcell edges over the capacity that the 0.25 adjustment leaves, by
46 tracks in all (64 to 156 edges in earlier runs), each with free tracks
left. They lie in the 2.16 um margin below the core, under the accumulators
(tightest at x = 35 to 38 um), where the accumulators' nets run along the
die edge. Setting the adjustment to 0 in that margin alone was tried once,
and the count rose to 273 edges, so it was dropped.

Timing
------

Func mode, the final run (73b258f) on the current placement, with
``ENGINES`` at 3 (ps):

===========================  ======  ==========  =======  ==========  =======
stage                        corner  setup WNS   TNS      hold WNS    parasitics
===========================  ======  ==========  =======  ==========  =======
global route                 SS      -0.3        -0.3     +27.1       global
                             FF      +202.0      0        -53.3       global
global route, repaired       SS      +36.6       0        +33.4       global
                             FF      +222.3      0        +10.8       global
detailed route               SS      +7.2        0        +28.5       extracted
                             FF      +234.4      0        +10.0       extracted
===========================  ======  ==========  =======  ==========  =======

Setup came out 15 ps worse after the detailed route than at the global
route in one run, which ended at -11.6 ps, so the repair at the global route
now keeps 20 ps in hand. In the final run it fell by 29 ps and still met.
The detailed route took 0.3 minutes of wall time on eight threads, and
102,948 cells and 22 SRAMs were routed (30,906 um2 of cells and SRAMs, 66%
of the core). The worst path at SS is still the reset's recovery check into
the reset synchronizer.

Final views
-----------

``build/pnr/6_final`` holds the database, the DEF (written before extraction),
the netlist without taps and fill, the SPEF at SS and the scan order
(``6_final_scan_chains.txt``, the placement's chains, which routing does not
change). The fill uses the plain filler cells of each Vt, and no decap,
because decap cells placed after routing can break the spacing to wires.
The GDS takes the platform's layer map (pins on datatype 251) and the cells'
GDS of the three Vt libraries (189 cell layouts merged). The SRAMs have no
GDS, so they stay as empty black boxes.

Sign-off timing
---------------

``signoff run signoff/tni.toml --only slack,clocks,electrical`` on the
final views of 0e6d5c0 gave::

    FAIL  electrical   12 of 13 items passed, 488 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_araddr[5]
    PASS  slack        42 of 42 items passed, 490 s
    PASS  clocks       13 of 13 items passed, 1357 s
    figures: period_ns=0.952 setup_slack_ns=0.039761 hold_slack_ns=0.009676

Setup and hold therefore pass in both modes at SS and FF on sign-off's own
extraction (39.8 ps and 9.7 ps), and so do its checks of the tree, clock pin
slew and port register skew. The port buffer that placement put on ``s_axil_araddr[5]`` had
been taken out by the setup repair after the tree. The clock tree stage now
marks the placement's port buffers as not to be touched (73b258f), and on
the final run ``electrical`` passes (13 of 13 items). Its ``slack`` and
``clocks`` groups were not run again.

Not checked
-----------

No DRC or LVS deck ran on the GDS, and the router's own check is
the only DRC figure here. The layout picture in ``doc/layout.png`` is the
routed design.
