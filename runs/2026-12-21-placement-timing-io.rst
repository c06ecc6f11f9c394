Placement timing: RE input, result output, pilot regenerator
=============================================================

The placed three-engine netlist of commit 9a8edf8 missed ``clk`` (952 ps) by
up to 339 ps on 952 endpoints at SS in ``func`` mode (ideal clocks, placement
parasitics). Most of them were in the correlator, which is being reworked
separately. This record covers the paths of the RE input, the result output
and the pilot regenerator, and the engines' paths as they came out in the
same run.

Causes and fixes
----------------

In the RE input every failing path started at ``s_axis_re_tvalid``. With its
400 ps input delay, the beat's valid went into ``tready_q``, the beat and
tile counters, the descriptors and the enables of the four window queue
entries (214 bits each) in its own cycle::

    -75.5  u_re_in.tready_q$_SDFF_PP1_/D      s_axis_re_tvalid
    -33.9  u_re_in.tile_q[7]$_DFFE_PP_/D      s_axis_re_tvalid
    -22.7  u_re_in.queue_q[3][63]$_DFFE_PP_/D s_axis_re_tvalid

The beat is now taken into an input register, and framing, counting and the
buffer write work from that register one cycle later. ``tready`` cannot
simply follow the register, because it must fall on the edge that fills the
buffer or the window queue. We therefore prepare, from registers, the next
``tready`` for a beat that is stored and for one that is not, and the port's
``tvalid`` and ``tuser`` only pick one of them. The next free queue entry
follows the committed set until its window starts, so a ``tuser`` beat still
takes the set that was committed when it was accepted, not the one a cycle
later. The port's rules are unchanged, and the unit's other outputs (tiles
started and complete, descriptors, framing event, buffer writes) come one
cycle later.

The result output's path from ``m_axis_res_tready`` (synthesis estimate
-65 ps) went through the landing decision, a mux and a 9-bit compare into
``request_valid``. Both compares are now made ahead, and ``tready`` selects.

In the pilot regenerator ``position_q`` and ``advance_left_q`` went through
the wrap and step compares into the select of all 16 cells' ``x2_q``
(496 flops)::

    -30.6  u_pilot.x2_q[471]$_DFFE_PP_/D  u_pilot.position_q[0]$_DFFE_PP_/QN
    -21.4  u_pilot.x2_q[412]$_DFFE_PP_/D  u_pilot.advance_left_q[5]$_DFFE_PP_/QN

The compares are now made on the next index and count and kept in four
flags, so only a flag and the phase reach the select.

The engines were not changed.

Results
-------

Synthesis gave 87,911 cells (the RE input grew from 3,731 to 3,975 cells for
the 66 bits of the input register and the look-ahead, the result output from
846 to 869 and the pilot regenerator from 8,002 to 8,149), and placement
took 91 s on 4 threads. The worst path of each unit after placement, at SS in
``func`` mode:

=====================  ==================  ==================
unit or port           before (ps)         after (ps)
=====================  ==================  ==================
RE input               -75.5 (239 ends)    +84.2
``m_axis_res_tready``  -65 (synthesis)     +84.9
result output          not reported        +58.0
pilot regenerator      -30.6 (31 ends)     +20.1
engines                -24.2 (21 ends)     +8.1
whole ``clk``          -339.1 (952 ends)   -49.1 (19 ends)
=====================  ==================  ==================

The latest arrival from the RE stream is now 796 ps (``tuser`` to
``tready_q``, 400 ps of it the input delay), and from ``m_axis_res_tready``
also 796 ps.

What remains
------------

The 19 endpoints still failing are 18 in the correlator (worst -49.1 ps,
``u_corr.g_group[0].difference_q[12]`` to ``u_corr.corr_im_q[44]``) and one
in the accumulator (-43.5 ps, ``u_accum.closed_set`` to itself). The netlist
included the correlator's rework as it stood in the working tree at the time,
so the whole-block figures are not those of any one commit. The engines'
paths passed in this run without a change, by +8.1 ps, so they may fail
again as the placement moves. The pilot regenerator's worst path (+20.1 ps)
now runs through the load pipeline's ``N_ID / 3`` product. The unit tests of
the RE input, the result output and the pilot regenerator pass, and the RTL
passes a Verilator lint of the whole design with no new warning. No
equivalence proof and no clock tree were run on this netlist.
