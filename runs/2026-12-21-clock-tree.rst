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

Engine buffers on copies of their gates
---------------------------------------

The changed plan (specification, section "Clock tree") was reviewed once
before it was built, and the findings are in the design review's section
"Clock plan review". Every run below starts from the same placement (the
database of commit e672668) and ends with the clock report on the routed
layout, one corner a session.

Each engine buffer now hangs on its own copy of its engine's clock gate, with
the gate's enable and test enable, clocked from the same trunk net as the
gate. Four forms were tried on the clock-tree stage (placement estimates, SS):

==============================================  ===============  ==============
engine buffers' clock                           arrival, SS      FF skew
==============================================  ===============  ==============
behind the engine gate (before)                 254.6 to 269.1   (68.3 routed)
copy (LVT) beside the gate, driving the pins    292 to 344       126.7
copy (LVT) at the pins, driving them            298 to 302       86.7
copy (LVT) at the pins, with its own buffer     270 to 273       79.4
copy (SLVT) at the pins, with its own buffer    259 to 262       76.0
copy (ICGx8DC, SLVT) driving the pins           263 to 270       68.6
==============================================  ===============  ==============

The target was 255 ps. A gate alone cannot drive the two 25 fF clock pins of
a two-port buffer (147 ps from an ICGx4 with 52 fF on its output), so the
copy keeps the SRAM's own buffer behind it, and the SLVT copy saves about
11 ps on the gate. The larger copy loaded the trunk and made every branch
later.

That alone left the skew at FF over its limit, and the cause was now on the
register side. A script that grouped every ``clk`` sink by its branch showed
the padded branches early at FF: the divided clock's registers (nine RVT and
LVT delay cells) 39 ps before the mean at FF but 9 ps before it at SS, the
west tap's branch 32 ps before. RVT and LVT delay cells shrink more from SS
to FF than the SLVT tree does, and wire delay, which this kit prices the same
at every corner, does not shrink at all. The delay cells are now SLVT
(``BUFx2``, about 14 ps a step at SS, with a ``BUFx6f`` first). An attempt
with the kit's ``HB4xp67`` delay cell as the coarse step made the balance
loop measure earlier arrivals after each insertion, and was dropped without
finding why.

Routed clock report before (the layout of commit e672668, as at 73b258f) and
after (commit 98b30d1, no decap or ECO stage yet). Offsets are the group's
mean arrival, with the 40 or 70 ps model, less the registers' mean:

========================  =========  ========  =========  ========
figure (ps)               SS before  SS after  FF before  FF after
========================  =========  ========  =========  ========
clk registers, mean           327.5     342.2      228.5     248.5
clk insertion                 349.9     367.9      263.7     276.5
clk skew (limit 60)            48.5      42.0       68.3      58.6
ctl_clk registers, mean       323.3     339.2      197.2     219.2
ctl_clk insertion             325.1     340.4      198.9     220.3
ctl_clk skew (limit 60)         3.3       2.6        3.4       2.4
input buffer insertion        320.4     346.7      231.4     254.8
input buffer offset           -12.1      -5.7        0.9       0.4
input buffer skew              33.3      26.7       35.9      36.9
pilot ring insertion          349.9     367.9      248.8     269.8
pilot ring offset               0.4       6.8        1.7       4.1
pilot ring skew                44.1      38.5       53.3      51.9
engine buffers insertion      340.6     337.0      263.7     276.5
engine buffers offset           5.4      -7.9       29.9      25.2
engine buffers skew            29.6      24.7       68.3      58.6
accumulators insertion        321.0     329.4      222.0     239.6
accumulators offset           -15.0     -14.6      -11.6     -13.3
accumulators skew              44.1      29.8       33.2      33.8
ci buffers insertion          325.1     335.7      244.8     263.0
ci buffers offset              -4.8      -8.6       14.4      12.8
ci buffers skew                25.3      24.0       49.3      45.1
========================  =========  ========  =========  ========

Every figure is within its limit at both corners. The engine buffers stand
at -7.9 and +25.2 ps against the planned -20 and +20, because their path
still arrives about 6 ps after its target at SS with no delay cell in it, and
the FF skew of 58.6 ps leaves 1.4 ps of margin. The low end at FF is still
the divided clock's registers and the west branch (29 and 25 ps before the
mean at FF against 3 and 11 ps at SS), both near the root with little wire.
Two further tries did not help: an ICGx5 copy (FF skew 59.7 ps at the tree
stage against 57.1) and a copy driving the pins with no buffer.

