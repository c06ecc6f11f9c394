Reset and result stage of the faster grade
==========================================

The faster grade at 1.2 GHz takes release 2.0's sources with RTL patches of
its own, applied in name order after 2.0's patches. This run made the first
three and tested them on a copy of the derivative's sources:

===============================  ===============  ===================================================
patch                            unit             change
===============================  ===============  ===================================================
``grade/01-engine-reset.patch``  ``tni_engine``   ``rec_ready``, ``rec_free`` and ``res_valid`` gated
                                                  with ``rst_q``, ``rst`` registered at the pin
``grade/02-result-stage.patch``  ``tni_res_out``  a skid register beside the output register, and
                                                  ``m_axis_res_tready`` only in the load select
``grade/03-re-input.patch``      ``tni_re_in``    ``tready_q`` with ``tvalid`` and ``tuser`` as its
                                                  last selects
===============================  ===============  ===================================================

The copy was made with ``make TNI6_DIR=build/g123 TNI6_PATCHES="eco/rev2-rtl.patch
eco/rev2-bench.patch derivative/engines6.patch derivative/reset-sync.patch
derivative/bench6.patch grade/01-engine-reset.patch grade/02-result-stage.patch
grade/03-re-input.patch" tni6-src``, with each patch applied without fuzz.
The design files in designs/ name the copy under build/tni6, so sign-off read
copies of them that name build/g123. We synthesized both levels at 0.833 ns
from copies of ``constraints/engine_func.sdc`` and ``constraints/func.sdc``
with ``clk`` at 833 ps and 3% setup uncertainty (25 ps, and 50 ps on
``ctl_clk``), kept outside the repository until the grade's constraints are
written, and read the paths with OpenSTA on the synthesized netlists at SS,
with ideal clocks and no wires. Release 2.0's sources were synthesized and
read the same way for the figures before.

Reset through the engine
------------------------

In release 2.0 ``rst`` passed one AND gate to each of the three handshake
outputs, so a path ran from ``u_clk_rst.rst_proc_q`` through every engine
into the correlator and the accumulator. Flat timing gave it +41.2 to
+46.8 ps at 0.952 ns (physical document, section "Port budgets"), which
comes to about -70 ps at 0.833 ns, and at the engine's own ports the ``rst``
budget (300 ps), the gate and the output budget (500 ps) do not fit in the
808 ps that the shorter period leaves. The synthesized engine shows it at
its ports::

          300.0  300.0 v input external delay
       2    9.6  309.6 v rst (in)
       3   12.2  321.8 ^ _4762_/Y (INVx4_ASAP7_75t_L)
       1   27.7  349.5 ^ _4767_/Y (AND2x4_ASAP7_75t_L)
                 349.5   data arrival time
                 308.0   data required time
                 -41.5   slack (VIOLATED)

The engine now registers ``rst`` in ``rst_q`` and gates the three outputs
with it. Every register inside still resets on ``rst`` itself, as before,
so the engine's state resets on the same edge as in 2.0, and the outputs
close one cycle after ``rst`` rises and open one cycle after it falls.
``rst_q`` joins the clock gate's enable, because the edge that releases it
must reach it while the engine is otherwise idle. ``rec_accept`` takes the
gated ``rec_ready``, so no word is staged in the cycle after release. We
kept the internal resets on ``rst`` also because the engine proofs of
``make tni6-formal`` assume ``rst`` in the first cycle only.

At the top nothing waits for those outputs in the cycle after release. The
correlator shifts zeros through its chains for 34 cycles after its reset
before it reads ``rec_free``, and it reads ``rec_ready`` only with a word of
its own output stage valid, which its reset clears. No engine holds a result
after a reset, so the accumulator sees ``res_valid`` low either way. In the
first cycle of a reset the outputs can still be high, but the correlator and
the accumulator reset from the same ``rst_proc_q`` on that edge and take
nothing from it. The top needed no change.

Result stage
------------

Release 2.0's worst flat path, +12.0 ps at 0.952 ns (run record "The last
setup misses of tni6"), ran from ``m_axis_res_tready`` into
``u_res_out.out_data[58]``, about -103 ps at 0.833 ns. In 2.0 a beat landed
in the output register only when the register was free, so tready also
reached the request side (the next beat, the next request, the window
number and ``rpt_done``), 106 registers in all, and the abort and
``packet_open`` terms used the handshake itself.

