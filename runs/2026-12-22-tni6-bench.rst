Six-engine derivative: bench, coverage and mutants on the copy
===============================================================

The derivative's sources are the patched copy that ``make tni6-src`` writes
(register revision 2 with ``ENGINES`` = 6). ``make tni6-bench`` ran sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` groups on it
through ``signoff/tni6.toml``, and ``make engine-bench`` ran ``lock``,
``design`` and ``bench`` of ``tni_engine`` through ``signoff/tni_engine.toml``,
which tests the engine where it stands in the top-level testbench. Release
1.2's copy was run again with ``make eco-bench``, since the testbench patch of
register revision 2 changed for this work.

Tile interval at six engines
----------------------------

The first run at six engines failed the workload on the rate goal::

  FIGURE engines 6
  workload: tiles 32 to 96 took 11336 cycles
  FIGURE tile_interval 178
  BENCH FAIL 25946.284 ns [workload] tile interval 178 x 6 engines exceeds 1056

Every engine took exactly 1,048 cycles a tile in the workload, and the
correlator deals the tiles to the engines in turn. The input therefore takes
six tiles in every 1,048 cycles, with gaps of 561, 103 and four times 96 cycles
between their first beats. Tiles 32 to 96 span 64 tiles, which is not a whole
number of rounds, and hold 11 of the long gaps where 10.67 rounds have
elapsed. The workload now measures from tile 32 over whole rounds of the
engines, as ``windows1`` already did: tiles 32 to 92 take 10,480 cycles, 174.7
cycles a tile, printed as 175. The same measurement gives 350 at three engines
(349.3) in place of 346, which had been low for the same reason. Both meet
``tile_interval x ENGINES <= 1056`` (1,050 at both counts). The RTL was not
changed.

Reset of the drop event
-----------------------

Two hand-made mutants of revision 2 survived the top-level testbench:
``dropped_hold_q`` and ``dropped_event_q`` of ``tni_re_in`` without their reset.
We made each in two forms, loaded every cycle (no reset at all) and holding
its value through reset (the reset line deleted). In functional mode no input
shows them. The ``clk`` domain's reset lasts at least two edges, a soft reset
always begins on a ``clk`` edge without a ``ctl_clk`` edge, so the cycle that a
missing reset adds to the event ends on another such edge, and a hard reset
resets the register file after the ``clk`` domain. The register file never
samples the extra cycle where a read can see it.

Test mode changes that. ``test_mode`` hands ``rst_n`` to the resets directly
and opens the divider, so a reset can last one ``clk`` cycle and every ``clk``
edge is a ``ctl_clk`` edge. The ``hard_reset`` run now ends with three trials
in test mode (capture, ``scan_en`` at 0), each read back in functional mode:

* a one-cycle reset while beats are dropped, the last taken on the edge that
  sees ``rst_n`` low: ``DROPPED`` must read 0;
* a beat taken on the edge at which the input enters a soft reset:
  ``DROPPED`` must read 0 (the interface's section "Registers"), and one taken
  on the edge before must read 1, since the next edge is a ``ctl_clk`` edge;
* that beat again, with a write of 1 to ``DROPPED`` taken on the first edge
  that the bus allows, three edges after the ``SOFT_RESET`` write: the event
  has already reached the register file, so ``DROPPED`` must read 0.

The mutants were applied by hand to scratch copies of the sources. Before,
each passed all 12 runs. After, each fails ``hard_reset`` at both engine
counts and passes the other 11 runs; the real design passes all 12::

  BENCH FAIL 28604.744 ns [hard_reset] test mode: STATUS.DROPPED reads 1 after a one-cycle reset, expected 0
  BENCH FAIL 28639.016 ns [hard_reset] test mode: STATUS.DROPPED reads 1 after a beat taken as the soft reset begins, expected 0
  BENCH FAIL 28741.832 ns [hard_reset] test mode: STATUS.DROPPED reads 1 after a clear just after the soft reset began, expected 0

=====================================  ==============  ======================  ======================
mutant                                 before          after, 3 engines        after, 6 engines
=====================================  ==============  ======================  ======================
``dropped_hold_q``, no reset           survives        one-cycle reset         one-cycle reset
``dropped_event_q``, no reset          survives        soft reset, clear       soft reset, clear
``dropped_hold_q``, held in reset      survives        one-cycle reset, clear  one-cycle reset, clear
``dropped_event_q``, held in reset     survives        clear                   clear
=====================================  ==============  ======================  ======================

Results
-------

=============================  ==========  =================  =================  =================
figure                         bar         release 1.0        1.2 copy           derivative copy
                                           (3 engines)        (3 engines)        (6 engines)
=============================  ==========  =================  =================  =================
bench runs                     12          12 of 12           12 of 12           12 of 12
``engines``                    6 (goal)    3                  3                  6
``tile_interval``              176 (goal)  346                350                175
workload cycles                            49,496             49,496             27,488
line coverage                  90%         98.9%              98.9%              98.9%
branch coverage                90%         97.9%              98.0%              98.0%
mutants, all modules           26 of 30    28 of 30           30 of 30           30 of 30
mutants, control logic         14 of 20    19 of 20           19 of 20           17 of 20
=============================  ==========  =================  =================  =================

``engines`` comes from the ``CONFIG`` read after power-on, and the register
file's unit test reads ``CONFIG.ENGINES`` as 6 at that count too. The engine's
own run passed its 3 groups, with the bench note "tested through a level
above, as tni_tb.dut.g_engine[0].u_engine" and its five siblings, and the
same figures (``engines`` 6, ``tile_interval`` 175, 27,488 cycles).

Survivors at six engines
------------------------

The draw at six engines left three control mutants alive, where release 1.0
had one.

Mutant 107 is release 1.0's mutant 99 (``if (f_issue)`` inverted for ``f_k``
in ``F_ROWS``), which ``make formal-seq`` proves changes nothing.

Mutant 92 holds ``result_ctl.valid`` at 1 where engine 4 loads ``vb``. The
sequencer's slot register is all zeros in every cycle without an issue, and
the MAC's control stages copy it, so ``dest`` is ``DEST_VB`` only when
``valid`` is set. The mutant changes nothing, but sign-off's proof cuts the MAC
and the sequencer apart and cannot see that.

Mutant 94 lets engine 4 reload ``stage_half`` in every cycle. It matters only
when a record's last word waits in the stage behind one of the engine's own
matrix writes, which puts it into the other half. Over all 12 runs that
happened once, in engine 1 during ``registers``, and never in engine 4. A test
for it has to place a record's last word one cycle ahead of an engine's write,
which the ports do not control.

Both bars pass with these survivors, so signoff/pending gets no row.

Four-state reset check
----------------------

``make tni6-xprop`` runs the four-state reset check on the copy's RTL and on
the top's synthesized netlist with the engine's synthesized netlist beside it
(50,441 and 12,901 cells). All 11 control outputs were unknown before the
first edge and known in every one of the 400 cycles after reset, in both. It
failed as it should on two bad inputs: an engine netlist whose ``res_valid_q``
takes its own output as D (``m_axis_res_tvalid`` and ``m_axis_res_tlast``
unknown in 390 of 400 cycles), and an engine netlist older than the copy's
RTL.

Not run
-------

Gate-level runs of the new trials (sign-off's ``gatesim``) and the four-state
simulator on the new ``hard_reset`` run were not run. Test mode's capture is
not a timed mode, and the trials hold only the register behaviour that the
interface states. No whole sign-off run was made at either level.
