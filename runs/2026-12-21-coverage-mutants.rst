Coverage and mutants of the top-level testbench
===============================================

We ran the sign-off command's coverage and mutants groups on the RTL with the
twelve bench runs of ``design.json``
(``signoff run signoff/tni.toml --only coverage,mutants``). Both already
passed their bars at commit 504a909, with six survivors among the 50 drawn
mutants. Every survivor was then either answered with a stronger test or
traced to a change that no input can show. The RTL was not changed.

Survivors at the start
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 40

   * - mutant
     - draw
     - change
     - outcome
   * - 5
     - all
     - ``tni_engine.sv:342``: ``peak[20]`` of engine 0 stuck at 0 where it
       sets ``peak_length``
     - caught by ``ci`` with the new faint window
   * - 8
     - all
     - ``tni_clock_gate.sv:8``: the clock gate enable of engine 1 stuck at 1
     - cannot be caught (see below)
   * - 22
     - all
     - ``tni_engine_seq.sv:348``: ``result_busy`` of engine 1 stuck at 0 in
       ``b_issue``
     - caught by ``registers`` with the stopped result stream held longer
   * - 28
     - all
     - ``tni_engine_seq.sv:361``: ``f_issue && f_fren`` of engine 1 stuck at
       1 in ``factor_ren``
     - cannot be caught (see below)
   * - 93
     - control
     - ``tni_res_out.sv:156``: ``rst`` stuck at 0 for ``out_valid``
     - caught by ``hard_reset`` with a beat held through the reset
   * - 99
     - control
     - ``tni_engine_seq.sv:404``: ``if (f_issue)`` in ``F_ROWS`` inverted for
       ``f_k``
     - cannot be caught (see below)

Stronger tests
--------------

Mutant 5 survived because no tile of any case brought the energies' peak
below bit 23. The tile exponent normalises every ordinary tile, so the peak
always lands in bits 23 to 26 (the model showed peak lengths of 24 to 27 over
all cases). The ``ci`` case now ends with a window of 24 faint tiles
(amplitudes 1.5 to 16, three tiles a level) whose exponent stays at 0 and
whose peak falls between bits 15 and 21 on every engine. Mutant 5 then fails
the ``ci`` run on the wideband sum and the C/I of window 4::

  BENCH FAIL 14637.476 ns [ci] packet 4 beat 2: got 0 000000000002bdf5, expected 0 000000000002ddf5
  BENCH FAIL 14664.132 ns [ci] packet 4 beat 30: got 0 bbb3b6b2bda9edfd, expected 0 bbb3b5b2bda9ed16

Mutant 22 lets an engine start its next tile's energies while its previous
result still waits for the accumulator. Only the queue-full check of the
``registers`` run stops the result stream, and it had two weaknesses. It sent
40 one-tile windows of noise and compared nothing but the packet structure,
and a result overwritten in place still makes a well-formed packet. It also
released the stream once the input had been held off for 400 cycles. The
correlator fills the four-entry window queue by itself within a few tiles, so
at that point the engines were not yet backed up. Making the comparison exact
(the check now plays the ``windows1`` case against the model) did not catch
the mutant on its own. The stream now stays stopped until the input has been
held off for 4,000 cycles, which only happens once every engine holds a result
and its next tile waits behind it. Engine 1 holds tile 4, and the mutant then
fails on window 4::

  BENCH FAIL 8976.884 ns [registers] packet 4 beat 1: got 0 000000001f50c72d, expected 0 00000000a5b03e94

Mutant 93 leaves a waiting result beat in the output register across a hard
reset. In the ``hard_reset`` run the sink drew tready at random through the
reset, so the beat was taken and the register emptied before reset ended. The
run now stops the sink until a beat waits, holds tready low through the
reset and fails if ``m_axis_res_tvalid`` is high once the clk domain has left
reset.

Two more settings came into the cases at the same time, for lines that no
case reached. The ``backtoback`` case (also played by ``stalls``) ends with
nine one-tile PBCH windows whose ``DELTA`` steps from 512 to 5,888 and then
32,767. Their pivots reach the entries of the reciprocal square root's seed
table between 17 and 39, which no case used, and the last one is taken as
24,576 by the commit. Its third window
lists cell 1012 for the SSS, which has ``N_ID1`` above 335.

Survivors that no test can catch
--------------------------------

Mutant 99 changes only ``f_k``, and ``f_k`` is 0 in every cycle of
``F_ROWS``. Every way into ``F_ROWS`` (from reset through ``F_HEAD``, from
``F_DONE`` through ``F_HEAD`` after ``F_WSCALE`` cleared it, or from
``F_WRUN``) leaves it at 0, and nothing else writes it in that state, so
clearing it on the other condition changes nothing. The proof from a start
of zeros needs that invariant and ran out of time.

Mutant 28 reads the factor buffer in cycles where no slot issues. The data of
such a read is never used, because every consumer of ``factor_rdata`` is
qualified by the registered ``slot`` of the cycle that made the read, and a
cycle without an issue leaves ``slot`` invalid. The only difference is that
the buffer model returns memory contents in place of X.

Mutant 8 keeps engine 1's clock running while its gate would be closed. The
gate closes only when the engine holds no tile, no record word, no result and
nothing in the MAC or the reciprocal pipeline. In that state the slot and the
pipeline controls stay 0, the ready register stays high, and the registers
that still load every cycle (the multiplier operand stages and the buffers'
read data) are reloaded by the next tile before any valid slot reads them.

The bars allow for these three and the mutants group passes, so
signoff/pending gets no row for them. Mutants 8 and 28 were later caught by
checks at the engine buffers' pins, and mutant 99 proved equal on the
sequencer alone (run record "Engine mutants seen at the buffers").

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before (504a909)
     - after
   * - lines
     - 90%
     - 97.7%
     - 98.9%
   * - branches
     - 90%
     - 94.7%
     - 97.9%
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
   * - bench, 12 runs
     - 40 s
     - 4.2 s
     - 3.7 s

The bench times are the sums that ``make bench`` printed on a shared machine,
so they move with its load. ``uncovered.txt`` went from 45 lines to 18. What
is left is mostly saturation and clamp arms (the sat16 limits of the MAC, the
C/I clamps of the ranker, the 48-bit saturation of the sums, the exponent of
9 that only an input of 2^22 reaches), default arms of state machines, the
reset synchronizer's ``test_mode`` bypass, and the factorisation's waits in
``F_DIAG`` and ``F_RUNS``, where the back substitution never took the slot.
We added no exclusion.

Only the coverage and mutants groups were run. The new cases and bench checks
pass every run on the RTL, but the gate-level runs (``gatesim``) and the
four-state run of ``backtoback`` were not repeated with them.
