Sign-off of the hardened engine
===============================

The first whole runs of the sign-off command on ``tni_engine``, the solver
engine of the six-engine derivative, hardened once for six places in the top.
The layout was built by ``make engine-final engine-views`` (synthesis of the
frozen netlist to GDS and the top's views in under a minute on four threads),
and each run was ``signoff run signoff/tni_engine.toml -j 4``. The engine has
no bench of its own: it is tested where it stands, by the top's bench on the
derivative's copy, and the command tests all six copies there.

Two failures before the pass
----------------------------

The first start, with ``--record``, stopped at every check that reads the
layout's netlist. The clock tree had named both its root buffer and the
buffer's output net ``clk_root``, and the netlist reader refuses a cell and a
net of one name::

   ERROR rtl  ... final.v:29396: ERROR: Cannot add cell `\clk_root' because a
   signal with the same name was already created at ... final.v:4481.7-4481.15!

The net is now ``clk_root_net``. The layout is otherwise unchanged.

The second start (also recorded) failed only ``gatesim``, from one of its
three random starts, on both netlists::

   FAIL  gatesim  0 of 2 items passed, 574 s
         fail synth/test=workload: fails from seed1: %Error: tni_accum.sv:267:
         Assertion failed in tni_tb.dut.u_accum: 'assert' failed.

Here the top stays RTL around the engine's netlist, so the accumulator's own
assertions run from a random state. On the first clock edge its ``rst`` is
still whatever the start gave the reset synchronizer, and the assertion looked
at state that no reset had set. The other starts and the all-ones start
passed. The bench of register revision 2 (the derivative's sign-off bench)
now turns assertions off until the power-on reset has acted
(``$assertoff`` at time 0, ``$asserton`` after eight reset cycles). A rerun
of ``gatesim`` alone passed 2 of 2.

Verdict
-------

The third run, compared with the record of the second, gave::

   PASS  slack        36 of 36 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 511 s
   PASS  gatesim      2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tni_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

=============================  ============================================
figure                         value
=============================  ============================================
setup slack, worst             +28.0 ps (func, SS)
hold slack, worst              +13.9 ps (FF)
clock latency, mean, SS        168.4 ps from the engine's ``clk`` pin
clock skew                     5.5 ps
cells (synthesis / placed)     12,899 / 13,791
die                            51.84 x 75.06 um, 3,891.1 um2
utilization after repair       66.7% of the core (63.0% at the floorplan)
wire length                    60,762 um on M2 to M5, nothing above M5
power, top's workload          20.4 mW, of it 14.9 mW the two buffers'
                               estimate
static IR drop                 0.25% (1.75 mV) from the M5 supply pins
DRC                            0, deck on part of the windows
lines / branches               94.6% / 90.3% (the top's bench)
mutants all / control          90% / 85%
=============================  ============================================

The coverage and mutant figures count only the engine's own code under the
top's bench. Three mutants of each kind survive (listed in the report);
among them ``res_valid``'s ``!rst`` stuck at 1, which the top never sees,
since the accumulator holds its own reset in the same cycles. They are listed
as weaknesses, not given new tests yet.

The IR figure takes the engine's supply pins as ideal, so the drop in the
top's grid down to those pins comes on top of it (the specification's section
"IR drop across the levels" shares the 3% as 2.0% and 1.0%).
