Spare cells
===========

Release 1.1 puts 1,160 spare cells into the base layers of ``tni``, in 58
islands of 20, so that a functional fix found after the top level has frozen
the base layers can be made in metal alone. The RTL, the synthesized netlist
(89,336 cells) and the outline are those of release 1.0. ``flow/spares.tcl``
(commit aee3a8c) keeps a box of two rows free at each grid point during global
placement and fills it with the island's cells once the chains are stitched.
The mix and the flow are in the physical document, section "Spare cells", and
``doc/spares.png`` marks the islands.

Grid
----

We started with a grid of 11 columns by 6 rows, the script of commit aee3a8c
with ``spare_columns`` and ``spare_rows`` set to 11 and 6. Once the islands
had moved off the macros, halos, tap sites, channel mouths and the clock
trunk, a row end under the C/I buffers lay 21.0 um from its nearest island.
That is over the 20 um limit, so the flow stopped at placement
(``place-spares-11x6``).

A grid of 13 by 7, a pitch of 23.6 x 21.9 um, gives 58 islands. The other 33
grid points fall in cells that the macros and their halos fill, and get none.
The farthest row point is now 17.1 um from an island. From
``build/pnr/reports/2_place_spares.rpt``::

   tni spare islands: island, box (lower left, um), grid point, distance to it
    21    29.592   88.290      37.5    78.7    11.1
    47   249.426  112.320     249.5   122.4    10.2
   spares: 58 islands, 1160 cells, 156.4 um2, farthest row point 17.1 um from an island (at 72.9 88.7)

No later stage touched the spares. The ``spare_*`` lines of the COMPONENTS
section are the same in ``2_place.def`` and ``6_final.def`` (1,160 lines,
all ``FIXED``), so each spare kept its place and its master through the
clock tree, the repairs, decap, the ECO round and fill.

Release 1.0 against 1.1
-----------------------

The cells were counted from the COMPONENTS of the two final DEFs with the
sizes of the cell LEFs, taps, decap and fill apart. Release 1.0 is the
layout of its release run (commit fec4ef9), and release 1.1 the layout of
commit fdf37ca.

==============================================  ==============  ==============
figure                                          1.0 (fec4ef9)   1.1 (fdf37ca)
==============================================  ==============  ==============
logic cells                                     95,929          95,974
logic area, um2                                 14,480.0        14,488.0
hold buffers                                    3,429           3,248
hold buffer area, um2                           271.6           254.7
hold buffers, share of cell area                1.84%           1.71%
spare cells                                     0               1,160
spare area, um2                                 0               156.4
spares, share of standard cells                                 1.16%
spares, share of cell area                                      1.05%
spares, share of the core                                       0.33%
standard cells                                  99,358          100,382
cell area, um2                                  14,751.6        14,899.2
standard cells and taps, share of the core      31.71%          32.02%
the same with the macros (15,730 um2)           65.3%           65.6%
SLVT cells                                      750 (0.75%)     876 (0.87%)
decap cells                                     23,656          23,405
==============================================  ==============  ==============

The cell area of 1.1 counts the spares, so the hold buffer share is taken
over them too. Without them it is 1.73%. The own ratio check reads the same
figures from the final DEF of 1.1 (it leaves the taps out of the
utilization)::

   hold buffers: 3248 (named hold<N>), 254.7 of 14899.2 um2 cell area, 1.71% (limit under 7%)       PASS
   SLVT cells: 876 of 100382, 0.87% (limit 25%)                                                     PASS
   layout utilization: 65.3% of 46873 um2 core, +2.4 points since the floorplan (limit 70%)         PASS

Slew on the scan enable
-----------------------

The first recording run of sign-off on the layout with spares (commit
aee3a8c, ``signoff-spares-first``) failed ``electrical``. The failing pins were
all on ``net8503``, which ``rebuffer8503`` (a ``BUFx2``) drives to the SE
pins of 20 registers and of two clock gates, over about 75 um and 47 fF::

   FAIL  electrical   11 of 13 items passed, 909 s
           fail slew/func/SS: 21 pins over; worst load_slew15236/A 0.3665 ns (at most 0.32), u_corr.u_clock_gate.u_icg_engines_south/SE 0.3645 ns (at most 0.32)
           fail slew/shift/SS: 21 pins over; worst load_slew15236/A 0.3665 ns (at most 0.32), u_corr.u_clock_gate.u_icg_engines_south/SE 0.3645 ns (at most 0.32)

