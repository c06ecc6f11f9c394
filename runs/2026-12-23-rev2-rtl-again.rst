Release 1.2's rtl check in a whole run again
============================================

The 'tool:' row ``tni_rev2:rtl`` stood for sign-off 1.6d's ``rtl`` check on
release 1.2's ECO, which had failed in whole runs on a loaded machine and
passed alone (run record "Release 1.2's rtl check under load"). We ran the
whole sign-off again with the row in place, on a new machine of 15 cores.

The run
-------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
e6c9b47 with an empty build folder and an empty home (``env -i`` with the
path, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), from 22:04 to 23:06,
**1 h 02 min** (3,700 s). Parts ``rev2`` and ``tni6`` ran side by side, as
in the failing run of record "One make signoff from a clean checkout", but
with no other builds on the machine (load average 8 to 10). ::

   SIGNOFF PASS tni_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: part rev2 pass in 3644 s
   SIGNOFF PASS tni_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tni6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: part tni6 pass in 3700 s

The check's own report::

   PASS  rtl          7 of 7 items passed, 2964 s
           note: not a full proof: 1427 of 54834 compare points rest on 20000 random cycles
           note: nothing fails under the pending row tni_rev2:rtl in signoff 1.6d: remove the row if its fault is mended

This time it took the path of the passing runs alone. The written RTL was
read at 22:16 to 22:20, the first problem (547 kB) was written at 22:52, and
its proof at a conflict limit of 3000 ended at 23:04 with no optimised
re-read. 16,056 of 17,483 registers' next states were proved, 17,455 of
17,455 clocks and resets, and 2,332 of 2,332 macro inputs.

=========================================  ==========  ==========  =============
run                                        load        rtl         seconds
=========================================  ==========  ==========  =============
whole ``--release`` run, patience = 3,     14 to 21    4 of 6      4,435
parts side by side, trial builds beside
this run, parts side by side, nothing      8 to 10     7 of 7      2,964
beside
=========================================  ==========  ==========  =============

Nothing in the project changed between the two runs apart from documents,
so the verdict still follows the machine's load and not the netlist. Since
the item now passes in the project's sign-off run, the row is removed from
``signoff/pending``. The README keeps the limit: a whole run should not
share its machine with other builds.

Figures against the README
--------------------------

=====================================  ==========================  ==========================
figure                                 README                      this run
=====================================  ==========================  ==========================
base final DEF                         ``a5179ff6...``             ``a5179ff6...``
ECO final DEF                          ``047a36d9...``             ``047a36d9...``
``tni_engine`` final DEF               ``8eaf89ec...``             ``8eaf89ec...``
``tni6`` final DEF                     ``512c1152...``             ``512c1152...``
``tni_rev2`` setup / hold              +46.9 / +4.5 ps             +46.9 / +4.5 ps
``tni_engine`` setup / hold            +28.0 / +13.9 ps            +28.0 / +13.9 ps
``tni6`` setup / hold                  +22.9 / +3.9 ps             +22.9 / +3.9 ps
flat timing, func SS setup             +12.0 ps                    +12.0 ps
flat timing, func FF hold              +8.8 ps                     +8.8 ps
clock report, ``clk`` SS / FF          359.9 / 260.9 ps, skew      359.9 / 260.9 ps, skew
                                       49.0 / 52.9 ps              49.0 / 52.9 ps
scan shift, ``tni6``                   16 chains                   16 chains, 0 bits wrong
ECO hold buffers, SLVT                 1.71%, 0.87%                1.71%, 0.87%
``tni6`` mutants                       30 of 30, 17 of 20          30 of 30, 18 of 20
hand-off read-backs                    13 of 13                    13 of 13
=====================================  ==========================  ==========================

The ECO's two equivalence proofs were EQUIVALENT, and the proofs of ``make
tni6-formal`` ended in successful k-induction. The top's 18 of 20 control
mutants, against 17 in the release run of 2.0, is the first figure of a
``--release`` run with the case ``last_word`` in the testbench (run record
"Mutant 94 at the top").

Not run
-------

The faster grade is not a part of this run (``SIGNOFF_PARTS`` is ``rev2
tni6``). The run under the heavier load was not repeated, so whether the
check still fails there is not known.
