Engine mutants seen at the buffers
==================================

The coverage and mutants record left three survivors of sign-off's mutants
group that change no output of the block: mutant 8 holds engine 1's clock gate
open, mutant 28 keeps engine 1's factor buffer reading in cycles where no
slot issues, and mutant 99 inverts the condition under which ``F_ROWS``
clears ``f_k`` in engine 0's sequencer. The first two waste power, and the
specification now states the rules that they break. The RTL was not changed.

Where the bench can see an engine
---------------------------------

No port shows either power fault, so the bench has to look inside the block.
Sign-off's bench rule forbids references into ``dut``, and its mutants run on
a flattened design, where the engines' own signals lose their names. The
engine buffers' macros keep theirs at every level, RTL, mutants and netlists
alike, and their clock pins carry the engine's gated clock. The bench's model
of ``fakeregfile_128x64`` therefore counts the clock edges and reads at every
engine buffer in a package (``tni_rf_activity_pkg``), along with the name of
the last buffer that saw each. Sign-off takes this model through the
configuration's ``[[macro]]`` entry, so the counts are there in every run
that it makes.

Two rules were added to the specification, each in plain words:

* section "Clocks": an engine's gate is open only while a record word is
  offered or staged, while the engine holds a tile or a result, or while
  its MAC or reciprocal square root has work in flight, so every engine
  clock is stopped once the block has sent its results;
* section "Schedule": a buffer is read only in a cycle in which a slot that
  takes an operand or a fetched value from it issues, so an engine that
  waits reads neither buffer.

The bench checks them where it knows the engines' state from the ports:

* At the end of every run it waits for 64 cycles with no clock edge at any
  engine buffer, and fails if none come within 4,000 cycles. Every run
  passes within 64 cycles, because the last results left long before.
* In the ``registers`` run the result stream stays stopped until the input
  has been held off for 4,000 cycles. From 3,000 cycles on no record has
  moved, so each engine has issued every slot it can and waits for the
  accumulator. The bench then counts the reads of cycles 3,000 to 4,000 and
  fails on any.

The design gives 0 reads in that stretch, while all six engine buffers see
a clock edge in each of its 1,000 cycles (6,000 edges, counted once with a
print in a copy of the bench), since every engine holds a result.

Each check failing once
-----------------------

The mutants themselves are the bad inputs. In sign-off's mutants group
(Verilator, on its flattened mutated design)::

  8,all,caught,test=pbch,...
  BENCH FAIL 9565.696 ns [pbch] engine clock still running 4000 cycles after the traffic ended (last edge at tni_tb.dut.g_engine[1].u_engine.u_matrix_rf.u_macro)
  28,all,caught,test=registers,...
  BENCH FAIL 8784.104 ns [registers] 1000 engine buffer reads while every engine waited on the accumulator (last at tni_tb.dut.g_engine[1].u_engine.u_factor_rf.u_macro)

In the four-state simulator the same faults were made by a ``force`` in a
copy of the bench outside the repository: engine 1's ``u_icg.ENA`` at 1,
and its ``factor_ren`` at ``b_issue ? b_fren : 1``. They failed in the same
way, at the same times::

  BENCH FAIL 9565.696 ns [pbch] engine clock still running 4000 cycles after the traffic ended (last edge at tni_tb.dut.g_engine[1].u_engine.u_factor_rf.u_macro)
  BENCH FAIL 8784.104 ns [registers] 1000 engine buffer reads while every engine waited on the accumulator (last at tni_tb.dut.g_engine[1].u_engine.u_factor_rf.u_macro)

All twelve runs pass on the RTL in both Verilator (``make bench``) and the
four-state simulator (``make bench-4state`` with each run as
``BENCH_4STATE_TEST``). Sign-off's ``design`` and ``bench`` groups pass with
the new bench, and so does ``gatesim`` (24 of 24, 538 s) on the synthesized
netlist and the routed netlist of the current build, where the buffers keep
their macro names as well. The scan shift check, the four-state reset check
and the engine's unit test, which all load the changed model, still pass.

Mutant 99 proved equal
----------------------

``make formal-seq`` runs sby on the sequencer alone. It places
``tni_engine_seq`` beside a copy that ``tb/formal/f_k_mutant.pl`` makes with
mutant 99's change (in ``F_ROWS``, ``f_k`` is cleared when no slot issues
instead of when one does). Both copies start from one state, whatever it is,
are reset in the first cycle and take the same free inputs. Every register
and output must then match. The lemma that ``f_k`` is 0 in ``F_IDLE``,
``F_HEAD``, ``F_ROWS`` and ``F_DONE`` closes the induction::

  SBY 13:53:33 [tni_engine_seq_f_k] summary: successful proof by k-induction.
  SBY 13:53:33 [tni_engine_seq_f_k] DONE (PASS, rc=0)

The proof takes 4 seconds. Because the sequencer is the only module that the
mutant touches, and its outputs match under every input, no input of the
block can tell mutant 99 apart. Two other runs support it:

* A copy with the same inversion applied to ``f_first`` instead, which does
  change the schedule, fails in the base case at step 5.
* Without the lemma the base case holds to depth 30, but the induction step
  fails on unreachable states in which the copies part (sby's UNKNOWN,
  30 seconds). This fits sign-off's own proof, from a start of zeros,
  staying undecided.

The first attempts failed the induction on two faults of the harness, not
of the design: the reciprocal's location has no reset, so both copies must
power up alike, and the frontend turns the ``row_base`` and ``recip_word``
functions into ROMs whose contents the induction took as free. ``memory_map``
in the script makes them logic.

Results
-------

Sign-off's coverage and mutants groups (``signoff run signoff/tni.toml -j 4
--only mutants,coverage``), before on commit f1442e6 and after with the new
checks:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before (f1442e6)
     - after
   * - lines
     - 90%
     - 98.9% (1,708 of 1,727)
     - 98.9% (1,708 of 1,727)
   * - branches
     - 90%
     - 97.9% (827 of 845)
     - 97.9% (827 of 845)
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - bench cycles, 12 runs
     - none
     - 340,886
     - 341,666
   * - mutants group time
     - none
     - 379 s
     - 431 s

Every run is 65 cycles longer, the check for the stopped clocks. The
workload's ``FIGURE cycles`` goes from 49,431 to 49,496, within the record's
2%.

Not checked
-----------

Mutant 99 still counts as a survivor in sign-off's control draw, since its
proof stands here and not in the command. The bar allows for it (19 of 20
against 14), so the pending list gets no row. The read rule is checked only in
the one stretch where the bench knows that every engine waits, and the
clock rule only at the end of each run, so a gate that opens a few cycles
too early or closes a few too late would pass. The correlator's and the
accumulator's gates are not watched.
