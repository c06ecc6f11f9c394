Coupling of the top's wires into the engines
============================================

The top's extraction sees each engine as its abstract, and the engine's
own extraction has no wires above its M5, so neither level's parasitics
held the coupling of the engines' wires to the top's wires over them. This
record measures it once, on the layout of commit 560d24b (top final DEF
sha256 ``512c1152...``, engine ``8eaf89ec...``), with ``make
tni6-coupling``.

Method
------

``derivative/checks/top_wires.py`` takes every routed segment and special
wire of the top's final DEF on M6 to M9, clips it to each engine's outline
and maps it into the engine's frame, undoing the instance's orientation.
Non-default-rule wires are counted at their layer's default width and vias
are left out. ``derivative/checks/coupling.tcl`` adds those shapes to a
session's copy of the engine's final database as the special wires of a
ground net of their own, and extracts the engine with the same rules as its
views, once for each instance at SS and at FF. The flat timing across both
levels (``flat_timing.tcl``) then reads each engine's own file in place of
the shared one. The top's wires are taken as grounded: their switching
(a Miller factor up to 2 on the coupling part) is not modelled, and neither
is the other side, the coupling that the top's wires would see from the
engines' M5.

The top covers each engine with wires over 20 to 27% of its area on M6 and
31 to 35% on M7 (the straps included), and M8 and M9 straps over about half.

Results
-------

==========================  ==========================================
engine                      wire capacitance under the top's wires
==========================  ==========================================
without the top's wires     10.547 pF (14,759 nets)
engine 0 / 1 / 2            +4.3% / +5.0% / +4.5%
engine 3 / 4 / 5            +4.5% / +5.1% / +4.3%
==========================  ==========================================

Flat timing in ``func`` (ps), plain against under the top's wires:

=========================  ===========  ===========  ===========  ===========
worst slack                SS plain     SS coupled   FF plain     FF coupled
=========================  ===========  ===========  ===========  ===========
setup, block               12.0         10.2         217.3        216.3
hold, block                24.5         25.8         8.8          8.7
setup, inside engines      23.0         20.8         454.5        453.4
hold, inside engines       41.8         41.2         13.9         14.0
setup, out of engines      113.2        107.6        482.1        478.9
hold, into engines         178.2        175.0        67.8         66.3
=========================  ===========  ===========  ===========  ===========

The coupling costs the block 1.8 ps of setup at SS and 0.1 ps of hold at
FF, and the paths inside the engines 2.2 ps of setup; every figure still
meets. With a Miller factor of 2 on the coupling part the cost would be
about twice that, still inside the 10.2 ps left.

The measurement fails on a missing or unreadable input: run on a report
that does not exist, on a report with its "inside engines" line removed,
and on a DEF with no engine, ``coupling.py`` and ``top_wires.py`` each
stopped with exit 1 and named the missing part.
