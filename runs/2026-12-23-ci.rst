CI of release 2.0
=================

``.ci/run`` ran on clean clones with an empty home folder (``env -i`` with
the path alone) on this machine, twice:

==========================  ==========  ==========  ===========================
commit                      steps       wall time   change
==========================  ==========  ==========  ===========================
44bdfb3                     32 of 32    3,232 s     as at release 2.0
3eda436                     30 of 30    2,400 s     flat block's early and
                                                    layout sign-off groups left
                                                    to ``make signoff``; the
                                                    top's layout groups on 12
                                                    cores
==========================  ==========  ==========  ===========================

The flat block is frozen at release 1.2, and the ECO step stops unless its
rebuilt base equals release 1.1's final DEF by checksum, so sign-off's
early groups (546 s) and layout groups (1,633 s, 6 cores) on it repeated
checks of a layout that is known to be the signed-off one. Leaving them out
freed cores while the top routed. Both runs gave the final DEFs of the
release (``tni6`` ``512c1152...``, ``tni_engine`` ``8eaf89ec...``).

Steps of the second run, in seconds (side by side, so they overlap)::

   signoff-bench          79    tni6-src                2
   signoff-mutants       597    tni6-bench            801
   eco-bench             564    engine-bench          111
   synth                  38    engine-synth            9
   floorplan              12    engine-place           18
   place                  90    engine-early           82
   check-floorplan        12    engine-equiv           21
   route                 676    engine-route           91
   equiv                 456    engine-equiv-routed     4
   equiv-routed           10    engine-layout         723
   eco                   758    tni6-synth             24
   eco-frozen            272    tni6-place            202
                                tni6-check-floorplan   12
                                tni6-early            359
                                tni6-equiv            101
                                tni6-route          1,387
                                tni6-equiv-routed       6
                                tni6-layout           691

The wall time is set by one chain: the engine to its views (2 min), the
top's placement (3.4 min), its flow to the final DEF and GDS (23 min here
with the rest of the run beside it, 18 min alone), and sign-off's layout
groups on it (11.5 min, most of it the ``routing`` check). At 40 min the
run is over the 30 min aimed at; shortening it further would mean leaving
the top's routed layout or its layout groups out of CI, which was not done.
The last run of CI elsewhere, before these changes, took 2,930 s.
