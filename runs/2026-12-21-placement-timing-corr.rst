Placement timing of the correlator
==================================

The first placement of the three-engine netlist missed ``clk`` by up to
339.1 ps, and 661 of the 952 failing endpoints were in the correlator. Every
one of them started at ``u_corr.beat_data_q``, the single register that held
the beat for the sums of all 16 cells and for the energy squares. The worst
path went through the S and D adders, then 580 ps of the placer's buffers
to reach the 16 cells, then the sign selection and the accumulator's adder::

     17   22.6  127.2  109.7  706.9 ^ load_slew11963/Y (BUFx3_ASAP7_75t_R)
      1    1.1   25.2   75.5  782.4 ^ u_corr._38688_/Y (AO32x1_ASAP7_75t_L)
     ...
                            1220.5   data arrival time
                            -339.1   slack (VIOLATED)

Fix
---

Each group of four cells now reads the beat and its own pilot bits into
registers of its own (``g_group[g].beat_q`` and ``pilot_q``), next to
``beat_data_q`` and in the same cycle, and the signed terms of every cell are
registered (``re_term_q``, ``im_term_q`` and the negate bits) before the
accumulators. That alone left the accumulators at -159 ps, because synthesis
builds their adders as ripple chains and the placer put the upper bits of
some accumulators 160 um from the lower ones. So each accumulator now adds in
three bytes, and the carry out of a byte enters the next byte a cycle later.
An empty beat takes the pilot 1 - j in the group registers, because with
1 + j its terms add -1 + 1 and would leave a carry pending when the sums
shift out.

The energy's byte products are registered before their sum, because that
stage alone reached 1,026 ps at placement.

The correlations are therefore complete three cycles later than before, and
the exponent's rotation now starts three cycles after the send. The Gram,
the send and the next tile's read keep their cycles, so a tile still takes
107 cycles with the engine holding its write port 32 cycles a record.

Results
-------

Both placements are of three-engine netlists at SS in ``func``, with ideal
clocks and placement parasitics. The run after the fix was made on the
repository at ``f097c97`` with only the new correlator, in its own build
folder, because other units were being changed at the same time.

===============================  ===============  ===============
                                 before           after
===============================  ===============  ===============
cells (whole design)             87,741           89,209
cells in ``u_corr``              not recorded     23,022
clk WNS                          -339.1 ps        -286.8 ps
clk TNS                          -131,878.6 ps    -2,449.7 ps
clk failing endpoints            952              55
failing endpoints in ``u_corr``  661              0
worst ``u_corr`` slack           -339.1 ps        +17.3 ps
===============================  ===============  ===============

The worst correlator path is now the energy's first stage, from
``u_corr.beat_data_q[49]`` to ``u_corr.cross_product_q[66]`` (+17.3 ps, about
864 ps of arrival). The accumulators and the term registers have more slack
than that. The remaining 55 endpoints start at ``s_axis_re_tuser`` and
``s_axis_re_tvalid`` (45), in ``u_accum`` (7) and in ``u_rank`` (3), and the
worst path runs from ``u_accum.closed_set`` to ``u_rank.mk[11]``.

The unit test of the correlator passes at 6 and 3 engines with seeds 1 and 2,
and Verilator's lint of the unit gives no warning of its own.

Unchecked
---------

The energy's first stage ends above the 800 ps of arrival that we want to
keep for the clock tree. Equivalence with the netlist, the top-level bench
and a comparison with the reference model were not run on this change.