The output stage now has a skid register. A beat that is due lands while
the skid register is empty: straight into the output register if that one
frees at the same edge, else into the skid register, which empties into the
output register at the next edge at which it frees. The request side sees
only the skid register's valid bit. What the output register loads when it
frees (the skid register's beat, the landing beat, an abort beat or
nothing) is prepared from registers, and tready forms ``out_free`` alone,
which selects it. Under ``out_free`` a high ``out_valid`` means that the
offered beat is being taken, which stands in for the handshake in the abort
and ``packet_open`` terms. A soft reset drops the skid register's beat,
which was never offered, so the rule that a pending beat stays and is
followed by an abort beat holds as in 2.0. We kept the prepared inputs as
nets, because without that synthesis merged the load select into the data's
own multiplexers, four cells from tready instead of three.

We compared the new stage with 2.0's in a scratch testbench outside the
repository, which drives both with the same reports and the same tready in
every cycle and compares the beats. It found 238 differing beats in a copy
that loads the arrival in place of the skid register's beat. On the real
stage, 1,127 beats in 40 packets came out identical in content and order in
every pattern below. With tready always high both stages gave the same
outputs in every cycle. Under backpressure the new stage was never behind
2.0 in beats sent at any cycle, and it finished earlier, because a beat
that lands behind a stall no longer has to be requested again.

=========================  ===============  =================  ================
tready                     cycles, 2.0      cycles, grade      most beats
                           (seeds 1 to 3)   (seeds 1 to 3)     ahead of 2.0
=========================  ===============  =================  ================
always high                1,290            1,290              0
high 3 cycles in 4         1,836 to 1,859   1,738 to 1,780     56
bursts of 1 to 12 cycles   2,522 to 2,704   2,496 to 2,669     29
toggling every cycle       2,379            2,339              19
high 1 cycle in 2          2,698 to 2,745   2,443 to 2,531     123
=========================  ===============  =================  ================

RE input
--------

In 2.0's netlist synthesized at 0.833 ns, ``s_axis_re_tvalid`` reached
``u_re_in.tready_q`` through five cells and ``s_axis_re_tuser`` through
four, against 408 ps after the 400 ps budget and the uncertainty. The
patch prepares the outcomes of a beat taken with and without ``tuser``
from registers and lets the two pins select among them. The function is
that of 2.0. Written that way alone it synthesized to five and four cells
again, since synthesis maps the same function and sees the path with slack
before the wires, so the two outcomes are kept as nets.

Path structure
--------------

Synthesis at 0.833 ns, SS, ideal clocks and no wires, read with OpenSTA.
Cells are counted from the pin to the register's D, without the register.

===============================================  ============================  ============================
path                                             release 2.0                   grade
===============================================  ============================  ============================
``rst`` to ``rec_ready``, ``rec_free``,          INVx4, AND2x4, 49.5 ps,       no path
``res_valid``                                    -41.5 ps
worst of the three outputs                       (the path above)              ``rst_q`` through INVx1 and
                                                                               NOR2x1 to ``rec_ready``,
                                                                               +155.8 ps
endpoints reached from ``rst``                   267 (3 outputs, 264           193 (192 registers and
                                                 registers)                    ``rst_q``), +208.9 ps
``m_axis_res_tready``: registers reached         106                           70
cells from ``m_axis_res_tready``                 3 to 7 (7 to                  2 to 4 (3 to 68 of the 70)
                                                 ``request_valid``)
worst slack from ``m_axis_res_tready``           +89.2 ps (``request_valid``)  +117.8 ps (``out_abort``)
``m_axis_res_tready`` to ``out_data[58]``        4 cells, 152.8 ps, +125.3 ps  3 cells, 143.7 ps, +134.3 ps
``s_axis_re_tvalid`` to ``tready_q``             5 cells, 143.8 ps, +235.3 ps  3 cells, 84.0 ps, +314.0 ps
``s_axis_re_tuser`` to ``tready_q``              4 cells, 136.9 ps, +261.4 ps  2 cells, 50.9 ps, +327.8 ps
``s_axis_re_tvalid`` to ``in_valid_q``           2 cells                       1 cell
engine: cells, registers, area                   13,455, 2,112, 2,341.7 um2    13,631, 2,113, 2,354.1 um2
top: cells, registers, area                      50,538, 11,126, 21,087.9 um2  50,721, 11,193, 21,124.0 um2
===============================================  ============================  ============================

The areas include the SRAMs. The engine's cells grow by 12.4 um2 (0.5%),
and the top gains the skid register's 67 flops. The new tready path reads::

          500.0  500.0 v input external delay
       2    4.9  504.9 v m_axis_res_tready (in)
       1   14.1  519.0 ^ u_res_out._1294_/Y (NOR2x1_ASAP7_75t_R)
      66   68.6  587.6 ^ u_res_out._1752_/Y (OR2x4_ASAP7_75t_L)
       1   56.1  643.7 ^ u_res_out._1812_/Y (AO32x1_ASAP7_75t_R)
                 643.7   data arrival time

