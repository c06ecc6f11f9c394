CI through detailed routing on a clean clone
============================================

The landing checks were run once on a clean clone of commit 3064c85 with an
empty ``HOME``. The flow now goes through the clock tree and detailed
routing, and sign-off's layout groups read the routed DEF.

===================  ========  =========
step                 result    seconds
===================  ========  =========
signoff-bench        pass      65
signoff-mutants      pass      503
synth                pass      35
floorplan            pass      5
place                pass      66
check-floorplan      pass      11
signoff-early        pass      367
route                pass      403
signoff-layout       pass      2,223
equiv                FAIL      291
===================  ========  =========

The source checks run beside the flow, so the wall time was about 45
minutes, set by the layout groups of sign-off (37 minutes). That is over the
30 minutes we aim at.

The equivalence step failed twice on the routed netlist:

* First the job refused the netlist, because its cell libraries had no SLVT
  view and the clock tree uses SLVT buffers
  (``BUFx16f_ASAP7_75t_SL is defined nowhere``). The job now reads every Vt.
* Then the proof ran out of its 30 minutes with 4,035 registers unpaired
  (bits 4 and 8 of every ``u_re_in.desc_q`` entry among them), also after the
  job allowed registers behind the tree's 11 clock-gate copies to pair.

The placed, scan-stitched netlist of the same run proved equal to the RTL in
4 minutes, so CI now proves that netlist beside the routing. The routed
netlist's own proof stands in the pending list; sign-off's ``equiv`` check
proves it equal to the synthesized netlist. The changed CI has not been run
whole yet.

CI with both equivalence steps
------------------------------

The landing checks ran again on a clean clone of commit 0f2e121, with an
empty home folder. The flow now includes decap and the ECO round, the routed
netlist is proved against the placed one after the route, and sign-off's
layout groups run on six jobs:

===================  ========  =========
step                 result    seconds
===================  ========  =========
signoff-bench        pass      44
signoff-mutants      pass      425
synth                pass      16
floorplan            pass      3
place                pass      41
check-floorplan      pass      8
signoff-early        pass      249
route                pass      325
signoff-layout       pass      1,194
equiv                pass      184
equiv-routed         pass      6
===================  ========  =========

All 11 steps passed, in 1,585 seconds (26 minutes) of wall time, within the
30 minutes we aim at. The layout groups gave the same figures as the
recording run (setup slack +17.4 ps, hold +8.9 ps, 14,752 um2 of cells).
The lock check reports nothing to compare in a clone that has no locked
files beside it; the lock is compared in the release run.