The ``func`` constraints hold ``scan_en`` at 0 by case analysis, and
``repair_design`` skips nets that carry a constant, so the scan enable's
nets were never repaired. The ECO round judged the limits the same way and
counted no slew miss. Sign-off checks the slew of all nets, constant or
not. Release 1.0 had the same gap, but there none of these nets was over the
limit.

Commit fdf37ca unsets the case analysis around ``repair_design`` at the global
route and around the ECO round's violation counts, then sets it again. The
route was built again on the same clock tree. We stopped the first recording
run once the failure was found, after ``gatesim``, so the groups that come
later (``equiv``, ``rtl``, ``mutants`` and ``drc`` among them) did not run on
that layout. Sign-off's ``electrical``
and ``slack`` groups then passed on the fixed layout::

   PASS  electrical   13 of 13 items passed, 594 s
   PASS  slack        42 of 42 items passed, 594 s

=========================================  ===============  ===============
figure                                     aee3a8c          fdf37ca
=========================================  ===============  ===============
sign-off ``electrical``                    11 of 13         13 of 13
pins over the slew limit, SS, func/shift   21 / 21          0 / 0
worst slew at SS, ps (limit 320)           366.5            219.1
sign-off ``slack``                         42 of 42         42 of 42
standard cells                             100,380          100,382
hold buffers                               3,247            3,248
setup WNS at SS (ECO round), ps            +45.2            +39.2
hold WNS at FF alone (ECO round), ps       +6.2             +6.1
slew misses counted by the ECO round       0                0
=========================================  ===============  ===============

The fix added two cells. Setup at SS moved by 6 ps, since the route was
built again from the clock tree.

Checks
------

The floorplan and scan check and the own scan check take as unused spares
the ``spare_*`` registers whose clock, SI and SE are on their island's tie
net (commit 65050a4). On the layout with spares, from the floorplan and scan
check and from the own scan check on the final netlist::

   PASS every functional scan flop on a chain (17444 of 17444)
   PASS unused spare registers off the chains: 174 found in 58 islands
   PASS every chained flop has CLK and SE off the tie cells
   scan order: 174 unused spare registers in 58 islands, 0 of them listed                     PASS
   scan order: 17444 functional scan flops in the netlist, 17444 of them listed, 0 listed but absent PASS

Each check was shown to fail on two bad inputs. The floorplan and scan check
failed on a DEF where one functional flop is cut out of its chain and on one
where spare ``spare_20_2`` is stitched into a chain::

   FAIL every functional scan flop on a chain (17443 of 17444), first missing u_pilot.x2_start_q[96]$_DFFE_PP_
   FAIL every chained flop has CLK and SE off the tie cells: 1 on a tie, first spare_20_2 (CLK, SE)

The own scan check failed on an order file that leaves out one functional
register, and on a netlist where the clock pin of ``spare_20_2`` is on a
gated clock net of engine 0, which makes it a register that must be on a
chain::

   scan order: 17444 functional scan flops in the netlist, 17443 of them listed, 0 listed but absent, first missing u_accum.read_select[0]$_DFFE_PP_ FAIL
   scan order: 17445 functional scan flops in the netlist, 17444 of them listed, 0 listed but absent, first missing spare_20_2 FAIL

The scan shift check passed through all 16 chains on the final netlist of
commit aee3a8c (``SCAN PASS``). ``make handoff`` wrote the spare map from
the final DEF and read it back against the DEF with 0 misses::

   spare map: 58 islands, 1160 cells (20 to 20 an island), 1160 unused, 0 used  PASS
   DEF spares 1160, in the map 1160, missing from the map 0, not in the DEF 0                           ok
   readback: 0 misses  PASS

The spare map was shown to fail on a DEF with no spares, on one with an
unplaced spare, and on a map with a row missing::

   spare map: ... holds no spare cells (spare_<island>_<n>)  FAIL
   spare map: spare spare_7_3 has no placement the map can read: - spare_7_3 SDFHx1_ASAP7_75t_R + UNPLACED ;  FAIL
   DEF spares 1160, in the map 1158, missing from the map 2, not in the DEF 0, first spare_12_5         MISS