The first gate forms ``out_free`` (inverted), the second combines it with
the prepared load and drives 66 loads, and the
AO32 is each register's select. That second net is the one that the placement group at the east pins
must buffer on its own. Without wires these figures say nothing about the
flat paths, which the trial placement at 0.833 ns has to show.

Tests
-----

==========================================  ============  ==================  ==================
figure                                      bar           2.0 copy            grade copy
==========================================  ============  ==================  ==================
``tni6`` bench runs                         12            12 of 12            12 of 12
``tile_interval``                           176           175                 175
workload cycles                                           27,488              27,488
lines / branches (``tni6``)                 90% / 90%     98.9% / 98.0%       98.9% / 98.0%
mutants, all / control (``tni6``)           26/30, 14/20  30/30, 17/20        29/30, 17/20
``tni_engine`` bench (top's workload)                     pass                pass
``tni_engine`` coverage and mutants with                  pass, mutants       fail, the directed
its directed bench                                        29/30, 20/20        bench fails with no
                                                                              mutant
==========================================  ============  ==================  ==================

The 2.0 figures are those of run records "Release run of 2.0" and
"Surviving mutants of the derivative". ``signoff run signoff/tni6.toml
--only lock,design,bench,coverage,mutants -j 3`` passed all five groups on
the grade copy in 13 minutes. The resets in mid-traffic and the first
access after each of them are covered by ``hard_reset``, ``soft_reset`` and
``soft_pending``, which pass::

   hard_reset: 1 packets, 34 result beats, 0 abort beats, 18367 cycles
   soft_reset: 2 packets, 43 result beats, 1 abort beats, 23212 cycles
   soft_pending: 2 packets, 38 result beats, 2 abort beats, 10622 cycles

On the 2.0 copy the same runs gave 18,385, 23,214 and 10,622 cycles, and
``soft_reset`` sent 42 result beats before its abort beat. The output no
longer waits for a beat to be requested again after a stall, so one more
beat left before the soft reset closed the packet. ``workload`` and
``stalls`` gave the same cycles as 2.0.

The new survivor at the top is mutant 4, ``rst_q`` stuck at 0 in the
``rec_free`` gate of engine 4. It lets ``rec_free`` rise in reset and in the
cycle after it, which the correlator does not read then, so it changes no
output of the top. The engine's directed bench would catch it. Mutants 92,
94 and 107 survive as in 2.0.

The unit tests of the three units passed on the copy's RTL in the
simulator with seed 1: the engine with stall 0 and 30, the result output
(13 packets complete, 2 aborted) and the RE input (70,827 checks, and 3,325
in the cases of tests/cases), the same figures as on 2.0's copy. ``make
tni6-xprop`` passed on the copy's RTL and on the netlists synthesized at
0.833 ns, with all 11 control outputs known in every one of the 400 cycles after
reset in both. ``make
tni6-formal`` passed its three proofs on the copy.

What failed
-----------

The engine's directed bench (``tests/unit/engine/tni_engine_tb.sv``, a
locked file) fails on patch 01, so sign-off's ``coverage`` and ``mutants``
groups of ``tni_engine`` fail::

   BENCH FAIL 5835.284 ns in reset: res_valid 1, rec_ready 1, rec_free 1
   BENCH FAIL 7069.076 ns in reset: res_valid 0, rec_ready 1, rec_free 1
   BENCH FAIL 10198.300 ns in reset: res_valid 0, rec_ready 1, rec_free 1

The bench raises ``rst`` after a falling edge and requires the three outputs
low at the next rising edge. A register of ``rst`` changes only at that
edge, so no gating by a register can pass this check, and every reset in
the bench fails once, at its first edge. In the four-state simulator the
bench also fails at its first edge, where ``rst_q`` is still unknown. The
results themselves all matched the model. A copy with ``rst_q`` set
asynchronously by ``rst`` (and released by the clock) passed the engine's
``coverage`` and ``mutants`` groups (mutants 29 of 30 and 19 of 20), and
its synthesized netlist has no timed path from ``rst`` to an output. It
is the engine's only flop with an asynchronous set, which the engine's scan
stitching does not handle, so it was not taken. The choice between that,
keeping ``rst`` beside ``rst_q`` with a written timing exception, and a
changed check in the bench stays open, and patch 01 is kept as described
above.

Not run
-------

No layout was made, so no flat path of the grade was measured. The trial
placement at 0.833 ns will give them and the patch headers will cite them.
Sign-off's ``gatesim`` was not run, and neither were ``make tni6-checks`` and
the equivalence proofs, which need the layouts.
