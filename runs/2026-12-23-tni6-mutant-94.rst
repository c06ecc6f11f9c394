Mutant 94 at the top
====================

Mutant 94 of sign-off's draw at ``tni6`` lets engine 4 reload
``stage_half`` in every cycle (``rec_accept`` stuck at 1 as the condition of
its load, ``tni_engine.sv`` line 155). It survived the top-level testbench,
and the run record "Surviving mutants of the derivative" held that the top's
ports could not place a record's last word behind one of the engine's own
matrix writes. They can. The input alone does it, and a new case of the
top-level testbench now kills the mutant. This record replaces the section
"Mutant 94" of that record. The RTL and the draw are unchanged.

How the case is reached
-----------------------

The record stage holds a word only when the engine took it in the cycle
before one of its own matrix writes. ``rec_ready`` falls in the write cycle
itself, so a word offered then waits on the bus and not in the stage. The
mutant then changes the half of a waiting last word, and only when the
record went to half 0. After the record's first word, half 0 is filling and
``free_half`` reads 1. A record into half 1 reloads the 1 that it already
holds.

We counted waits in a scratch copy of the top-level testbench whose engines
print their record stage, matrix writes and half releases. Over the 12 runs
there was again one wait of a last word (engine 1 in ``registers``). With a
backlog of tiles, engine 4's record starts 37 cycles after its half is
released and its last word is taken at 80 cycles. The engine, still
factoring the other half's tile, writes its matrix buffer 24, 78, 141, 210
and 284 cycles after the release, and every 50 to 75 cycles after that, so
the last word always misses. Without a backlog, the record starts a fixed
number of cycles after its tile's last beat, and the gap in the input moves
it cycle by cycle.

The new case, ``last_word``, has windows of 18 tiles at the full input rate.
Tiles go to the engines in turn, so tile 16 is engine 4's third and goes
into half 0 while the engine factors its second in half 1. A gap before tile
16 places its record:

=========  ==================================  ===============================
gap        last word taken, cycles after the   result
(cycles)   release of half 0
=========  ==================================  ===============================
1,207      138                                 3 cycles before the write at 141
1,208      139                                 2 cycles before
1,209      140                                 waits behind the write at 141
1,210      142                                 word 41 waits instead
1,211      143                                 after the write
=========  ==================================  ===============================

Each window ends with 2,500 idle cycles, after which every engine has both
halves free as after reset, so each window repeats the schedule of the
first. The case runs the five gaps in turn. Only 1,209 places the word today.
The other four keep the case working if the schedule shifts by up to two
cycles either way. The scratch copy with the mutant made by hand in engine 4
fails the 1,209 window with the same seeds and random starts that sign-off
uses, and passes the other four. The scratch copies stay outside the project.

The bench already has the twelve runs that sign-off allows (a thirteenth
fails ``design`` with "13 runs (at most 12)"). So ``last_word`` runs in the
``pbch`` run, after a hard reset: the entry is now ``+test=pbch
+then=last_word``. The bench runs from the project's root, where
``tests/cases`` holds only the released cases, so the case's stimulus and the
model's results come with the copy as a package (``tests/cases/last_word.sv``,
written by ``model/gen_last_word.py``), which both design files list. All of
it is a new patch of the copy, ``derivative/bench6-last-word.patch``, applied
after ``derivative/bench6.patch``. The case drives and watches only the
top's ports.

Results
-------

``make tni6-bench TNI6_SIGNOFF_CORES=3`` ran sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` on the copy at commit 83b3d4a, and
all five passed (``build/tni6/signoff-bench``)::

  PASS  bench        15 of 15 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 247 s
  PASS  mutants      2 of 2 items passed, 714 s
          note: survivor 92 (control): ... g_engine[4].u_engine.vb
          note: survivor 107 (control): ... g_engine[0].u_engine.u_seq.f_k

In ``mutants/mutants.csv`` mutant 94 is now caught by the run
``test=pbch,then=last_word``, and its log shows the failure in the 1,209
window and engine 4's clock left running::

  BENCH FAIL 17243.100 ns [last_word] packet 3 beat 1: got 0 00000000607ab852, expected 0 00000000076ab852
  BENCH FAIL 32602.192 ns [last_word] engine clock still running 4000 cycles after the traffic ended (last edge at tni_tb.dut.g_engine[4].u_engine.u_matrix_rf.u_macro)
  BENCH FAIL 25 errors

==================================  ==========  =====================  =====================
figure                              bar         before                 after (83b3d4a)
==================================  ==========  =====================  =====================
mutants, all modules                26 of 30    30 of 30               30 of 30
mutants, control logic              14 of 20    17 of 20               18 of 20
control survivors                               92, 94, 107            92, 107 (both proved
                                                                       by ``make tni6-formal``)
bench runs passing                  12          12 of 12               12 of 12
cycles of the ``pbch`` run                      5,296                  30,136
line coverage                       90%         98.9%                  98.9%
branch coverage                     90%         98.0%                  98.0%
==================================  ==========  =====================  =====================

The figures before are those of the run record "Surviving mutants of the
derivative". The case adds 24,840 cycles to the bench. The ``pbch`` run took 0.31 s
here, where it took about 0.07 s alone in earlier runs, and sign-off's
``rtl_simulation_s`` over all 12 runs read 3.2 s (4.0 s in the release run of
2.0), against the budget of 40 s. The workload's figures
are unchanged (``engines`` 6, ``tile_interval`` 175, 27,488 cycles).

Not run
-------

The new run was not simulated on netlists (sign-off's ``gatesim``), and no
whole sign-off run was made. In a whole run, ``gatesim`` repeats the bench's
runs on two netlists from four starts, and the case adds about 11% to their
cycles. The engine's level compiles the same testbench, so its design file
lists the package too. ``make engine-bench`` passed its ``lock``, ``design``
and ``bench`` groups with the workload's figures unchanged, and the engine's
``mutants`` group was not run again. The ``--release`` figure of 18 of 20 at the top is
expected, since the case is part of the design's own bench, but no release
run has measured it.