Hold and setup at the boundaries (``make hold-paths``, extracted, one corner
a session; worst slack in ps):

============================  =========  ========  =========  ========
path                          SS before  SS after  FF before  FF after
============================  =========  ========  =========  ========
hold, any -> engine buffers       119.0     128.0       33.4      32.7
hold, engine buffers -> any       109.2      90.8      134.3     120.2
setup, any -> engine buffers       84.8      65.6      459.3     442.6
setup, engine buffers -> any      141.6     142.2      391.2     384.3
hold, clk -> ctl_clk               52.2      39.0       44.2      30.4
hold, ctl_clk -> clk              324.9     283.5      111.6      94.3
setup, clk -> ctl_clk             276.4     285.6      354.3     362.0
setup, ctl_clk -> clk               4.3      76.3      296.8     327.9
============================  =========  ========  =========  ========

The correlator's registers have no path into the engine buffers: its records
reach them through each engine's own last stage. The layout had 6,767 hold
buffers after the change (3.64% of cell area) against 7,182 (3.85%).

Final tree
----------

Two more changes followed, from the run record "Hold buffers by class" and
from the same grouping of sinks by branch:

* the divided clock's branch aims 27 ps late at SS, which puts its registers
  about 10 ps late at SS and 10 ps early at FF instead of on time at SS and
  29 ps early at FF;
* after the balance, a branch more than 10 ps early at FF (early arrival,
  both corners loaded) takes delay cells while it stays within 10 ps of the
  registers' mean at SS. On the current placement that gave one cell to the
  west tap's free branch and two to the accumulator's west gate copy.

The west branch's one cell took the FF skew from 56.7 to 44.0 ps. The routed
layout of commit 1c7dbfe (with decap and the ECO round, which changed
nothing) against the layout before the change:

========================  =========  ========  =========  ========
figure (ps)               SS before  SS final  FF before  FF final
========================  =========  ========  =========  ========
clk registers, mean           327.5     338.7      228.5     244.8
clk insertion                 349.9     363.4      263.7     271.4
clk skew (limit 60)            48.5      42.1       68.3      44.0
ctl_clk registers, mean       323.3     361.5      197.2     235.0
ctl_clk insertion             325.1     362.9      198.9     236.4
ctl_clk skew (limit 60)         3.3       2.6        3.4       2.6
input buffer insertion        320.4     344.8      231.4     253.0
input buffer offset           -12.1      -3.9        0.9       2.5
input buffer skew              33.3      36.0       35.9      25.6
pilot ring insertion          349.9     363.4      248.8     266.6
pilot ring offset               0.4       7.3        1.7       5.2
pilot ring skew                44.1      36.8       53.3      39.2
engine buffers insertion      340.6     331.5      263.7     271.4
engine buffers offset           5.4      -9.8       29.9      23.9
engine buffers skew            29.6      37.4       68.3      44.0
accumulators insertion        321.0     325.6      222.0     236.9
accumulators offset           -15.0     -14.9      -11.6     -13.1
accumulators skew              44.1      41.5       33.2      32.9
ci buffers insertion          325.1     330.0      244.8     257.7
ci buffers offset              -4.8     -10.5       14.4      11.3
ci buffers skew                25.3      36.6       49.3      30.3
========================  =========  ========  =========  ========

Every figure meets its limit at both corners, with 16 ps of margin on the
FF skew. The engine buffers stand at -9.8 and +23.9 ps, against the planned
-20 and +20 ps: their path arrives 6 ps after its target at SS with no delay
cell in it, so the lead at SS is about 80 ps, not 90. The worst hold and setup
paths at the boundaries on the same layout (``make hold-paths``, ps)::

    ss hold  any -> engine buffers             118.0
    ss hold  engine buffers -> any              91.5
    ss setup any -> engine buffers              71.0
    ss hold  clk -> ctl_clk                     21.8
    ss setup ctl_clk -> clk                    222.6
    ff hold  any -> engine buffers              25.9
    ff hold  engine buffers -> any             120.9
    ff hold  clk -> ctl_clk                     24.2
    ff hold  ctl_clk -> clk                     24.2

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
