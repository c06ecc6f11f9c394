First pass of the faster grade
==============================

The grade's four RTL patches (engine reset, result stage, RE input, ranker)
went through the derivative's flow at 0.833 ns with release 2.0's pins and
the port fences (``make signoff-tni6_1200``, then the top's stages by hand
once its placement had stopped). The engine went to GDS, views and a whole
sign-off run. The top was placed, got its clock tree and its trial route,
and stopped there: the trial's detailed route left shorts in the engines'
channel, so no top sign-off run and none of our checks across the levels
were made.

Engine, ``tni_engine_1200``
---------------------------

Routed on M1 to M5 with decap and fill, GDS, and views at SS, TT and FF,
each corner in a session of its own. ``signoff run
signoff/tni_engine_1200.toml`` (whole, 4 cores)::

   PASS  slack        36 of 36 items passed, 275 s
   PASS  rtl          7 of 7 items passed, 764 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  drc          3 of 3 items passed, 875 s
   FAIL  coverage / mutants
           error run: with no mutant on, run test=directed of tni_engine_tb does not pass on the RTL
           as Yosys reads it: BENCH FAIL 5112.003 ns in reset: res_valid 1, rec_ready 1, rec_free 1
   SIGNOFF FAIL tni_engine_1200 (not signed off): 25 passed; failed: coverage, mutants, record

=============================  ==================  ==================
figure                         ``tni_engine``      ``tni_engine_1200``
                               (release 2.0)       (this run)
=============================  ==================  ==================
period                         0.952 ns            0.833 ns
setup slack, SS                +28.0 ps            +15.9 ps
hold slack                     +13.9 ps            +13.1 ps
synthesized cells              12,899              13,629
cell area                      1,985.8 um2         2,086.4 um2
wire length                    60,762 um           63,305 um
power                          20.39 mW            23.49 mW
outline                        3,891.1 um2         3,891.1 um2 (same)
=============================  ==================  ==================

``coverage`` and ``mutants`` fail on the engine's locked directed bench,
which wants the three handshake outputs low at the first rising edge after
``rst`` rises. The grade registers ``rst`` at the pin (plan, finding G1), so
they fall one edge later, and every reset of the bench fails once. The top
never reads them in that cycle (run record "Reset and result stage of the
faster grade"), so the rows ``tni_engine_1200:coverage`` and
``tni_engine_1200:mutants`` stand in ``signoff/pending`` with that reason.
``record`` fails because ``runs/signoff.csv`` has no row for the level yet.

The engine's clock report (``make engine_1200-clock-report``) gives an
insertion of 160.6 ps at SS and 123.2 ps at FF, skew 13.8 and 24.3 ps with
the buffers' model, and a lead of the two-port buffers of 78.5 to 79.9 ps
at SS against the aim of 90 ps. Release 2.0's engine read 158.6 ps and
123.4 ps of insertion in the release run.

Top, ``tni6_1200``
------------------

The floorplan now takes release 2.0's 278 signal pins from
``grade/tni6_pins.tcl`` (every pin equal to 2.0's in layer, shape and
place). With those pins the first placement stopped: the result stage's
stretch of edge between the C/I buffers holds 19 of the 67 result pins in
4 um of height, the fence came out 76 um wide over the macros and the
placer refused it (GPL-0301 at 188%). The fences now take the stretch's
whole height and at least 5 um of width (result stage 7.72 x 39.96 um, RE
input 5.02 x 34.83 um).

==================================  ============  ============  =============
figure at SS                        trial         reference     this pass
                                    (0.833 ns)    (0.952 ns)    (0.833 ns)
==================================  ============  ============  =============
placed ``clk`` WNS / TNS            -152.8 /      -170.7 /      -42.1 /
                                    -2,549.1 ps   -2,930.4 ps   -304.7 ps
placed ``ctl_clk`` WNS              +65.6 ps                    -29.6 ps
trial global route, SS WNS          \-            \-            -266.0 ps,
                                                                -102.2 after
                                                                repair
global route overflow (first pass)                1,836 tracks  8,158 tracks
tightest area                                     116%          142% at
                                                                (234.8, 98.0)
==================================  ============  ============  =============

The reference's overflow is release 2.0's own trial route. The trial's
detailed route ended after 11 rounds with 112 violations (46 shorts, 39
end-of-line keep-outs, 15 end-of-line spacings), 54 of them on M7 and 29 on
M2, and every one inside the engines' channel between x 210 and 260 um and
y 70 and 95 um, the mouth of engines 1 and 4. The extraction refuses a
layout with shorts (RCX-0577), so the flow stopped there. The layout
picture of the placed top (``doc/tni6_1200_layout.png``, engines marked)
shows that channel filled edge to edge with cells. Counted from the placed
DEFs in the window x 200 to 265 um, y 77 to 98 um, the grade places 3,666
cells there against 2.0's 2,961: 1,936 of the accumulator (1,632), 991
buffers (800), 205 of the RE input (26) and 188 of the register file (61).
The cell density over the whole channel rose from 45% to 50%, so the extra
demand is mostly wire between units that now meet in the channel.

A partial blockage over the whole channel at 35% of cells (the channel's
cells held 50%) was tried once in a scratch worktree, to be judged at global
route. The placer refused it before it began (GPL-0301, 102.9% in the
top-level region), since it counts the blocked share of the channel as
taken. It is not in the project.

A second trial in the same scratch worktree left out both port fences and
kept 2.0's pins, and was judged at the trial's global route:

=================================  ==============  ==============  ==============
figure                             release 2.0     grade, fences   grade, none
=================================  ==============  ==============  ==============
placed ``clk`` WNS / TNS at SS                     -42.1 /         -83.2 /
                                                   -304.7 ps       -7,027.4 ps
first global route overflow        1,836 tracks    8,158 tracks    3,121 tracks
tightest area                      116%            142%            121%
overflow after repair              10,993 tracks   18,059 tracks   8,383 tracks
global route WNS at SS                             -266.0 ps       -210.7 ps
=================================  ==============  ==============  ==============

So the fences, as they stand with release 2.0's pins, cause most of the
channel's extra demand, while they buy about 40 ps of placed slack. The
next pass must give up or reshape them before its detailed route; this
pass did not run a detailed route without them.

What failed or was not run
--------------------------

* The top's route, ECO round, GDS and sign-off run, and so flat timing,
  the clock report over both levels, the scan shift through 16 chains and
  the layout ratios at the top, were not run. The cause of the channel's
  extra demand against 2.0 was not found in this pass.
* ``SIGNOFF_PARTS`` does not yet hold the grade, so ``make signoff`` leaves
  it out.
* No class was decided again from a routed slack, since the top has none.
