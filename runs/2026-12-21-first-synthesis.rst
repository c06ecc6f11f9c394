First full-size synthesis
=========================

Every unit had landed at commit ``4eeade1``, so we synthesized the block at
full size with the default of 6 engines and then at 4 and 3 to set ``ENGINES``.
The libraries are the SS RVT and LVT views with the register policy that keeps
every RTL register, so the counts include the roughly 5% that this costs.
Cells are counted by instance path in the flat netlist (``unit_cells.txt``);
``top`` is the port buffers and tie cells.

Cells per unit
--------------

=============  =========  =========  ================
unit           6 engines  4 engines  3 engines
=============  =========  =========  ================
u_re_in            3,728      3,724             3,738
u_pilot            7,901      7,825             8,086
u_corr            21,875     21,851            23,847
g_engine[k]       12,965     13,208  13,007 to 13,129
u_accum            5,867      5,575             5,566
u_rank             6,804      6,759             6,673
u_res_out            835        835               850
u_regs             1,955      1,943             1,981
u_clk_rst             34         34                33
top                   24         26                28
total            126,813    101,404            89,997
=============  =========  =========  ================

Without the engines the block is about 49,000 cells, and each engine adds about
13,000, where the outline was first sized for 9,500. The correlator is 22,000
to 24,000 against an estimate of 14,000.

Choice of ENGINES
-----------------

Three engines give 89,997 cells, 2,000 from the planned 88,000, and four give
101,404. Both are under the 110,000 that one sign-off run can take on this
machine, so the range needs no extension below 3. We set ``ENGINES ?= 3`` in
the Makefile. The sign-off bench and RTL check use the default in
``rtl/tni.sv``, which was 6 at this run and has since been set to 3 as well. With 3 engines the tile interval becomes
about 1,050 / 3 = 350 cycles, as the size parameter intends.

Timing at synthesis
-------------------

The synthesis estimate (wires and tree by estimate, ideal clocks)::

  6 engines: 126813 cells ... the clock of 952 ps is missed by 159 ps, at clk
             latest path u_corr/beat_data_q[50] to u_corr/corr_im_q[22]
  4 engines: 101404 cells ... the clock of 952 ps is missed by 225 ps, at clk
             latest path u_corr/beat_data_q[33] to u_corr/corr_im_q[191]
  3 engines:  89997 cells ... the clock of 952 ps is met with 16 ps to spare
             latest path g_engine[1].u_engine/u_mac.mult_a_q[1][0] to
             g_engine[1].u_engine/u_mac.g_mult[1].u_mult.low_q[23]

The correlator's accumulation from the beat registers into ``corr_re_q`` and
``corr_im_q`` is at the edge of the clock. It meets at 3 engines, where the correlator came
out 2,000 cells larger, and misses by 159 and 225 ps in the other two runs. When one path misses this far, synthesis relaxes the
whole clock, so this path needs another pipeline stage before the layout can
be trusted to close. The next paths at 3 engines are the input
``m_axis_res_tready`` into ``u_res_out`` (45 ps to spare) and the reset gating
of ``m_axis_res_tvalid`` (66 ps).

Checks
------

Only ``DFFHQNx1``/``x2`` flops (which have the ``SDFH`` scan twin), the two
asynchronous-clear flops of the reset synchronizer and the 8 instantiated clock
gates are in the netlist. There is no SLVT cell, because synthesis does not
read SLVT. The early sign-off on the 3-engine netlist passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` (35,507 timed endpoints). The netlist is
proved equal to the RTL at 3 engines; the record of the equivalence run says
how.

Not checked here: any layout figure (hold, overflow, DRC), the 4- and
6-engine netlists' equivalence, and timing other than the synthesis estimate.
