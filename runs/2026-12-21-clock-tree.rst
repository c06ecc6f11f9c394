Clock tree of the three-engine placement
========================================

The tree follows the plan in the specification's section "Clock tree". A
root buffer stands in the reserved site at the clock pin, with the divider's
gate beside it on the trunk. The trunk runs north and then east along the
band between the accumulators and the pilot ring to the four taps, through
two repeaters (east of the input buffer, and halfway to the engines). Each
tap drives its clock gates and one branch buffer for its free registers, and
the tree builder builds below the branch buffers and behind all eight gates.
Every sink goes to the nearest tap, and a gate whose registers reach into
other taps' regions gets a copy for each of them. ``flow/cts.tcl`` builds
the tree and ``flow/clock_balance.tcl`` balances it in a second session,
hangs the SRAMs back on and repairs setup and hold. Most of the work below
was done on an earlier placement of the three-engine netlist, and the last
run on the current one (``ENGINES`` at 3, the netlist synthesized from the
working tree at e8d7e23).

First tree
----------

With the gates hung like registers on their taps' trees, in LVT cells and
with an unbroken trunk, a gated register was a whole tap tree deeper than a
free one. The gated registers arrived up to 427 ps after the clock edge (SS,
late, estimated), and the router put the spread of the ``clk`` registers at
325 ps over both corners. The unbroken trunk alone (over 400 um) took 100 to
140 ps. The correlator's gate had been placed 80 um from the middle of its
registers.

These changes took every branch to between 289 and 335 ps late before any
delay was added:

* the gates hang on the tap nets themselves, and the free registers behind a
  branch buffer beside each tap,
* the tree uses SLVT buffers (about 600 cells, 0.6% of all cells) and the
  gates are ``ICGx4``,
* two repeaters break the trunk,
* each functional gate moves to the middle of its registers.

Balance and SRAM leads
----------------------

Each branch then gets delay cells until its mean arrival is at the target,
330 ps at SS (midway between early and late), raised to 10 ps below the
latest branch but never above 345 ps, since a gated branch cannot be made
earlier. Each SRAM hangs on its tap, or on its gate's output for the engine
buffers, behind a buffer of its own and delay cells for the lead of 52 ps
(single-port) or 90 ps (two-port). The clock report holds the result at both
corners, in one session a corner.

Six faults turned up on the way, each found in the clock report of the
routed design:

1. The session that builds the tree prices the trunk about 25 ps faster than
   any later session does, and than the routed trunk does (spine repeater at
   82.5 against 91.5 ps, engines' north tap at 162.5 against 188.8 ps). The
   balance now runs in a session of its own.
2. SRAMs hung on nets inside a register tree slowed its lower buffers by up
   to 30 ps. They now hang only on a tap or a gate, and before the branches
   are balanced, since their wires load those nets too.
3. A two-fold buffer as the first delay cell behind a branch buffer drove
   the whole branch and took 68 ps. That first cell is now ``BUFx6f``.
4. Behind the tap buffer an engine gate's output came only about 45 ps ahead
   of its registers, too late for the two-port lead. The engine gates take
   the trunk ahead of their taps.
5. Delay inserted behind an engine gate took the gate's SRAM buffers along
   with the registers. It now moves only the register loads.
6. On the current placement the accumulator's main gate
   (``u_accum.u_clock_gate``) ended 408 ps late at SS before any delay, over
   60 ps after the other branches. Four of its 378 registers (the read select
   beside the accumulator SRAMs) lay 170 um from the rest, and the tree
   builder balances a gate's registers among themselves. Each gate now gets
   a copy for every further tap region that its registers reach (11 copies).
   A first rule that copied only for regions with 32 registers or more left
   those four on the main gate, which still ended at 413 ps.

Routed figures of the design's clock (ps, SS and FF; SRAMs at pin arrival
plus 40 or 70 ps):

