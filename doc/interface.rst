Poggibonsix-TNI interface
=========================

This document gives what is seen at the ports and registers of ``tni``,
fully enough to verify the block from. The function behind it is in the
Poggibonsix-TNI specification.

Ports
-----

=========================  ====  ======  =========  ====================================================
port                       dir   width   clock      function
=========================  ====  ======  =========  ====================================================
``clk``                    in    1                  1.05 GHz, south-west corner
``rst_n``                  in    1       async      hard reset, active low
``s_axis_re_tdata``        in    64      clk        RE0 I [15:0], Q [31:16], RE1 I [47:32], Q [63:48]
``s_axis_re_tvalid``       in    1       clk
``s_axis_re_tready``       out   1       clk        registered
``s_axis_re_tlast``        in    1       clk        32nd beat of a tile
``s_axis_re_tuser``        in    1       clk        first beat of a window
``m_axis_res_tdata``       out   64      clk        registered, result beats (specification, result stream)
``m_axis_res_tvalid``      out   1       clk        registered
``m_axis_res_tready``      in    1       clk
``m_axis_res_tlast``       out   1       clk        registered, last beat of a window's packet or an abort beat
``s_axil_awaddr``          in    12      ctl_clk
``s_axil_awvalid``         in    1       ctl_clk
``s_axil_awready``         out   1       ctl_clk    registered
``s_axil_wdata``           in    32      ctl_clk
``s_axil_wstrb``           in    4       ctl_clk
``s_axil_wvalid``          in    1       ctl_clk
``s_axil_wready``          out   1       ctl_clk    registered
``s_axil_bresp``           out   2       ctl_clk    registered
``s_axil_bvalid``          out   1       ctl_clk    registered
``s_axil_bready``          in    1       ctl_clk
``s_axil_araddr``          in    12      ctl_clk
``s_axil_arvalid``         in    1       ctl_clk
``s_axil_arready``         out   1       ctl_clk    registered
``s_axil_rdata``           out   32      ctl_clk    registered
``s_axil_rresp``           out   2       ctl_clk    registered
``s_axil_rvalid``          out   1       ctl_clk    registered
``s_axil_rready``          in    1       ctl_clk
``ctl_phase``              out   1       clk        high in the clk cycle that ends on a ctl_clk rise,
                                                    and through a hard reset
``scan_en``                in    1                  scan shift enable, opens the functional clock gates
``test_mode``              in    1                  test mode: bypasses the reset synchronizer, opens the divider
``scan_in``                in    16                 scan chain inputs
``scan_out``               out   16                 scan chain outputs (driven 0 in the RTL, the last
                                                    flop of each chain in the layout)
=========================  ====  ======  =========  ====================================================

No input has a combinational path to an output. Every ready and valid output
comes from a register, gated only by its domain's reset. Input and output
budgets at the SoC's side: 400 ps for the RE stream, 500 ps for the result
stream and ``ctl_phase``, 800 ps for AXI4-Lite, each counted from the mean
clock arrival at the block's registers.

In functional mode ``scan_en`` and ``test_mode`` must be 0.

Every handshake output closes on the edge at which the logic behind it
enters reset. After ``rst_n`` falls that is the first ``clk`` edge for the
streams and up to the second ``ctl_clk`` edge for the register bus. A
transfer that completes on that edge is taken by logic that is not yet in
reset and is then lost with the rest of its domain's state.

RE stream
~~~~~~~~~

