CI of the faster grade's first pass
===================================

``.ci/run`` ran on a clean clone of commit 9b5aab1 with an empty build
folder and home (``env -i`` with the path alone), on this machine with
nothing else running: **43 of 43 steps passed in 1,545 s** (25.8 min),
against 2,400 s for 30 steps at release 2.0 (run record "CI of release
2.0").

Two changes made the room. Release 2.0's two final DEFs are now checked
against the checksums of the release (``derivative/release-2.0.sha256``,
``make tni6-release-check``, 1 s), and sign-off's layout groups on those
frozen levels (engine 723 s, top 691 s) moved to ``make signoff``, as the
flat block's had. The faster grade's two levels run beside release 2.0's
with the same steps: sources under sign-off with mutants and coverage,
synthesis, the engine through detailed routing and views, the top through
placement, early sign-off and equivalence at both levels.

=======================  =======  ===========================  =======
step                     seconds  step                         seconds
=======================  =======  ===========================  =======
signoff-bench                 65  tni6_1200-src                      3
signoff-mutants              562  tni6_1200-bench                  808
eco-bench                    512  engine_1200-bench                 89
synth                         26  engine_1200-synth                  6
floorplan                      9  engine_1200-place                 15
place                         66  engine_1200-early                 62
check-floorplan               10  engine_1200-equiv                 25
route                        534  engine_1200-route                 80
equiv                        333  engine_1200-equiv-routed           5
equiv-routed                   9  tni6_1200-synth                   21
eco                          625  tni6_1200-place                  200
eco-frozen                   276  tni6_1200-check-floorplan         13
tni6-bench                   775  tni6_1200-early                  265
engine-place                  13  tni6_1200-equiv                   94
engine-route                  75  tni6-place                       164
tni6-early                   299  tni6-route                     1,144
tni6-equiv                    77  tni6-release                       1
=======================  =======  ===========================  =======

The wall time is still set by release 2.0's top: the engine to its views
(about 2 min), the top's placement (2.7 min) and its flow to the final DEF
and GDS (19.1 min). The rebuilt final DEFs equalled release 2.0's
(``tni6-release``), so the edits of this session to the top's floorplan
and placement scripts, which give a grade its own pins and fences, left
2.0's layout as it was.

Not run
-------

The grade's top is taken through placement only, since its first detailed
route left shorts in the engines' channel (run record "First pass of the
faster grade"). Its route will add about 20 minutes beside release 2.0's,
on the 8 threads the top's route is pinned to, so with both routes side by
side the machine's 15 cores are oversubscribed by one thread for that
time. No CI run elsewhere was read.
