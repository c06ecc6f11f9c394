The last setup misses of tni6
=============================

After release 2.0's run, the flat timing across both levels missed setup
at SS in ``func`` by 4.5 ps at one endpoint, ``u_accum.fill_sums[759]``,
while sign-off's own slack on the same layout read +7.4 ps (run record
"Release run of 2.0"). The top's ECO round had left three endpoints under
zero in its own timing (WNS -7.6 ps, TNS -13.3 ps), and a second round of
the repair changed no cell.

The path
--------

The flat session's worst path (SS, ``func``, ps), from
``u_accum.term[2]`` to ``u_accum.fill_sums[759]``:

======================================  ======  =====================================
point                                   time    note
======================================  ======  =====================================
launch clock at ``term[2]``              366.8   east gate ``u_icg_east`` branch
data path, 18 stages                     847.6   LVT adder cone, two FAx1 carries
capture clock at ``fill_sums[759]``      292.9   ``u_sum_gate`` branch, +26.6 CRPR
setup time                               33.0
slack                                    -4.5
======================================  ======  =====================================

The two registers sit on two gated branches of the accumulator whose
arrivals differ by 74 ps, and the four builds of the east clock tree (run
record "The east end of the tni6 clock tree") moved that difference without
closing it. The data path is an adder cone in LVT; the top's flow keeps
SLVT for the clock tree (``dont_use_cells`` in the top's settings), so the
repair could size cells but not change their Vt, and had no size left that
gained.

The fix
-------

The ECO round (``derivative/top/eco.tcl``) gained a last step after its
detailed route: while any setup path at SS lies under 10 ps in the round's
own timing, the cell with the largest stage delay on the worst of them goes
to its SLVT twin, one cell at a time. The twins have the same footprint and
pins, so no wire moves and the round's parasitics still hold. Registers keep
their Vt, since they also launch the scan and hold paths. The 10 ps margin
covers the differences between this session's extraction and those of the
flat check and sign-off, which read the worst paths 3 to 15 ps apart on the
released layout.

The round swapped 9 cells: ``u_accum._08143_`` (OA33x2), ``remap10603``
(AND5x1), ``u_accum._09299_`` (OA331x1), ``u_pilot._13926_`` (FAx1),
``u_pilot._10905_`` (OR4x2), ``u_accum._09568_`` (FAx1),
``u_pilot._12174_`` (OR4x1), ``u_pilot._10778_`` and ``u_pilot._10781_``
(AO332x1).

Results
-------

The top rebuilt from its floorplan with ``make tni6-final`` (18 min, final
DEF sha256 ``512c1152...``; every stage before the ECO round equals the
released build's):

==========================================  ============  ============
figure                                      release 2.0   this build
==========================================  ============  ============
ECO round, setup WNS at SS, ps              -7.6          +11.8
ECO round, setup TNS at SS, ps              -13.3         0.0
ECO round, FF hold WNS (FF alone), ps       +5.5          +5.5
flat timing, func SS setup, ps              -4.5          +12.0
flat timing, func TT / FF setup, ps         (met)         +146.1 / +217.3
flat timing, func SS / TT / FF hold, ps     (met)         +24.5 / +16.1 / +8.8
flat timing, shift SS / TT / FF hold, ps    (met)         +26.1 / +16.3 / +8.8
top SLVT cells                              703           712 of 59,586
block SLVT cells (``make tni6-ratios``)     0.71%         0.72%
==========================================  ============  ============

The worst flat setup path is now ``m_axis_res_tready`` into
``u_res_out.out_data[58]`` at +12.0 ps; ``fill_sums[759]`` is at +18.8 ps.
``make tni6-checks`` passed in full on this build: flat timing 0 misses,
the clock report (SS ``clk`` 359.9 ps insertion, 49.0 ps skew), the scan
order and shift through 16 chains, and the layout ratios. Sign-off's
``placement``, ``size``, ``routing`` and timing groups passed on it
(setup +22.9 ps, against +7.4 ps on the released layout; hold +3.9 ps at
FF, unchanged), and that run renewed their figures in ``runs/signoff.csv``
with ``--record``: wire length 777,550 um and 14 excepted endpoints, the
figures that the release run of 2.0 had found over the record.