Early sign-off on the placed DEF with spares passed (``placement`` 2 of 2,
``exceptions`` 3 of 3, ``constrained`` 19 of 19, ``sdc`` 20 of 20). The 174
spare registers have their clock pins on a tie net, and the timer's check of
unclocked registers needed no entry for them.

Equivalence
-----------

Both proofs ran on the layout of commit aee3a8c. ``make equiv`` proved the
placed netlist equal to the RTL in 2 min 34 s. That proof leaves registers
free, and the spares are logic that reaches no output, so they need no
pairing. The checker dropped only the 3,775 tap cells::

   Verdict: EQUIVALENT (exit 0): ... instances dropped: 0 in the golden, 3775 in the candidate

``make equiv-routed`` proved the routed netlist equal to the placed one,
register by register and paired by name. The placed netlist already holds the
spares, so each spare register is paired with itself. The checker dropped the
3,775 taps and the 23,406 decap cells of the routed netlist::

   Verdict: EQUIVALENT (exit 0): ... instances dropped: 3775 in the golden, 27181 in the candidate

Clock tree
----------

The clock report on the layout of commit aee3a8c meets every limit. The fix
did not touch the clock tree.

===============================  ==============  ==============
figure (ps)                      1.0 (fec4ef9)   1.1
===============================  ==============  ==============
``clk`` insertion, SS            363.4           365.3
``clk`` skew, SS                 42.1            44.3
``clk`` skew, FF                 44.0            53.7
``ctl_clk`` insertion, SS        362.9           358.5
``ctl_clk`` skew, SS / FF        2.6 / 2.6       2.6 / 2.5
===============================  ==============  ==============

The skew at FF is set by the engine buffers, whose clock offset from the
``clk`` registers is +22.4 ps there (-13.0 ps at SS). It leaves 6.3 ps below
the limit, which a fix that hangs a spare register on a leaf must keep in
mind.

Recording run
-------------

A recording run of sign-off on the layout of commit fdf37ca (``record-1.1``,
four jobs, 41 minutes) passed every check that applies and wrote its 17
figures to ``runs/signoff.csv``. Some of the checks, the verdict and the
figures::

   PASS  lvs          7 of 7 items passed, 265 s
   PASS  electrical   13 of 13 items passed, 697 s
   PASS  slack        42 of 42 items passed, 699 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  equiv        6 of 6 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=3 bench_tile_interval=346 bench_cycles=49496 synth_cells=89336 die_area_um2=48876 core_area_um2=46873 cell_area_um2=14899 wire_length_um=6.92e+05 power_mw=181.26 period_ns=0.952 setup_slack_ns=0.04686 hold_slack_ns=0.006533 timed_endpoints=74254 exceptions=8 excepted_endpoints=18 max_delays_ns=10.952 engine_cycles_per_tile=1038
   SIGNOFF PASS tni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ===============  ===============
figure                                    1.0 (fec4ef9)    1.1 (fdf37ca)
========================================  ===============  ===============
worst setup slack, ps                     +17.4            +46.9
worst hold slack, ps                      +8.9             +6.5
cell area, um2                            14,752           14,899
wire length, um                           695,636          691,995
power on the workload, mW                 181.07           181.26
IR drop, VDD / VSS                        1.33% / 1.25%    1.33% / 1.25%
timed endpoints                           74,254           74,254
synthesized cells                         89,336           89,336
========================================  ===============  ===============

The worst hold slack is at FF in ``func`` (6.5 ps). Sign-off's ``equiv``
proved the routed netlist, spares included, equal to the synthesized one
(109 of 109 outputs and 17,480 of 17,480 registers' next states), and
``rtl`` rests 1,420 of 54,825 compare points on random cycles (1,419 in 1.0).
The DRC deck ran on 103 of the die's 512 windows.

Not run
-------

* ``make equiv``, ``make equiv-routed``, the clock report, the scan shift
  check and the hand-off were run on the layout of commit aee3a8c, not on
  that of fdf37ca. The fix changed only the route and two cells on the scan
  enable's nets.
* The four-state reset check did not run on either layout with spares.
* The 11 x 6 trial stopped at placement, so none of its later figures exist.
* The first recording run was stopped before it wrote its figures, so its
  row in the table of runs gives only the cell area, from the final DEF.