A beat is taken when ``tvalid`` and ``tready`` are both high. ``tready`` is
low during either reset, while the next beat would start a tile and all 16
tile slots of the input buffer are in use (while the input seeks, the next
beat counts as a tile's first), and while the next beat would start a window
(the input is seeking, or the previous window is complete) and the window
queue is full. A tile's slot is taken by its first beat, so the beats of the
tile that fills the buffer are still accepted. ``tready`` may be high with
``tvalid`` low. Beats dropped while seeking are taken (``tready`` high) and
discarded, and each sets ``STATUS.DROPPED``.

Result stream
~~~~~~~~~~~~~

``tvalid`` stays high and ``tdata`` and ``tlast`` stay unchanged until the beat
is taken, soft reset included. On a hard reset ``tvalid`` falls on the first
``clk`` edge after ``rst_n`` falls.

AXI4-Lite
~~~~~~~~~

At most one write and one read are in progress. A write is accepted on the
first ``ctl_clk`` edge that sees both ``awvalid`` and ``wvalid`` high: the
register changes on that edge, ``awready`` and ``wready`` then rise together
for one cycle to complete the handshake, and ``bvalid`` rises on the
``ctl_clk`` edge that completes it. The next write can be accepted from the
``ctl_clk`` edge after the one that takes ``bvalid``. Reads alike, with
``arready`` for one cycle and ``rvalid`` rising on the ``ctl_clk`` edge that
completes it. ``wstrb`` selects the bytes written, so ``CTRL`` and ``STATUS``
act only when ``wstrb[0]`` is set. Addresses are byte addresses of 32-bit
registers; bits [1:0] are ignored. An address with no register returns
``SLVERR`` (``2'b10``) and reads as 0. Every other access returns ``OKAY``, a
write to ``ID`` or ``CONFIG`` included, which changes nothing.

When a read and a write of the same register are accepted on the same
``ctl_clk`` edge, the read returns the value from before the write.

Registers
---------

==========  ================  ======  =======================================================================
address     name              access  fields
==========  ================  ======  =======================================================================
0x000       ``ID``            RO      ``[31:0]`` 0x544E4902
0x004       ``CTRL``          WO      ``[0] COMMIT``, ``[1] SOFT_RESET``: write 1 to act; reads as 0
0x008       ``STATUS``        RW1C    ``[0] FRAMING``, ``[1] ABORTED``, ``[2] DROPPED`` (sticky, write 1
                                      to clear); ``[8] QUEUE_FULL``, ``[9] RESETTING`` (read only)
0x00C       ``CONFIG``        RO      ``[3:0] ENGINES``, the number of solver engines (3 in releases 1.x, 6 in
                                      the six-engine derivative)
0x010       ``WINDOW_TILES``  RW      ``[8:0]`` tiles a window, 1 to 256; 0 and values above 256 act as 256
0x014       ``DELTA``         RW      ``[14:0]`` diagonal loading D (A = G + D/64 I); values above 24,576
                                      act as 24,576
0x018       ``SEQ``           RW      ``[1:0] KIND`` (0 LTE CRS, 1 NR SSS, 2 NR PBCH DMRS, 3 acts as 0),
                                      ``[4] NCP`` (LTE: 1 normal, 0 extended cyclic prefix),
                                      ``[12:8] NS`` (LTE slot 0 to 19; other values enter ``c_init`` as written),
                                      ``[19:16] L`` (LTE symbol 0 to 13; other values enter ``c_init`` as written),
                                      ``[26:24] ISSB`` (NR SS block index 0 to 7)
0x01C       ``PILOTS``        RW      ``[8:0] COUNT`` (pilot REs an occurrence, 1 to 256; 0 and values above 256 act as 256),
                                      ``[23:16] START`` (first sequence index)
0x040+4k    ``CELLk``         RW      ``[9:0] ID`` of candidate cell k, k from 0 to 15
==========  ================  ======  =======================================================================

Every RW register resets to 0, as do the sticky ``STATUS`` bits. Unused bits
read as 0 and ignore writes. The RW registers hold the *written* settings;
``CTRL.COMMIT`` copies ``WINDOW_TILES``, ``DELTA``, ``SEQ``, ``PILOTS`` and all
``CELLk`` into the committed set that the next windows take. The committed
set resets to the RW registers' reset values as they act, so a window started
without any commit uses them (``WINDOW_TILES`` and ``PILOTS.COUNT`` of 0 act
as 256).

``STATUS.DROPPED`` is set by every beat that the input takes and discards.
That is each beat taken while the input seeks after a hard or soft reset, and
the beat without ``tuser`` that follows a complete window, which sets
``STATUS.FRAMING`` as well and starts a new search. A beat that belongs to a
window never sets it, even one with a misplaced ``tuser`` or ``tlast``. Like
``FRAMING``, it is cleared only by a hard reset or by writing 1 to it with
``wstrb[0]`` set. A soft reset keeps it. A soft reset can cut short the event
of a beat taken just before it, for ``FRAMING`` and ``DROPPED`` alike. The
input enters the soft reset on the ``clk`` edge after the ``ctl_clk`` edge
that accepts the ``SOFT_RESET`` write. A beat taken on the ``clk`` edge at
which the input enters the soft reset sets neither bit, and one taken on the
edge before sets its bit only if the ``clk`` edge after the reset begins is a
``ctl_clk`` edge.

``STATUS.QUEUE_FULL`` reads 1 while all four window queue entries are in use.
``STATUS.RESETTING`` reads 1 from the first ``ctl_clk`` edge after a
``SOFT_RESET`` write until the ``clk`` domain, the output included, has left
its soft reset, and 0 from the third ``clk`` edge after that. A soft reset
that sends an abort beat sets ``STATUS.ABORTED`` no later than ``RESETTING``
clears, so one read never shows both clear after such a reset.

This map is register revision 2. Revision 1, the design as first released,
differs in two places only: ``ID`` reads 0x544E4901, and ``STATUS[2]`` reads
0 and ignores writes.

Where requests meet
-------------------

=============================================  ==============================================================
requests                                       outcome
=============================================  ==============================================================
register writes and ``CTRL.COMMIT``            ordered by the bus; a commit takes every write whose response
                                               came before it
``CTRL.COMMIT`` and a tuser beat on one edge   the window takes the previous committed set
``COMMIT`` and ``SOFT_RESET`` in one write     both act; the committed set is updated, the clk domain resets
write and read of one register on one edge     the read returns the old value
``STATUS`` event and its clear on one edge     the event wins and the bit stays set. A dropped beat whose
                                               event reaches the edge of a write of 1 to ``DROPPED`` leaves
                                               it set
input writer and correlator on one bank pair   the writer wins; the correlator waits a cycle
regenerator and correlator on one pilot SRAM   the correlator wins; the regenerator waits a cycle
correlator record and engine result writes     the engine wins; the record's last stage holds its word
a window's first beat and a full window queue  the beat waits (``tready`` low) until an entry is released
soft reset and a pending result beat           the beat stays as it is until taken; then an abort beat if the
                                               packet is open (specification, soft reset of the output)
=============================================  ==============================================================

Six-engine derivative
---------------------

The six-engine derivative (release 2.0, level ``tni6``) has the ports,
budgets and register map of this document, at register revision 2. What is
seen at them differs in these ways only:

* ``CONFIG.ENGINES`` reads 6, so software can tell the derivative apart.
* In sustained operation the block takes a tile every 176 cycles or fewer,
  against about 350 with three engines, so a source that sends at a given
  rate meets backpressure later. Tile ``s`` still goes to engine
  ``s mod ENGINES``, and results still commit in tile order.
* The scan chains run through the engines' segments as well. Every chain
  holds 1,487 or 1,488 flops, against 1,132 in release 1.2, and chain 1
  holds the ``ctl_clk`` flops together with ``clk`` flops (``make
  tni6-scan`` on the layout of run record "First pass of the six-engine
  top").

Because tiles are dealt to the engines in turn, the input does not take
them evenly. In the testbench's workload every engine took 1,048 cycles a
tile, so the input took six tiles in every 1,048 cycles, and the first
beats of successive tiles were 561, 103 and four times 96 cycles apart. A
rate measured over a number of tiles that is not a whole number of rounds
of six can therefore read high or low. Measured over whole rounds, the
workload gives 175 cycles a tile (174.7), and the testbench reads
``CONFIG.ENGINES`` as 6 after power-on (run record "Six-engine derivative:
bench, coverage and mutants on the copy").

The engines' own ports lie inside the block. The specification's section
"Six-engine derivative" gives them.
