Equivalence of the routed netlist
=================================

CI proved the placed, scan-stitched netlist equal to the RTL, but the same
proof on the routed netlist gave no answer within its 30 minutes, with 4,035
registers left without a partner. Bits 4 and 8 of every ``u_re_in.desc_q``
entry were among them. The routed netlist is now proved equal to the placed
one, register by register, and that proof is chained with the placed
netlist's proof against the RTL. The checker's own lines are kept in
``tools/logs/2026-12-21-equivalence-routed.txt``.

Cause
-----

We first compared the two netlists around ``u_re_in.desc_q``. Every one of
those registers keeps its name, its cell and its inverted output from
placement to routing, and the logic in front of D is the same cells in the
same order. Their clock comes from ``clk`` through the tree's buffers and
delay cells only, with no gate. The unpaired list is therefore a symptom. It
comes from the checker's unguided search, which runs only after the step
guided by the synthesis stages has failed, and which registers it leaves
unpaired says little about the cause. That guided step left 6,740 compare
points undecided, the first of them on the correlator's gated clock
(``u_corr.flush_left_q``, ``u_corr.read_tile_q``).

To find what the guided step could not follow, we rewrote test copies of the
routed netlist and proved each against the RTL with the CI job.

=============================================  ==========================  ======
routed netlist, first layout (11 gate copies)  result                      time
=============================================  ==========================  ======
as written by the router                       no answer (budget 900 s)    15 min
clock pins as in the placed netlist            equivalent                  45 s
tree buffers bypassed, gate copies kept        no answer (budget 300 s)    5 min
gate copies merged, tree buffers kept          equivalent                  51 s
clock gates read as enables                    no answer (budget 300 s)    5 min
=============================================  ==========================  ======

The cause is the clock tree's copies of the functional clock gates.
``flow/cts.tcl`` gives a gate a copy (``<gate>_<tap>``) for each tap region
that holds some of its registers, and since the engine buffers got their own
gates, ``flow/clock_balance.tcl`` adds ``<gate>_factor`` and
``<gate>_matrix`` at each engine. The synthesis stages know nothing of these
cells, so the guided step cannot match the registers behind them. The copies
are correct and are wanted for skew, so the flow is left as it is.

Fix
---

Equivalence now runs in two steps:

* ``make equiv`` proves the placed netlist equal to the RTL, as before. The
  job no longer carries the option for gate copies, since the placed netlist
  has none.
* ``make equiv-routed`` proves the last netlist of the flow (``5_eco.v``
  since the ECO round, ``5_droute.v`` before it) equal to the placed one.
  Both are gate netlists of the same cells, and registers keep their names
  through the layout, so the registers are paired by name and every pin of
  each pair is compared, scan pins and ``scan_out`` included, with nothing
  held constant. Each gate copy is paired with its gate.

The gate step holds from any state, so the two steps together carry the RTL
through to the routed netlist. Each recipe passes only on a proof (exit 0).

Results
-------

Three layouts were checked. The first is the one above, with 11 gate copies.
The second was built from commit 48ce8fb (17 gate copies) on the first
one's placement and tree, with the routing on 4 threads. The third is a
later layout with the decap cells and the ECO round, where ``5_eco.v`` is the
last netlist. The bad inputs are copies of the second layout's netlists with
one change each. Wall times are those of the make call, netlists already
written.

==========================================================  ===========  ======
run                                                         result       wall
==========================================================  ===========  ======
``equiv-routed``, first layout (11 copies)                  pass         5 s
``equiv``, first layout                                     pass         181 s
``equiv-routed``, 48ce8fb layout (17 copies)                pass         4 s
``equiv``, 48ce8fb layout                                   pass         176 s
``equiv-routed``, ECO layout (``5_eco.v``)                  pass         7 s
``equiv-routed``, AND2 turned OR2 at ``u_regs._2277_``      fail         219 s
``equiv-routed``, a correlator gate copy on another enable  fail         239 s
``equiv``, AND2 turned OR2 at ``u_regs._2277_``             fail         387 s
==========================================================  ===========  ======

The gate step paired 17,454 registers and every gate copy, with 22 SRAMs
compared at their pins. It dropped the 3,775 tap cells, and in the ECO layout
the 23,656 decap cells as well. Of the 176 s of ``equiv``, 2 minutes go to
writing the reference and 50 s to the proof. The two bad routed netlists
ended with no answer after about 4 minutes, naming the changed cell
(``u_regs._2277_``) and the moved gate copy as suspects. The bad placed
netlist was found not equivalent at ``s_axil_arready``, with the same cell
named. The ECO layout shares its placed netlist with the first layout, so
the first layout's ``equiv`` run covers its placed step.

What is not covered
-------------------

The gate step depends on registers keeping their names. A repair that clones
or renames registers would make it fail, and would need a different job. The
RTL step still holds ``scan_en`` at 0 and does not look for glitches on
clocks and resets. The bad inputs were run on the second layout only. CI has
not run the two targets yet, and ``runs.csv`` has no row for these runs,
since they have no layout figures.
