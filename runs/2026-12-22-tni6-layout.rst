First pass of the six-engine top
================================

The first layout of ``tni6``, the top of the six-engine derivative over six
copies of the hardened engine, from the frozen netlist (50,441 cells, six of
them the engine boxes) to a routed DEF and a GDS with the engines merged. The
engine's views were those of its sign-off run (run record "Sign-off of the
hardened engine"). ``make tni6-final`` takes 8 min 51 s on six threads (eight
for the detailed route), and a second build gave the same final DEF
(sha256 1612b4d6...).

Floorplan and the layer split
-----------------------------

The outline comes from the frozen netlists by the 63% rule (the physical
document, "Six-engine derivative"), and the floorplan report of the build
reads it back::

   standard cells          7306.6 um2 (11124 flops)
   scan allowance           810.9 um2
   SRAMs                  14044.8 um2
   engine outlines        23346.7 um2 (6 of 51.84 x 75.06 um)
   core                   58605.2 um2, 342.36 x 171.18 um
   die                    60842.3 um2, 346.68 x 175.50 um
   utilization               62.9 % overall

The engines stand in two rows of three in the east (x 153.79 to 317.95 um),
the north row mirrored so that every pin edge faces the 21.06 um channel
between the rows. Two changes from the plan's arrangement were forced by
room: the input buffer stands in a row on the north edge from the north-west
corner, because a 2 x 2 block up the west edge needs 88 um of height and
83 um remain above the accumulators, and the accumulator row stands 4.32 um
above the south edge to leave rows for the clock root and the south pins'
buffers.

The layer split was proven on both sides before the top was routed. The
engine routes on M2 to M5 with no violation (run record "Sign-off of the
hardened engine"). The trial global route of the placed top over the engine's
abstract (``make tni6-trial-route``) puts the buses that cross the engines on
M6 and M7 only::

   bus      nets  over an engine  guide area over the engines by layer (um2)
   result   1776             692  M1 0, M2 0, M3 0, M4 0, M5 0, M6 20767, M7 22239
   record    180              94  M1 0, M2 0, M3 0, M4 0, M5 0, M6 2698, M7 2405

Its overflow was 1,149 tracks over the capacity that the router derates by a
quarter, with no gcell edge short of real tracks. The split therefore stands
and the top has no channels between the engine columns.

``make tni6-check-floorplan`` on the placed layout passed every item (0
failed), among them::

   PASS floorplan utilization outside the engines 62.9% (cells 8118 um2, SRAMs 14045 um2, 35259 um2 of core), target 63% +- 2
   PASS engine g_engine[0].u_engine FS at (153.792, 98.280): inside the core, flush with the north edge, pins toward the channel
   PASS engine pins face a channel of 21.26 um between the rows
   PASS macro spacing checked (narrowest side-by-side gap 4.02 um)
   PASS chain lengths 1487 to 1488 places, a segment counted as 1056 (spread 0.1%, at most 3%)
   PASS the engines are crossed on M6 M7

The check was seen to fail on an engine turned to FN and on one engine's
``scan_en`` moved to another net.

Stages
------

======================  ====================  =========  ===============================
stage                   SS setup WNS / TNS    hold WNS   notes
======================  ====================  =========  ===============================
placement, ideal clock  -77.7 / -489 ps       -          19 endpoints, all in ``u_pilot``
clock tree, repaired    +7.9 / 0 ps           +9.9 ps    hold buffers 1.23% of area
global route, repaired  -99.1 ps (estimate)   FF +1.7    overflow 2,728 tracks (derated)
detailed route          -10.5 / -18.7 ps      FF +5.2    0 violations, 2.1 min
ECO round               +1.5 / 0 ps           FF +5.7    10 slew misses repaired, 0 violations
======================  ====================  =========  ===============================

Placed timing before the tree missed by 8% of the period, in the pilot
regenerator's load path, which the tree's repair closed. Global route reads
the clock about 100 ps late at the far end, so its setup figure is
pessimistic.

Clock tree
----------

Three trees were built before the one kept. The first hung the engines'
pins at the trunk's end and left them at 235 to 240 ps at SS on four
engines, so their registers landed at about 398 ps (``clk`` insertion
401.7 ps, skew 94.7 ps in the clock report over both levels). The second
took the trunk's double-spacing rule off in the channel, where it had
detoured 2.5 times its length, and hung all engines on the channel's first
repeater (insertion 397.8 ps, skew 87.8 ps). The kept tree balances in two
passes: a trial balance is routed as the flow routes, and each branch's and
macro pin's routed offset from the estimate (up to +46 ps at the east end)
corrects the balance that is kept. That took the top's own skew from 220 ps
on estimates to 58.8 ps routed. A capacity cut over the channel at global
route was tried and dropped (M6 overflow 3,586, FF hold -53.2 ps).

Not done or unchecked
---------------------

* The placement density setting (0.78) lies below the feasible 0.85, so the
  placer raised its own target (GPL-0302).
* The decap target (30 pF, half the flat block's) follows the free area only.
* The top's own clock report estimates the engines' registers as pin arrival
  plus 156 ps (SS) or 103 ps (FF); the clock report over both levels measures
  them.