====================================  =========  ========  ========  ======================
run                                   insertion  skew, SS  skew, FF  engine buffers offset,
                                      SS                             SS / FF
====================================  =========  ========  ========  ======================
balanced in the building session      397.4      86.2      -         +30.5 / -
balanced in a session of its own      356.1      77.2      75.2      +23.6 / +41.5
strong first delay cell, target rule  363.0      56.9      74.2      +24.2 / +41.0
engine gates on the trunk             376.7      60.7      66.1      +28.9 / +42.0
SRAM buffers ahead of the delay       355.8      56.5      56.1      -7.2 / +23.8
same, current placement               406.9      101.2     84.7      -7.3 / +22.2
copies of gates, current placement    348.1      45.9      68.7      +5.2 / +29.7
final run, port buffers kept          349.9      48.5      68.3      +5.4 / +29.9
====================================  =========  ========  ========  ======================

The offset is the group's mean arrival less the registers' mean, and a dash
marks a corner that was not run. The plan's
split of the error between corners gives -12 and +12 ps for single-port and
-20 and +20 ps for two-port SRAMs.

Engine buffers at FF
--------------------

At SS every figure of the final run (73b258f) meets its limit. At FF the
engine buffers miss the skew limit::

    clock-ss-clk-insertion                          349.9 ps  limit  380.0  ok
    clock-ss-clk-skew                                48.5 ps  limit   60.0  ok
    clock-ff-clk-skew                                68.3 ps  limit   60.0  MISS
    clock-ff-engine_buffers-skew                     68.3 ps  limit   60.0  MISS

The engine buffers hang straight on their gate's output, and still arrive
about 25 ps after their target at SS (+5 ps against the registers where the
plan has -20 ps), so at FF they are 30 ps behind instead of 20. No earlier
point exists behind the gate. Two tries were taken back:

* Each buffer's own driver beside the gate, so that it drove the long wire
  instead of the gate, made them 40 to 55 ps later.
* The engine gates on the spine ahead of the second repeater loaded the
  spine, so every branch came later, the buffers still ended 0 to 16 ps
  late at SS, and the skew at FF rose to 78.1 ps.

What is left is a faster path from the trunk to the engine gates, or a
lighter load on them.

Repair
------

Setup is repaired after the branches are balanced and the constraints are
read again with the tree built, then hold at SS and FF together with a
margin of 10 ps:

==================  ===========  ===========  ===========
step                setup WNS    setup TNS    hold WNS
==================  ===========  ===========  ===========
tree                -270.8       -434.8       -73.8
balanced            -287.7       -950.0       -64.6
setup repair        +17.4        0            -64.6
hold repair         +8.1         0            +10.0
==================  ===========  ===========  ===========

The hold buffers take 208.4 um2 of 14,592.0 um2 of cells (1.4%, limit 7%),
and SLVT cells are 606 of 97,396 (0.6%, limit 25%). These are placement
estimates with both corners in one session. Most of the hold work is at the
port registers, whose input delays count from the mean clock arrival with a
minimum of 0.

Clock report
------------

``make clock-report`` runs ``flow/clock_report.tcl`` once for each corner
and fails if any figure misses. It was seen to fail on bad input twice: on
``CLOCK_STAGE=3_cts_tree``, where the SRAM clock pins are not yet hung on
(``clock report: no clock arrival at u_re_in.g_bank[0].u_sram.u_macro/clk``),
and on ``CLOCK_CORNER=tt`` (``corner must be ss or ff``). Its misses are
listed by key, one figure a line.

Not checked
-----------

Hold was repaired
with both corners loaded, and the closing notes warn that a divided clock
then takes the slow latency up to its divider at the fast corner too, so
some of the hold buffers on the ``ctl_clk`` side may be more than sign-off
needs. The trunk keeps the least width, because M6 and M7 allow 0.032 um and
then 0.16 um, so only its double spacing is in the rule.
