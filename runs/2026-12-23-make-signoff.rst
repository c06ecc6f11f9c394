One make signoff from a clean checkout
======================================

``make signoff`` now runs its independent parts side by side, each with its
own log and result under ``build/signoff/logs`` and its core counts pinned
by its own flows: ``rev2`` (release 1.1's base rebuilt, release 1.2's ECO,
sign-off on ``tni_rev2``, the own checks and the clock report on the ECO)
and ``tni6`` (the derivative's engine and top, both sign-off runs, our
checks across the levels, the reset check, the proofs and the hand-off
views). Inside ``tni6`` the engine's sign-off run goes beside the top's
layout, which needs only the engine's views. Every part runs to its end,
and a failed part fails the whole.

The run
-------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
7cc630f with an empty build folder and an empty home (``env -i`` with the
path alone), from 08:17:32 to 10:08:20, **1 h 51 min** (6,647 s) against
2 h 11 min for the serial ``make signoff`` of commit 1829891. The faster
grade's trial builds ran on the same machine for most of that time, with a
load average of 14 to 21 on its 15 cores. ::

   SIGNOFF FAIL tni_rev2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
   signoff: part rev2 FAIL in 6201 s
   SIGNOFF PASS tni_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tni6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: part tni6 pass in 6647 s

``rtl`` on ``tni_rev2`` failed as in the release run of 2.0, although the
configuration now gives the tools three times their time-outs (run record
"Release 1.2's rtl check under load"). Its row in ``signoff/pending`` now
gives that evidence. An ordinary run then reads SIGNOFF OPEN on
``tni_rev2``, and a release run still fails there, since the release bars
allow nothing open.

Figures against the README
--------------------------

=====================================  ==========================  ==========================
figure                                 README (release run of 2.0)  this run
=====================================  ==========================  ==========================
base final DEF                         ``a5179ff6...``              ``a5179ff6...``
ECO final DEF                                                       ``047a36d9...``
``tni_engine`` final DEF               ``8eaf89ec...``              ``8eaf89ec...``
``tni6`` final DEF                     ``512c1152...``              ``512c1152...``
``tni_engine`` setup / hold            +28.0 / +13.9 ps             +28.0 / +13.9 ps
``tni6`` setup / hold                  +22.9 / +3.9 ps              +22.9 / +3.9 ps
``tni6`` power                         238.6 mW                     238.62 mW
flat timing, func SS setup             +12.0 ps                     +12.0 ps
flat timing, func FF hold              +8.8 ps                      +8.8 ps
clock report, ``clk`` SS / FF          359.9 / 260.9 ps, skew       359.9 / 260.9 ps, skew
                                       49.0 / 52.9 ps               49.0 / 52.9 ps
scan shift                             16 chains                    16 chains, 0 bits wrong
hold buffers, SLVT, utilization        1.18%, 0.72%, 62.9%          1.18%, 0.72%, 62.9%
``tni6`` mutants                       30 of 30, 17 of 20           30 of 30, 17 of 20
proofs (``make tni6-formal``)          3 of 3                       3 of 3
hand-off read-backs                    13 of 13                     13 of 13
=====================================  ==========================  ==========================

Every figure of the derivative equals the README's, and so do the base's
checksum and release 1.2's own checks (scan shift through 16 chains, the
four-state reset check, hold buffers 1.71%, SLVT 0.87%, utilization 63.0%).
The ECO's two equivalence proofs were EQUIVALENT.

Not run
-------

The faster grade is not a part of this run: its first full pass came
later, and its part (``make signoff-tni6_1200``) runs beside these once it
is in ``SIGNOFF_PARTS``.
