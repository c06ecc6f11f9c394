Release 1.2's rtl check under load
==================================

Sign-off 1.6d's ``rtl`` check on ``tni_rev2`` failed in the two whole runs
of the record "Second release run of 2.0" (4 of 6 items, 1,422 registers
undecided, 12 macro clock pins differing, the six copies of the engines'
clock gate without a partner) and passed 7 of 7 when run alone. Both
whole runs had the other clone's builds and sign-off beside them. A whole
run with ``--release`` on a clean checkout, alone on its machine, passed
``rtl`` in 2,592 s.

Same inputs, another path
-------------------------

We compared the check's folders of the failing release run
(``r3-build/signoff/tni_rev2/rtl``), the failing ordinary whole run and
the passing run alone. The input hashes in ``report.json`` are equal for
every file that both runs read (the ECO's final DEF ``047a36d9...``, the
synthesized netlist ``b35fb206...``, the patched RTL and the design file),
and the RTL reader's command line names the same files in the same order.
The runs part after the first read:

=============================  ==============================  ==============================
step                           failing whole run               passing run alone
=============================  ==============================  ==============================
RTL read as written            00:35 to 00:42, ended clean     23:44, ended clean
proof on that read             00:44 to 01:29, no result kept  23:48 to 00:00, 547 kB problem
next step                      RTL read again, optimised       none
                               (``synth -run coarse:fine``)
proof on the optimised read    ``&fraig -x -C 100``            ``&fraig -x -C 3000``
registers compared             17,455 in the RTL               17,483 in the RTL
result                         6 gate copies without partner,  7 of 7, 1,427 points on
                               1,422 undecided, 12 macro pins  random cycles
=============================  ==============================  ==============================

So the failing runs gave up on the first proof after about 45 minutes and
fell back to an optimised reading of the RTL with a hundredth of the
conflict budget. That reading merges the engines' clock gates, which
leaves the layout's copies without a partner, and every difference that
the check then reports comes through those copies. The passing whole run
on an idle machine took 2,592 s for the whole check, close to the point
where the loaded runs gave up, so the verdict follows the machine's load.

Time-out multiplier
-------------------

Sign-off's help says that a check that times out fails and that
``patience`` multiplies every tool's time-out for a large design. The
configuration ``signoff/tni_rev2.toml`` now sets ``patience = 3``. The
released layout, netlist and RTL are unchanged.

The run with it was a whole ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of commit 7cc630f with an empty build folder and home, with
release 1.2's part and the derivative's part running side by side as in
the release run of 2.0, and the faster grade's trial builds beside them
(load average 14 to 21 on 15 cores), run record "One make signoff from a
clean checkout". It failed in the same way::

   FAIL  rtl          4 of 6 items passed, 4435 s
           error registers: 1422 of 17455 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 12 of 2332 macro inputs differ from the RTL: g_engine[2].u_engine.u_matrix_rf.u_macro/rclk, ...
           note: 6 registers of the final netlist have no partner: g_engine[0].u_engine.u_clock_gate.u_icg_factor, ...
   SIGNOFF FAIL tni_rev2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

The written RTL was read at 08:39 and 08:40, a first problem was written
at 09:28 (119 kB, ``&fraig -x -C 100``), the optimised read followed at
09:43, and its proof, again at a conflict limit of 100, ended the check at
09:50. The first path now ran 63 minutes before it gave up, against 45 in
the release run of 2.0, so the multiplier stretched the wait but did not
change the verdict.

======================================  ==========  ==========  =============
run                                     load        rtl         seconds
======================================  ==========  ==========  =============
release run of 2.0                      two clones  4 of 6      3,852
whole ordinary run beside the release   two clones  4 of 6      3,944
``--only rtl`` on the same build        alone       7 of 7      1,005
whole ``--release`` run, clean clone    alone       7 of 7      2,592
whole ``--release`` run, patience = 3   two parts   4 of 6      4,435
======================================  ==========  ==========  =============

Result
------

The inputs are the same in every run, the verdict follows the machine's
load, and the time-out multiplier did not change it. ``signoff/pending``
now holds one row, ``tni_rev2:rtl``, which starts with 'tool:' and gives
this evidence. The ECO's proofs of its final netlist against its
synthesized netlist and of that against the patched RTL stand in, and both
were EQUIVALENT in this run. ``patience = 3`` stays in the configuration,
since it costs nothing on an idle machine. A higher multiplier and a run
with fewer sign-off cores were not tried.
