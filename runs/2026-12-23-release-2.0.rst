Second release run of 2.0
=========================

Release 2.0 is commit 560d24b: the layout of the first release run of 2.0
(commit e60a086, run record "Release run of 2.0") with the top's ECO round
swapping the slowest cells of setup paths under 10 ps to SLVT (run record
"The last setup misses of tni6"), and sign-off's record for ``tni6``
renewed from that layout. The release run was made on clean clones of that
commit in folders beside the first run's, each with an empty build folder
(a link to a new folder under ``/var/cache``) and an empty home folder, in
two parts side by side, as in the first run:

* ``make signoff SIGNOFF_ARGS=--release`` in the first clone (started
  00:17:44), which rebuilt release 1.1's base and 1.2's ECO, ran sign-off
  on ``tni_rev2`` with the release bars, and ran the own checks and the
  clock report on the ECO. It was stopped when it reached the derivative
  (``make signoff-tni6``), at 02:02:02, so that the derivative's part did
  not run twice.
* ``make signoff-tni6 SIGNOFF_ARGS=--release`` in the second clone
  (00:18:25 to 02:35:32, 2 h 17 min), which built the engine, its views
  and its sign-off, the top and its sign-off, our checks across the
  levels, the four-state reset check, the proofs and the hand-off views.

Release 1.2 again
-----------------

The rebuilt base matched its checksum (``eco: build/pnr/6_final.def
matches eco/base.sha256``), and the ECO's proofs against its synthesized
netlist and the patched RTL were both EQUIVALENT. Sign-off of
``tni_rev2`` passed 29 checks and failed ``rtl``, as in the first release
run of 2.0::

   FAIL  rtl          4 of 6 items passed, 3852 s
           error registers: 1422 of 17455 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 12 of 2332 macro inputs differ from the RTL: g_engine[2].u_engine.u_matrix_rf.u_macro/rclk, ...
           note: 6 registers of the final netlist have no partner: g_engine[0].u_engine.u_clock_gate.u_icg_factor, ...
   SIGNOFF FAIL tni_rev2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Run alone on the first release run's build of the same netlist,
``signoff run signoff/tni_rev2.toml --only rtl`` passed 7 of 7 items in
1,005 s, with 1,427 compare points resting on random cycles. Sign-off
refuses ``--only`` with ``--release``, so the check could not be repeated
alone with the release bars. A whole ordinary run of ``tni_rev2`` (no
``--release``, 4 cores) on this release run's build failed ``rtl`` in the
same way (4 of 6 items, 3,944 s), so the check fails in a whole run and
passes alone, on the same netlist. The two 'tool:' rows
``tni_rev2:rtl:registers`` and ``tni_rev2:rtl:macros`` stand in
``signoff/pending`` again, with the ECO's two equivalence proofs standing
in. The own checks on the ECO passed (scan shift
through 16 chains, the four-state reset check on RTL and netlist, layout
ratios: hold buffers 1.71%, SLVT 0.87%, utilization 63.0%), and so did its
clock report (``clk`` skew 42.8 ps at SS and 53.4 ps at FF).

The engine
----------

::

   SIGNOFF PASS tni_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The engine's final DEF came out as in the working builds (sha256
``8eaf89ec...``). Setup +28.0 ps and hold +13.9 ps, 20.39 mW on the
workload, static drop 0.25% on VDD and 0.16% on VSS, coverage 94.6% of
lines and 90.3% of branches, mutants 27 of 30 and 17 of 20 in control. At
``--release`` sign-off does not count the engine's own directed bench, so
the mutant figures are those of the top-level testbench alone: mutants 11,
16, 25, 97, 104 and 105 survive there, as in the first run (run record
"Surviving mutants of the derivative"). The engine's clock report gave the
two-port buffers a lead of 78.0 to 79.0 ps at SS.

The top
-------

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tni6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's final DEF came out as in the working build (sha256
``512c1152...``).

=================================  ===================================
figure                             release run
=================================  ===================================
setup / hold slack                 +22.9 ps / +3.9 ps
static drop, VDD / VSS             1.79% / 1.74% (top's share 2.0%)
power, workload                    238.6 mW
cells, synthesis / routed          50,464 / 59,586
wire length                        777,550 um
coverage, lines / branches         98.9% / 98.0%
mutants, all / control             30 of 30 / 17 of 20 (one more
                                   proved equivalent in each);
                                   survivors 92, 94, 107
``rtl``                            7 of 7 items, 41 of 35,411 compare
                                   points on random cycles
DRC, LVS                           pass, pass
=================================  ===================================

Our checks
----------

* Flat timing across the levels passes in ``func`` and ``shift`` at SS, TT
  and FF: ``func`` setup +12.0, +146.1 and +217.3 ps, hold +24.5, +16.1 and
  +8.8 ps; ``shift`` hold +26.1, +16.3 and +8.8 ps.
* The clock report over both levels passes: ``clk`` insertion 359.9 ps at
  SS and 260.9 ps at FF, skew 49.0 ps and 52.9 ps; ``ctl_clk`` 345.3 and
  234.1 ps, skew 20.8 and 19.1 ps.
* The scan shift through all 16 chains passes, and the four-state reset
  check passes on the RTL and on the netlists.
* The proofs of ``make tni6-formal`` pass, all three by induction.
* The layout ratios pass: hold buffers 1.18% of the block's cell area
  (engine 0.84%, top 1.63%), SLVT 0.72% of its cells (engine 0.38%, top
  1.19%), utilization 62.9% over both levels at the floorplan.
* The hand-off views pass all 13 read-back checks, the Liberty models
  within 0.0 ps optimistic and 6.5, 4.2 and 3.0 ps pessimistic at SS, TT
  and FF.

Not run
-------

The coupling measurement (``make tni6-coupling``) is not part of the
release target; it was run on the working build of the same layout (run
record "Coupling of the top's wires into the engines"). The engine's
mutant figures at ``--release`` leave out its directed bench.
