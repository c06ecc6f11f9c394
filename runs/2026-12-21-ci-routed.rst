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
