Register revision 2 on the patched copy
=======================================

The revision 2 patches (``eco/rev2-rtl.patch``, ``eco/rev2-bench.patch``)
were applied to a copy by ``make eco-src``, and ``make eco-bench`` ran
sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
groups on it through ``signoff/tni_rev2.toml``. Revision 1 (``rtl/``,
``tb/``) was run again beside it and still passes its 12 runs.

==========================  ======================  ======================
figure                      revision 1              revision 2 (copy)
==========================  ======================  ======================
bench runs                  12 of 12 pass           12 of 12 pass
workload cycles             49,496                  49,496
cycles of all 12 runs       341,666                 348,702
line coverage               1,708 of 1,727          1,714 of 1,733 (98.9%)
branch coverage             827 of 845              827 of 845 (97.9%)
mutants, data               30 of 30                30 of 30
mutants, control            19 of 20                19 of 20 (99 survives,
                                                    as in revision 1)
==========================  ======================  ======================

Sign-off's draw held one mutant of the new logic (the reset value of
``dropped_event_q`` inverted), which the run ``soft_pending`` caught. The
draw is the command's own, so we also made 25 mutants of the new logic by
hand and ran the patched bench on each, outside the repository. 23 were
caught, one of them (any write with bit 2 set clearing ``DROPPED``) only
after the ``registers`` run gained a write of all ones to ``ID`` while
``DROPPED`` is set. Two survive the top-level bench: ``dropped_hold_q`` and
``dropped_event_q`` with their reset removed. A soft reset always starts on
a ``clk`` edge with no ``ctl_clk`` edge, and a hard reset also resets the
register file, so the extra event cycle is never sampled where a read could
see it. That is an argument, not a proof. The patched unit test of the RE
input catches both, with a one-cycle reset while beats are being dropped.

The model passes 38 of 38 tests (three new for ``DROPPED``), and the test
cases it generates are unchanged by the revision parameter.

Not run: the four-state simulator on the eight runs that the patch does not
change, and gate-level runs of the patched bench apart from sign-off's
``gatesim`` on the ECO's configuration (24 of 24 in the release run of
1.2).
