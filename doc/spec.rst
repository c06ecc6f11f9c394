Poggibonsix-TNI specification
=============================

Poggibonsix-TNI finds the strongest interfering cells in an LTE or NR scan.
For each tile of 64 received resource elements (REs) it correlates the REs
against the pilots of 16 candidate cells, solves the cells' least-squares
powers with a Cholesky solver, accumulates per-cell energy over a measurement
window, ranks the 8 strongest cells by wideband energy and sends their
per-tile carrier-to-interference ratio (C/I) in dB on the result stream. It
is one flat ASAP7 block, ``tni``, closed at 1.05 GHz at the SS corner
(0.63 V, 100 C).

This specification is what the RTL, the reference model and the testbench
are written from. Ports and registers are listed in the Poggibonsix-TNI
interface; this document gives the function, the number formats, the timing
budgets and the physical plan.

.. contents::
   :local:
   :depth: 2

Overview
--------

A tile moves west to east through the units below. Every unit after the
input is sized for one tile per 150 cycles (the rate of 7 engines), so only
the solver engines set the rate.

============================  =================  =====================================
unit                          module             memories
============================  =================  =====================================
RE input and window queue     ``tni_re_in``      4 x ``fakeram7_256x32`` (input buffer)
pilot regenerator             ``tni_pilot``      4 x ``fakeram_256x64`` (pilot ring)
correlator and Gram           ``tni_corr``       none
solver engines (``ENGINES``)  ``tni_engine``     2 x ``fakeregfile_128x64`` each
power accumulator             ``tni_accum``      6 x ``fakeram_256x128``
ranker and C/I mapper         ``tni_rank``       2 x ``fakeram_256x64``
result output                 ``tni_res_out``    none
register file                 ``tni_regs``       none
clocks and resets             ``tni_clk_rst``    none
============================  =================  =====================================

``ENGINES`` is the size parameter, accepted from 3 to 7. The sustained tile
interval is about 1,050 cycles divided by the engine count, and the rate goal
is ``tile_interval x ENGINES <= 1056``. The plan's 6 engines were estimated at
88,000 cells, but the first full synthesis gave 129,000 at 6, 101,000 at 4
and 90,000 at 3 (run record "First full-size synthesis"), so the block is
built with 3, the count nearest 88,000. Its tile interval is about 350
cycles. The six-engine derivative of release 2.0 builds 6 engines in two
levels (section "Six-engine derivative").

A *tile* is 32 input beats of two REs. A *window* is ``WINDOW_TILES``
consecutive tiles (1 to 256) whose per-cell energies are summed for ranking.
Windows start on an input beat with ``tuser`` set.

Windows and settings
--------------------

Software writes the window settings (the 16 cell IDs in ``CELL0`` to
``CELL15``, ``DELTA``, ``WINDOW_TILES``, ``SEQ`` and ``PILOTS``) and then sets
``CTRL.COMMIT``. The commit copies the written settings into the *committed
set*. The committed set stays until the next commit, and every window that
starts afterwards uses it. A window start between two register writes
therefore never sees a mix of old and new settings.

Every accepted ``tuser`` beat copies the committed set into a four-entry
window queue. Windows are numbered from 0 at reset, and window ``n`` takes
entry ``n mod 4``. A beat that would start a window is held off
(``s_axis_re_tready`` low) while the queue is full. Every tile carries the
number of its queue entry, and each unit reads its own window's entry, so up
to four windows can be in flight with different settings. A ``tuser`` beat
accepted on the same clk edge that a commit lands takes the previous committed
set.

A queue entry is needed only until the correlator has sent the record of the
window's last tile. The diagonal loading, the window's first and last tile
flags and the tile index travel with each tile record after that point.
Entries are released in order. Because an entry is freed at the correlator
and not at the ranker, windows of one tile still sustain the engine rate: the
input holds at most four such tiles ahead of the correlator, which is more
than the one tile that the correlator needs to stay busy.

``WINDOW_TILES`` accepts 1 to 256. A written value of 0, or above 256, is
taken as 256.

Pilots
------

Pilot sequences
~~~~~~~~~~~~~~~

Each cell's pilot for one RE is a QPSK point ``p = (1 - 2 bI) + j (1 - 2 bQ)``
held as two bits: bit 0 is ``bI`` and bit 1 is ``bQ``. The pilots are the
unnormalised sequences of the 3GPP standards, scaled by the square root of 2,
so ``|p|^2 = 2``. ``SEQ.KIND`` selects the sequence for the whole window, so
every cell of a window uses the same kind.

The Gold sequence ``c(n)`` of length-31 registers is that of TS 36.211,
Physical channels and modulation, section 7.2: ``x1`` starts at 1 followed by
30 zeros, ``x2`` starts at ``c_init``, and ``c(n) = x1(n + 1600) xor
x2(n + 1600)``.

================  ==================================================  =====================================================
``SEQ.KIND``      sequence                                            bits of element ``m``
================  ==================================================  =====================================================
0 (LTE CRS)       TS 36.211 section 6.10.1.1, ``c_init = 2^10 (7      ``bI = c(2m)``, ``bQ = c(2m + 1)``
                  (ns + 1) + l + 1)(2 N_ID + 1) + 2 N_ID + N_CP``
1 (NR SSS)        TS 38.211 section 7.4.2.3, ``d(n)`` from the two    ``bI = bQ = x0((n + m0) mod 127) xor x1((n + m1) mod 127)``
                  m-sequences ``x0``, ``x1``
2 (NR PBCH DMRS)  TS 38.211 section 7.4.1.4.1, ``c_init = 2^11        ``bI = c(2m)``, ``bQ = c(2m + 1)``
                  (ISSB + 1)(floor(N_ID / 4) + 1) + 2^6 (ISSB + 1)
                  + (N_ID mod 4)``
3                 taken as 0
================  ==================================================  =====================================================

``N_ID`` is the cell's ``CELLk.ID`` field. ``ns``, ``l``, ``N_CP`` and
``ISSB`` come from ``SEQ``. For the SSS, ``N_ID1 = floor(N_ID / 3)``,
``N_ID2 = N_ID mod 3``, ``m0 = 15 floor(N_ID1 / 112) + 5 N_ID2`` and
``m1 = N_ID1 mod 112``; both m-sequences start from ``x(6:0) = 0000001``, with
``x0(i + 7) = x0(i + 4) xor x0(i)`` and ``x1(i + 7) = x1(i + 1) xor x1(i)``.
The BPSK SSS value ``d = 1 - 2 (x0 xor x1)`` is placed on the QPSK point
``d (1 + j)``. This common 45 degree rotation of every cell in the window
cancels in the solve, and it gives the SSS the same ``|p|^2 = 2`` as the QPSK
pilots.

Which pilot an RE carries
~~~~~~~~~~~~~~~~~~~~~~~~~

A window holds successive occurrences of one pilot symbol: the same LTE CRS
symbol in successive frames, or the SSS or PBCH DMRS of successive SS blocks
of one beam. The upstream FFT side picks the pilot REs and sends them in
order of sequence index. RE ``k`` of tile ``t`` of the window (``k`` from 0 to
63, ``t`` from 0) has the running index ``n = 64 t + k`` and uses sequence
element

* ``m = START + (n mod P)`` for LTE CRS and PBCH DMRS, and
* ``(START + (n mod P)) mod 127`` as the SSS index.

``P`` (``PILOTS.COUNT``, 1 to 256, 0 and values above 256 taken as 256) is the number of pilot REs
in one occurrence, and ``START`` (``PILOTS.START``, 0 to 255) is the first
sequence index used. For LTE CRS at 20 MHz, ``P = 200`` and ``START = 10``
(``m' = m + 110 - 100``). For the SSS, ``P = 127`` and ``START = 0``, so an
occurrence's 127 REs are followed directly by the next occurrence and tile
boundaries may fall anywhere in it. An occurrence that does not fill a tile
is never padded: the next occurrence continues the tile.

All cells listed for one window must share one pilot position pattern. For
LTE CRS that is one frequency shift ``N_ID mod 6``; for PBCH DMRS it is
``N_ID mod 4``; every SSS uses the same subcarriers. Software groups the
candidate cells into windows by shift. A cell with another shift is
correlated on data REs and its energy reads as noise.

Input beat ``b`` of a tile carries RE ``k = 2b`` in ``tdata[31:0]`` and RE
``k = 2b + 1`` in ``tdata[63:32]``.

Pilot ring
~~~~~~~~~~

One 64-bit pilot word holds both REs of one beat for all 16 cells. Cell
``c``'s pilot for RE ``2b`` is at bits ``[2c + 1 : 2c]`` and for RE ``2b + 1``
at bits ``[32 + 2c + 1 : 32 + 2c]``. The four pilot SRAMs form a ring of 32
tile slots of 32 words: the tile with sequence number ``s`` (counted over all
accepted tiles since reset, modulo 32) uses SRAM ``s mod 4`` at addresses
``32 (s div 4) mod 256`` onwards. The regenerator works only on tiles whose
first beat has been accepted, so it is at most 16 tiles ahead of the
correlator and always uses the tile's own window entry. When the correlator
and the regenerator meet on one SRAM, the correlator wins and the regenerator
waits a cycle.

Input
-----

An input beat is two REs, each a 16-bit two's complement I in the low half and
Q in the high half of its 32 bits. ``tlast`` marks the 32nd beat of a tile and
``tuser`` the first beat of a window.

Input buffer
~~~~~~~~~~~~

The four 256x32 SRAMs hold 1,024 REs, which is 16 tiles. Buffer slot
``u = s mod 16`` (``s`` the tile's sequence number) uses bank pair
``u mod 2``: even REs in bank ``2 (u mod 2)`` and odd REs in bank
``2 (u mod 2) + 1``, at address ``32 (u div 2) + b`` for beat ``b``. A beat is
one write to each bank of its pair. When the writer and the correlator meet on
one bank pair, the writer wins and the correlator's read waits a cycle. A
burst is accepted at one beat per cycle while the buffer has a free slot, then
``s_axis_re_tready`` falls until the correlator frees one.

Window framing
~~~~~~~~~~~~~~

The input counts beats within a tile and tiles within a window, so tile
boundaries follow the beat count, not ``tlast``.

* *Seeking.* After a hard or soft reset the input drops beats (accepting and
  discarding them) until a beat with ``tuser``. That beat starts a window. A
  stream that resumes mid-tile therefore cannot shift the tile boundaries.
  Every dropped beat sets ``STATUS.DROPPED``.
* *Missing tuser.* When a window has received all its tiles and the next beat
  lacks ``tuser``, ``STATUS.FRAMING`` is set and the input goes back to
  seeking, dropping that beat (which sets ``STATUS.DROPPED`` too).
* *Early tuser.* A ``tuser`` on a beat that is not a window's first beat sets
  ``STATUS.FRAMING`` and is otherwise ignored: the beat belongs to the current
  window, which keeps its length. The next window starts at the first
  ``tuser`` beat that arrives after the current window is complete.
* *tlast mismatch.* ``tlast`` on a beat other than a tile's 32nd, or missing
  on the 32nd, sets ``STATUS.FRAMING`` and changes nothing else.

A window that is framed wrongly still passes through every unit and is
reported, so the stream of results keeps its structure. Its values are not
meaningful, and ``STATUS.FRAMING`` tells software so.

``STATUS.DROPPED`` tells software that beats were lost between windows. Only
a beat outside a window sets it, never one that a window stores, however it
is framed. Seeking after a reset raises no framing fault, so ``DROPPED`` is
the only sign of a stream that was joined mid-window. For example, if a
stream resumes after a soft reset 13 beats before its next ``tuser``, those
13 beats are dropped and only ``DROPPED`` is set.

Correlator and Gram
-------------------

For each tile the correlator reads the 32 beats from the input buffer and the
32 pilot words, one of each per cycle, and accumulates for every cell ``i``
and every pair ``i <= j`` (136 pairs):

* the correlation ``c_i = sum_n conj(p_i(n)) y(n)``, two 24-bit components
  (exact, since ``|c| <= 64 x 2^16``),
* the Gram entry ``G_ij = sum_n conj(p_i(n)) p_j(n) / 2``, two exact 8-bit
  integers from -64 to 64 (``G_ii = 64``), and
* the tile's total energy ``E_tot = sum_n (yI(n)^2 + yQ(n)^2)``, an exact
  38-bit integer.

After the 32nd beat it normalises the correlations with one tile exponent
``e``: the smallest ``e`` from 0 to 9 for which every component of every
``c_i`` shifted right arithmetically by ``e`` lies in ``[-2^13, 2^13 - 1]``,
or 9 if none does. The only value that fits no ``e`` is ``2^22`` (every RE at
-2^15 against a pilot of -1-j), which gives ``cn = 2^13`` at ``e = 9``.
The normalised ``cn_i = c_i >>> e`` keeps two bits of headroom in its 16-bit
field for the solver. The total energy is held as a mantissa and exponent:
``st = max(0, bitlength(E_tot) - 16)``, ``mt = E_tot >> st`` and
``XT = st + 8``.

Tile record
~~~~~~~~~~~

The correlator then writes a 43-word record into the free half of the next
engine's matrix buffer, taking engines in turn (tile ``s`` goes to engine
``s mod ENGINES``).

=========  ======================================================================
word       contents
=========  ======================================================================
0 to 33    Gram, four entries a word. Entry ``q = j (j + 1) / 2 + i`` (``i <= j``)
           is in word ``q div 4`` at bits ``[16 r + 15 : 16 r]``, ``r = q mod 4``,
           as ``{Im[7:0], Re[7:0]}``.
34 to 41   Normalised correlations, two a word. ``cn_i`` is in word ``34 + i div 2``
           at bits ``[32 r + 31 : 32 r]``, ``r = i mod 2``, as ``{Im[15:0], Re[15:0]}``.
42         Header: ``[15:0] mt``, ``[21:16] XT``, ``[25:22] e``, ``[33:26]`` tile
           index in its window, ``[34]`` first tile of window, ``[35]`` last tile
           of window, ``[37:36]`` queue entry, ``[52:38] DELTA`` (at most 24,576, as the commit
           leaves it), ``[63:53]`` zero.
=========  ======================================================================

The last register stage of the record write sits beside each engine. The engine
owns the buffer's single write port first, so that stage holds its word while
the engine writes its own results, and the correlator waits. A tile takes the
correlator at most 32 cycles of accumulation, 43 of record writing and 32 of
such waiting, 107 in all, inside the 150 cycles of 7 engines.

Solver engine
-------------

Each engine has one complex multiply-accumulate (MAC) unit, one reciprocal
square root and two two-port 128x64 buffers, each split into halves of 64
words used in turn. The matrix buffer's free half takes the next tile's record
while the engine solves the current one. The engine writes its intermediate
vectors ``w`` and ``q`` into words 43 to 58 of the current tile's half. The
factor buffer's halves hold ``L`` and the inverse diagonal of two successive
tiles, so that the next factorisation starts while the current back
substitution drains.

Number formats
~~~~~~~~~~~~~~

Every complex value in the engine has two 16-bit two's complement components.
``Q3.12`` has 12 fraction bits. Rounding is always ``round(v) = (v + 2^11)
>>> 12`` (round half up), and ``sat16`` clamps to ``[-2^15, 2^15 - 1]``.

* The scaled matrix ``As = A / 64`` with ``A = G + (D / 64) I``, where ``D`` is
  the tile's ``DELTA``. In Q3.12, ``As_ij = G_ij << 6`` off the diagonal and
  ``As_jj = 4096 + D``, since ``G_jj`` is always 64 and the record's diagonal
  entries are not read. ``DELTA`` (15 bits) is taken as 24,576 when written
  larger, so ``As_jj`` is below 8. For ``i > j``, ``As_ij = conj(G_ji)``.
* ``L`` (the factor of ``As``, ``As = L L^H``), Q3.12.
* ``r_j = 1 / L_jj``, unsigned Q4.12.
* ``cn`` and the vectors ``w`` and ``q``: 16-bit integers.

Factorisation and solve
~~~~~~~~~~~~~~~~~~~~~~~

All sums are exact in a wide accumulator, so their order does not matter. For
each column ``j`` from 0 to 15:

1. ``d_j = (As_jj << 12) - sum_{k<j} (Re(L_jk)^2 + Im(L_jk)^2)`` (Q.24), then
   ``Dj = max(d_j, 2^18)``. The floor is ``2^-6`` and stands in for a
   singular pivot (a cell listed twice with ``DELTA`` = 0).
2. ``r_j = rsqrt(Dj)`` as defined below.
3. For each row ``i > j``: ``a = (As_ij << 12) - sum_{k<j} L_ik conj(L_jk)``,
   ``v = sat16(round(a))`` per component, and
   ``L_ij = sat16(round(v r_j))`` per component.
4. The appended row: ``a = (conj(cn_j) << 12) - sum_{k<j} w_k conj(L_jk)``,
   ``v = sat16(round(a))``, ``w_j = sat16(round(v r_j))``. This is the forward
   substitution, ``w = conj(L^-1 cn)``.

Then the back substitution, for ``i`` from 15 down to 0:
``a = (w_i << 12) - sum_{k>i} L_ki q_k``, ``v = sat16(round(a))`` and
``q_i = sat16(round(v r_i))``. This gives ``q = conj(x)`` with
``As x = cn``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For ``Dj`` in Q.24 (from ``2^18`` to below ``2^27``): ``p = floor(log2 Dj)``,
``h = p - 24`` and ``h2 = 2 floor(h / 2)`` (so ``h2`` is -6, -4, -2, 0 or 2).
``M = Dj >> (12 + h2)`` lies in ``[4096, 16384)``.

* Seed: ``y0 = T[(M >> 8) - 16]`` with the 48-entry table
  ``T[x] = round(2^15 / sqrt((x + 16.5) / 16))``.
* Newton step: ``s = (y0 y0) >> 15``, ``t = (M s) >> 12``,
  ``y1 = (y0 (3 2^15 - t)) >> 16``.
* ``r_j = y1 >> (3 + h2 / 2)``.

All shifts here are of non-negative values and truncate. The Newton step
leaves ``r_j`` slightly low: its relative error is below ``2^-11`` for ``Dj``
under ``2^24``, and above that the last bit of ``r_j`` dominates (up to
``8 x 10^-4`` at ``h2 = 2``).

Tile energies
~~~~~~~~~~~~~

The engine forms ``P_k = Re(q_k)^2 + Im(q_k)^2`` (up to ``2^31``). The energy of
cell ``k`` over the tile is ``E_k = 32 |x_k|^2`` in the correlation's scale,
which is ``P_k 2^(2e - 7)`` in the scale of the received REs; ``E_tot`` is on
the same scale. The engine sends the 16 energies with one shared exponent:
``s = max(0, bitlength(max_k P_k) - 16)``, ``mk = P_k >> s`` and
``XE = 2e - 7 + s + 8`` (the stored exponent is biased by 8, from 1 to 35).

The factor 32 comes from ``|p|^2 = 2`` over 64 REs against the halved Gram:
with ``y = sum_k h_k p_k``, ``c = 2 G h``, the solve gives ``x = 2 h``, and the
cell's energy ``64 x 2 |h_k|^2`` is ``32 |x_k|^2``. With one clean cell and
``DELTA`` = 0, ``E_k`` equals ``E_tot`` up to rounding. ``DELTA`` above zero
pulls ``E_k`` down by ``(64 / (64 + D / 64))^2``.

Schedule
~~~~~~~~

A tile takes 680 MAC slots for the off-diagonal entries (560 products and 120
scalings), 60 for the 120 diagonal terms (the four real multipliers give two
squared magnitudes a slot), 136 for the appended row, 136 for the back
substitution and 16 for the energies, 1,028 in all. The energies take two
passes of 8 slots, because the shared exponent needs the largest ``P_k``
before any of them is shifted. That leaves 28 cycles for bubbles within
``1,056``. The dependency from a column's last update to the next diagonal's
reciprocal must close within 14 cycles, counted from the issue of the last
product of ``d_j`` to the first slot that can use ``r_j``. The diagonal is
therefore forwarded from the MAC to the reciprocal square root without a
buffer round trip, and the engine fills the wait with the next column's
products. The engine interleaves two slot streams on its one MAC: the
factorisation of the newer tile and the back substitution of the previous
one, which goes first whenever its next slot is ready.

A buffer is read only in a cycle in which the engine issues a slot that takes
an operand, or a value fetched beside it, from that buffer. An engine that
waits (for example with its result not yet taken by the accumulator and its
next tile's energies ready) therefore reads neither buffer.

Accumulator
-----------

Results commit in tile order: tile ``s`` is taken from engine
``s mod ENGINES``. Per tile the accumulator writes three 128-bit words at the
tile index's address of the set it is filling: energies 0 to 7 (16 bits each,
cell 0 in the low bits), energies 8 to 15, and ``{zero[127:28], XE[27:22],
XT[21:16], mt[15:0]}``. Each set is three 256x128 SRAMs; one set fills while the ranker
reads the other, so a window has at most 256 tiles.

It also keeps 16 wideband sums of 48 bits per set, in flip-flops. Each tile
adds ``mk`` aligned by its exponent: ``mk << (XE - 8)`` when ``XE >= 8``, else
``mk >> (8 - XE)``. Every term and every sum saturates at ``2^48 - 1``. At full
scale one tile brings about ``2^37`` and a window of 256 tiles ``2^45``, so
ordinary signals never reach the saturation; without the alignment a faint
tile would weigh as much as a strong one.

The window closes when its last tile (the one whose record carries the last
flag) commits. The last window of a scan is therefore reported without
waiting for more input. A closed set passes to the ranker, and the accumulator
then fills the other set, waiting if the ranker still holds it.

Ranker and C/I mapper
---------------------

At window close the ranker picks the 8 largest wideband sums, rank 0 the
largest, with ties going to the lower cell index. Then for every tile of the
window, in order, it reads the three accumulator words and writes one 64-bit
word of C/I values into the C/I buffer: rank ``r``'s value is at bits
``[8 r + 7 : 8 r]``.

The C/I value of cell ``k`` in a tile is ``10 log10(E_k / (E_tot - E_k))`` in
steps of 0.5 dB, as a signed byte from -128 (-64 dB) to 127 (+63.5 dB).
Exactly, with ``a = mk << XE`` and ``b = mt << XT`` (both in units of
``2^-8``):

1. If ``mk = 0``, the value is -128. This comes first, so a silent tile
   (``E_tot = 0``) reads -64 dB for every cell.
2. Else, if ``b <= a``, the value is 127.
3. Else it is ``clamp(-128, 127, ((Lg(a) - Lg(b - a)) 6165 + 2^17) >>> 18)``, with
   ``Lg(v) = 256 floor(log2 v) + F[f]``, where ``f`` is the six bits below
   ``v``'s leading one (zeros fill in below bit 0) and
   ``F[f] = round(256 log2(1 + f / 64))``. The constant 6165 is
   ``20 log10(2)`` in units of ``2^-10``.

Two equal cells with orthogonal pilots read 0 dB, and a window of noise alone
reads well below 0 dB. One clean cell with ``DELTA`` = 0 reads +63.5 dB only
where the rounding leaves ``E_k >= E_tot``. Otherwise its C/I is set by the
solver's 16-bit precision: the residual ``E_tot - E_k`` is then a rounding
error of about ``2^-9`` to ``2^-11`` of ``E_tot``, and the cell reads between
about +27 and +33 dB. Any reading above +25 dB should be taken as "no
measurable interference".

The two 256x64 C/I buffers alternate between the mapper and the output.

Result stream
-------------

Each window gives one packet: 10 header beats, then one beat per tile.
``tlast`` marks the packet's last beat.

==========  =================================================================
beat        contents
==========  =================================================================
0           ``[15:0]`` window number (from 0 after a hard or soft reset, modulo 2^16),
            ``[24:16]`` tile count, ``[63:48]`` ``0x544E``, the rest zero
1           ``[4 r + 3 : 4 r]`` cell index of rank ``r``, ``r`` from 0 to 7,
            the rest zero
2 to 9      wideband sum of rank ``beat - 2`` in ``[47:0]``, the rest zero
10 onwards  one C/I word per tile
==========  =================================================================

Clocks
------

``clk`` (952 ps) enters at the south-west corner. The register bus runs on
``ctl_clk``, which is ``clk`` divided by two at the entry by a clock gate
whose enable register toggles every cycle. ``ctl_clk`` rises on every other
``clk`` rising edge and is high for 476 ps. The gate's test enable is
``test_mode``, so in scan shift the register file shifts on ``clk`` with no
clock mux. The enable register and its copy that drives ``ctl_phase`` both
reset to 1, so ``ctl_clk`` follows ``clk`` while reset is held and the
register file is reset by it. ``ctl_phase`` is high in the ``clk`` cycle that
ends on a ``ctl_clk`` rising edge.

The correlator, each engine and the accumulator sit behind clock gates
(``tni_clock_gate``), whose test enable is ``scan_en``. Each gate's enable is
ORed with its domain's reset, because a synchronous reset never reaches flops
behind a closed gate.

An engine's gate is open while a record word is offered to the engine or
waits in its record stage, while the engine holds a tile or a result, and
while its MAC or reciprocal square root has work in flight. Otherwise it is
closed, so once the block has sent its results and holds no tile, every
engine's clock is stopped.

Resets
------

``rst_n`` is asynchronous at the port. A two-flop synchronizer on ``clk``
asserts asynchronously and releases synchronously; its flops have an
asynchronous clear and are not on a scan chain, and ``test_mode`` bypasses it.
Every other control register uses a synchronous reset. Data registers that
are loaded before they are read, such as the register file's read data, have
no reset.

=======================  ==================================================================
reset                    effect
=======================  ==================================================================
``rst_n``                Everything. The ``clk`` domain leaves reset one clock after the
                         synchronizer releases. The register file is reset from a copy of
                         the synchronized reset registered once more on ``ctl_clk``, so the
                         register bus's first cycle after reset is a whole ``ctl_clk`` cycle.
``CTRL.SOFT_RESET``      The ``clk`` domain's processing (input, window queue, regenerator,
                         correlator, engines, accumulator, ranker, output) for 4 ``clk``
                         cycles. The register file keeps every value, the committed set
                         included. The output follows the rule below.
=======================  ==================================================================

``ctl_clk`` cannot be reset without ``clk``. While a domain is in reset its
ports accept nothing: ``tready``, ``tvalid`` and the AXI4-Lite ready and valid
signals are ANDed with "not in reset" from a register of their own domain.
After a hard reset the first AXI4-Lite access is accepted on the first
``ctl_clk`` edge after the register file's reset ends, and the first input beat
on the first ``clk`` edge after the ``clk`` domain's reset ends.

Soft reset of the output
~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Stream does not let a beat that waits for ``tready`` change, and the
measurement DMA needs every packet closed. On a soft reset the output
therefore:

1. leaves a pending beat (``tvalid`` high, not yet taken) exactly as it is
   until it is taken;
2. then, if the packet is still open (its first beat has been offered and no
   beat with ``tlast`` has been taken),
   sends one abort beat, ``tdata`` all ones with ``tlast`` set, and sets
   ``STATUS.ABORTED`` on the first ``ctl_clk`` edge after the ``clk`` edge
   that takes it;
3. and only then resets. With no packet open it resets at once.

Until the output has reset it offers nothing new, and the ranker waits for it.

Register bus
------------

The register file is an AXI4-Lite slave on ``ctl_clk`` with 12-bit addresses
and 32-bit data. The map and field resets are in the interface document.
Every ``clk``-domain event that sets a ``STATUS`` bit is held for two ``clk``
cycles, so the next ``ctl_clk`` edge sees it.

This specification describes register revision 2, which adds
``STATUS.DROPPED``. Revision 1 is the design as first released, and it stays
in the frozen RTL so that its layout can be rebuilt. Revision 2 reaches the
silicon as a metal-only ECO from spare cells on that layout, so its logic is
small: the drop event is held in two ``clk`` flops like ``framing_event``,
and ``DROPPED`` is one more flop on ``ctl_clk``. The interface document's
section "Registers" gives the two places where revision 1 differs.

Unit boundaries
---------------

The units meet on the signals below, all on ``clk`` but for the register
file's. ``rst_proc`` is the ``clk`` domain's hard or soft reset and
``rst_sync`` its hard reset alone; both are registers in ``tni_clk_rst``, and
every unit resets synchronously on its own.

=====================================  ======================================================================
signals                                protocol
=====================================  ======================================================================
``tiles_started``, ``tiles_complete``  Counts modulo 64 of tiles since reset whose first beat, or whose last
``pilots_ready``                       beat, was accepted, or whose 32 pilot words are all written.
``tile_desc[s mod 16]``                Entry, index and first and last flags of tile ``s``, valid from its
                                       first beat until ``tile_free`` releases its buffer slot.
``queue_settings[entry]``              Committed set of a window, valid from its tuser beat until
                                       ``queue_release``.
``tile_free``, ``queue_release``       One-cycle pulses from the correlator: it has read the oldest tile's last
                                       beat; it has sent the record of a tile that carries the last flag.
``ib_rd_*``                            ``ib_rd_en`` with slot and beat in cycle N; ``ib_rd_grant`` in the same
                                       cycle is low if the writer uses that bank pair then, and the read must
                                       be repeated. A granted read's data, laid out as an input beat, comes in
                                       cycle N + 1.
``pg_rd_*``                            ``pg_rd_en`` with slot and word in cycle N, always served; data in
                                       cycle N + 1.
``rec_*``                              The record's words in address order 0 to 42, ``rec_last`` with the 42nd.
                                       A word moves when ``rec_valid[e]`` and ``rec_ready[e]`` are high.
                                       ``rec_free[e]`` is high while engine ``e`` has a free matrix half; a
                                       record starts only then. Both ready signals come from registers.
``res_*``                              Valid and ready per engine; ``res`` holds while ``res_valid`` is high.
``win_*``                              ``win_valid`` and ``win`` hold until the ranker's one-cycle
                                       ``win_done``, which hands the set back to the accumulator.
``acc_rd_*``                           Read of the closed set in cycle N, data in cycle N + 1:
                                       ``{word 2, word 1, word 0}``.
``rpt_*``, ``ci_rd_*``                 ``rpt_valid`` and ``rpt`` hold until the output's one-cycle ``rpt_done``;
                                       C/I reads as for the accumulator.
``soft_active``                        High during the 4 soft reset cycles.
``framing_event``, ``aborted_event``   Held for two ``clk`` cycles, so the next ``ctl_clk`` edge sees them.
``dropped_event``                      A dropped input beat, held like ``framing_event``.
``soft_reset_req``                     One ``ctl_clk`` cycle from the register file.
=====================================  ======================================================================

Physical plan
-------------

Outline
~~~~~~~

The outline is a 2:1 rectangle, long east-west, fixed at RTL freeze so that
standard cells (with scan flops) plus macros fill 63% of the core. The
macros take 17,411 um2 (4 x 351, 6 x 702, 6 x 1,404 and 12 x 281). With about
13,000 um2 of standard cells this gives a core of about 48,000 um2, 310 x 155
um. The trial floorplan uses this outline until the first synthesis gives the
real cell area.

Placement
~~~~~~~~~

Macros stand against the die edges with their pin edge (M4, on the west side
of every fakeram) facing the logic. The input buffer is two columns of two at
the middle of the west edge, mirrored so that its pins face east. The pilot
ring and register bus sit along the north edge of the west half, the six
84 um accumulator SRAMs in one row along the south edge of the west half, the
twelve engine buffers along the north and south edges of the east half, each
beside its engine, and the C/I buffers at the east edge. Halos of 2 um and
channels of at least 8 um between facing pin edges keep pin access clear.

Pins: REs on the west edge, results on the east edge, AXI4-Lite and
``ctl_phase`` on the north edge (west half), ``rst_n``, scan and test pins on
the south edge, and ``clk`` at the south-west corner. Signals route on M1 to
M7; M8 and M9 carry only power.

Clock tree
~~~~~~~~~~

One trunk on M6 and M7 with double spacing runs from the clock pin
to four taps: the west half, the engines' north row, the engines' south row
and the east end. The tree builder builds below the taps. Register sinks aim at
330 ps at SS, 50 ps below the 380 ps limit. ``ctl_clk`` sinks aim at the same
330 ps, so the boundary between the domains is balanced and its limit of
450 ps is never near.

SRAM clock pins lead the registers, so that pin arrival plus the modelled
internal delay (40 ps single-port, 70 ps two-port) meets them. The lead is
tree delay, which shrinks to about 0.55 of itself at FF while the model stays
fixed. We split the error between the corners: a lead ``g`` at SS becomes
``0.55 g`` at FF, and we want ``g - m = m - 0.55 g``, so ``g = 2 m / 1.55``:

=============  =============  =========  =========  ==============
macro          internal (m)   lead, SS   lead, FF   error, SS / FF
=============  =============  =========  =========  ==============
single-port    40 ps          52 ps      28 ps      +12 / -12 ps
two-port       70 ps          90 ps      50 ps      +20 / -20 ps
=============  =============  =========  =========  ==============

On the routed tree the register mean at FF is 0.70 of its SS value (228.5
against 327.5 ps, run record "Clock tree"), not 0.55, so the same rule would
give leads of about 47 and 82 ps. The tree aims at the planned 52 and
90 ps. The clock report gives each SRAM group's offset (pin arrival plus
internal delay, less the registers' mean) at both corners.

The engine buffers cannot take their lead behind their engine's clock gate,
because that gate's output leads the gated registers by only about 65 ps at
SS. Each engine buffer therefore hangs on a copy of its engine's gate (same
enable and test enable, SLVT), placed at the buffer's clock pins and clocked
from the same trunk net as the gate itself. Its own clock buffer and delay
cells follow as for the other SRAMs. Delay cells on every branch are SLVT like
the tree, since RVT steps balanced at SS left the padded branches up to 40 ps
early at FF. Wire delay does not scale between the corners while cell delay
does, so branches near the root (the divided clock and the west tap) come
earliest at FF once balanced at SS. The divided clock's branch therefore aims
27 ps late at SS, and any branch still more than 10 ps early at FF takes
delay cells while it stays within 10 ps of the registers' mean at SS.

The plan also asked for double width on the trunk, but M6 and M7 have no
legal width between 0.032 and 0.16 um, so the trunk's rule is double spacing
alone.

The lead also gives the SRAM inputs most of their 50 ps hold without delay
cells. Hold is planned, not repaired after the fact: registers that feed an
SRAM or an engine buffer sit on the same tap as it, and the correlator's long
write reaches each engine through that engine's own last stage. Hold buffers
must stay under 7% of cell area, and SLVT cells at or under 25% of cells (the
clock tree may use SLVT).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Followpins on M1 and M2, straps on M5 and M6 shared with signals, and a mesh on
M8 and M9, which carry only power. SRAM supply pins join by a macro grid. The
SoC's power micro-bumps land on a 40 um checkerboard of VDD and VSS (micro-bump
attach runs at 25 to 55 um pitch, per the UCIe reference on advanced packaging
concepts, section on micro-bumps). Each bump is fed over its pad footprint on
the M9 straps, and the drop analysis uses exactly those points.

The SRAMs alone draw 80 mW (4 mW for each 256x128, 3 for each 256x64, 2 for
each 256x32 and 2.5 for each two-port, at 1.05 GHz), 1.66 W/mm2 over the core.
The whole 3% static drop budget (18.9 mV at 0.63 V) belongs to this level,
since the design is flat.

Timing
~~~~~~

=================  ===========  ===========  ==============================
mode               clk          ctl_clk      case analysis
=================  ===========  ===========  ==============================
``func``           952 ps       1,904 ps     ``test_mode`` = 0, ``scan_en`` = 0
``shift``          10 ns        (none)       ``test_mode`` = 1, ``scan_en`` = 1
=================  ===========  ===========  ==============================

Setup uncertainty is 3% of each period (28.56 ps for ``clk``, 57.12 ps for
``ctl_clk``, 300 ps in shift) and hold uncertainty 8 ps. Cells and nets take
5% early and late derates, and the SRAMs, which have only a typical view,
10%. Port budgets count from the mean clock arrival at the registers. Every
port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

The budgets outside the functional interfaces are ours, since the
requirements give none. In ``func`` the scan ports are idle but timed on
``clk`` with 400 ps like the RE stream. In ``shift`` every data port, the
scan ports included, has 4 ns (40% of the 10 ns period) in and out, which
leaves a tester's strobe and the chain's last flop half the period each.
``rst_n`` is asynchronous: its paths to the synchronizer are bounded at one
``clk`` period (952 ps) in ``func`` and 10 ns in ``shift``, with no hold
check.

The register bus and the ``clk`` domain cross synchronously: ``ctl_clk``
edges are ``clk`` edges, so a ``ctl_clk`` to ``clk`` path has one ``clk``
period and a ``clk`` to ``ctl_clk`` path has the time to the next ``ctl_clk``
edge, which can be one ``clk`` period. No path needs a multicycle exception.

Scan
~~~~

Full scan with 16 chains stitched by location, ``ctl_clk`` flops on chains of
their own, and no chain ending on the reset synchronizer. Shift runs at
100 MHz on ``clk`` with the divider gate held open by ``test_mode``.

Six-engine derivative
---------------------

Release 2.0 builds the specification's own configuration, six solver
engines and 28 SRAMs, which takes a tile every 176 cycles, twice the rate of
the three-engine block. Its flat netlist is about 129,000 cells, above the
110,000 that one level can sign off on our machine, so the engine is
hardened once as the partition ``tni_engine`` and placed six times in the
top, level ``tni6`` (module ``tni`` with ``ENGINES`` = 6). The function,
the ports and the register map are those of register revision 2 above, and
``CONFIG.ENGINES`` reads 6, so software can tell the derivative apart.

=========================  ===================================================================
item                       name
=========================  ===================================================================
partition                  ``tni_engine``, configuration ``signoff/tni_engine.toml``
top                        ``tni6``, module ``tni``, configuration ``signoff/tni6.toml``
engine instances           ``g_engine[0..5].u_engine``
clocks                     ``clk`` at both levels, ``ctl_clk`` at the top only
modes                      ``func`` and ``shift`` at both levels
=========================  ===================================================================

Sources
~~~~~~~

The derivative is register revision 2 with ``ENGINES`` = 6 as the RTL's
default, because sign-off's testbench takes the RTL's defaults. rtl/, tb/
and the flow of releases 1.x stay as they are, so that a clean checkout
still rebuilds releases 1.1 and 1.2 to their recorded checksums.
``make tni6-src`` builds the derivative's sources in a copy: the released
RTL, testbench, tests and model, with the two revision 2 patches in eco/
and one patch of the derivative's own applied in turn. That patch sets the
default and gives the engine its scan ports. A patch must apply exactly,
so a change of the base stops the build. The derivative's RTL froze when
it started, and any later change to it is one more patch that gives its
reason (a report, a review finding or a failing test).

``make engine-synth`` and ``make tni6-synth`` synthesize the two levels
from the copy. The top is synthesized with the engine as a black box. These
first netlists are the frozen ones:

=====================  ==============  ==============================================
figure                 ``tni_engine``  ``tni6``
=====================  ==============  ==============================================
cells                  12,901          50,441 (six of them the engines)
flops                  2,112           11,126 (11,124 scan flops and the reset
                                       synchronizer)
cell area              1,735.6 um2     7,306.6 um2
macros                 2 x 128x64      16 SRAMs, 14,044.8 um2
                       two-port,
                       561.8 um2
=====================  ==============  ==============================================

On the copy the testbench passes all 12 runs at six engines. It covers
98.9% of the lines and 98.0% of the branches, and it catches 30 of 30
mutants over all modules and 17 of 20 in control logic (run record
"Six-engine derivative: bench, coverage and mutants on the copy"). That
record explains the three control mutants that survive.

Partition
~~~~~~~~~

The engine holds its sequencer, MAC, reciprocal square root, clock gate
and its two 128x64 two-port buffers. The correlator, the accumulator and
the reset synchronizer stay at the top. The engine's ports are those of its RTL,
plus one scan input and one scan output for each of its two scan segments,
which the derivative's patch adds and ties low in the RTL. The result
``res`` is the tile result of the unit boundaries above: 16 energies of 16
bits, ``xe``, ``mt``, ``xt``, the tile index and the first and last flags,
294 bits in all.

=============  ===  =====  ====================================================  ==============================================
port           dir  width  inside the engine                                     gates between the pin and a register
=============  ===  =====  ====================================================  ==============================================
``clk``        in   1      the clock gate and the engine's own tree              (clock)
``rst``        in   1      every control register's synchronous reset, the       one gate to each of the three outputs,
                           clock gate's enable, and the outputs ``rec_ready``,   2 to 9 to the 263 reset registers, 3 to the
                           ``rec_free`` and ``res_valid``                        clock gate's enable
``scan_en``    in   1      the clock gate's test enable, every scan flop's SE    (held by case analysis)
``rec_valid``  in   1      with ``rec_ready``, the load of the record stage and  about 4 to the record stage (the enable
                           the start of a record in the sequencer, and the       fanout), up to 8 to the sequencer's half
                           clock gate's enable                                   state, one OR gate to the clock gate's enable
``rec_addr``   in   6      the record stage                                      one (the stage's load multiplexer)
``rec_data``   in   64     the record stage                                      one
``rec_last``   in   1      the record stage and ``rec_open``                     one
``rec_ready``  out  1      ``rec_ready_q`` and not ``rst``                       one
``rec_free``   out  1      the sequencer's ``rec_free`` and not ``rst``          one, and two inverters
``res_valid``  out  1      ``res_valid_q`` and not ``rst``                       one
``res_ready``  in   1      the next state of ``res_valid_q``                     one, and an inverter
``res``        out  294    the result registers                                  none (an inverter for the flops' QN)
``scan_in``    in   2      SI of each segment's first flop, once stitched        none
``scan_out``   out  2      tied low in the RTL, QN of each segment's last flop   none
                           in the layout
=============  ===  =====  ====================================================  ==============================================

The gate counts are those of the frozen netlist. Most ports meet a register
through one gate, so they cost the boundary little beyond wire. Two do not.
``rst`` is folded into the next-state logic of the reset registers, and it
passes one AND gate on its way to ``rec_ready``, ``rec_free`` and
``res_valid``, so a path runs straight through the engine from ``rst`` to
those outputs. ``rec_valid`` starts a record in the sequencer through
``rec_accept``, and it enters the clock gate's enable, where it is checked
against the gate's own clock, which leads the engine's registers. The port
budgets below allow for both.

Outlines and pins
~~~~~~~~~~~~~~~~~

Both outlines come from the frozen netlists by the 63% rule of section
"Outline", with the engine counted at the top as its whole outline. The
physical document's section "Six-engine derivative" gives the computation.

============  =========================  ================================  ===========
level         core                       die                               utilization
============  =========================  ================================  ===========
tni_engine    51.84 x 75.06 um           the outline itself                63.0%
              (960 sites by 278 rows)
tni6          342.36 x 171.18 um (2:1)   346.68 x 175.50 um                62.9% over
                                                                           both levels
============  =========================  ================================  ===========

The top's pins are those of the flat block, with their layers and edges
(section "Placement" above). Every signal pin of the engine stands on its
north edge, so that the pins of both rows face the channel between them.

==========  ======  =====  =============================================================================
level       edge    layer  pins
==========  ======  =====  =============================================================================
tni_engine  north   M5     ``rec_*`` in the west part, then ``clk`` with ``scan_in``, ``scan_out``,
                           ``scan_en`` and ``rst`` beside it, then ``res_valid``, ``res_ready`` and
                           ``res`` in the east part, at least two M5 tracks (0.096 um) apart
tni_engine  others         none (the supply comes out as M5 straps)
tni6        west    M4     ``s_axis_re_*``
tni6        east    M4     ``m_axis_res_*``
tni6        north   M5     ``s_axil_*`` and ``ctl_phase``, west half
tni6        south   M5     ``clk`` at the south-west corner, ``rst_n``, ``scan_en``, ``test_mode``,
                           ``scan_in[15:0]`` and ``scan_out[15:0]``
==========  ======  =====  =============================================================================

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The top is floorplanned first, with the engines as rigid rectangles, and the
engine's shape follows from it. The six engines stand in the east part of
the core in two rows of three. The south row (engines 3 to 5) is flush with
the core's south edge in R0 and the north row (engines 0 to 2) flush with
the north edge, mirrored about the x axis (MX), so that between the rows a
channel of 21.06 um runs east and west at the die's middle. Columns stand
4 um apart, two halos. The C/I buffers stand at the middle of the east edge,
east of the engines, with their pins facing west. The west part holds the
accumulator row just above the south edge from the west edge, the input
buffer and the pilot ring in one row along the north edge from the
north-west corner, and the top's logic between them. The outline is never grown to make room.
If the engines do not fit, the arrangement or the engine's shape changes.

The record bus (``rec_addr``, ``rec_data`` and ``rec_last``, 71 bits, and
one ``rec_valid`` for each engine) leaves the correlator's output stage,
one register for all six engines, and runs east along the channel to each
engine's record pins, with its repeaters standing in the channel. The
engine's own record stage is its first register. The six result buses of
294 bits, 1,776 wires in all with their ``res_valid`` and ``res_ready``,
leave the east part of each engine's channel edge and run west along the
channel and over the engines on M6, with their north-south steps on M7, to
the accumulator at the west end of the field. The channel alone cannot hold them, which is why
they cross the engines.

Routing layers
~~~~~~~~~~~~~~

The engine routes its signals on M1 to M5 and brings its supply out as M5
straps, which its LEF gives as pins. Its LEF obstructs M1 to M5 over the
whole engine except the pins. The top crosses the engines on M6 and M7, and
reaches the engines' M5 straps from its own M6 straps and its M8 and M9
mesh. The locked limits keep the specification's M7 bound at both levels,
so two runs proved the split before the engine was closed: a trial route of
one engine on M1 to M5 (``make engine-route``), and a trial global route of
the top with that engine's abstract (``make tni6-trial-route``). Both held
(physical document, section "Routing layers"), so the top has no channels
between the engines.

Port budgets
~~~~~~~~~~~~

The engine's ports are timed on ``clk`` from the mean clock arrival at its
registers, with the top's figures for uncertainty, derates, drivers and
loads. Since both levels land their registers at the same time (below), a
budget is the time that the top takes on its side of the pin.

===================================  ======  =====  ============
ports                                dir     func   shift
===================================  ======  =====  ============
``rec_valid``, ``rec_addr``,         in      500    4,000
``rec_data``, ``rec_last``
``rst``                              in      300    4,000
``res_ready``                        in      500    4,000
``res``                              out     550    4,000
``res_valid``, ``rec_ready``,        out     500    4,000
``rec_free``
``scan_in``, ``scan_out``            in/out  400    4,000
===================================  ======  =====  ============

The figures are in ps, with a minimum of 0 on every port. The engine keeps
6 ps of hold margin at its ports, because hold inside a block comes out
4 to 6 ps worse in flat timing than alone. The budgets stand in
``constraints/engine_func.sdc`` and ``constraints/engine_shift.sdc`` and in
the engine's own configuration. The physical document's section "Port
budgets" derives them from the top's wire lengths, says where they are
tight and gives the flat timing across both levels, in which every path
across the engines' pins meets.

Clock tree of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine builds its own tree below its clock pin and clock gate, to a
fixed insertion that its timing views give the top. The two-port buffers set
that insertion, not the engine's size. Their clock pins must lead the
engine's registers by about 90 ps at SS, and a copy of the clock gate and
the buffer's own driver put them about 45 ps after the engine's clock pin.
The registers therefore sit about 135 ps or more after the pin at SS. Tree
delay falls to about 0.55 of itself at FF while the buffers' modelled 70 ps
does not, so:

===============  ===================  ============================  ==============
corner           engine's registers   buffers (pin plus 70 ps)      buffers
===============  ===================  ============================  ==============
SS               135 ps               45 + 70 = 115 ps              20 ps early
FF (x 0.55)      74 ps                25 + 70 = 95 ps               20 ps late
===============  ===================  ============================  ==============

This is the split of section "Clock tree". A 110 ps tree would leave the
buffers 34 ps late at FF. On the flat block's routed tree FF came at 0.70
of SS, not 0.55, which would leave them about 7 ps late at FF.

The engine's layout differs from this plan. Its buffers' clock pins came
well over 45 ps after the engine's pin and its registers later than
135 ps, so the registers lead the buffers by less than 90 ps. The buffers
land a little early at SS and about 20 ps late at FF, within the split
above.

The top treats each engine's clock pin as a macro sink that leads the top's
registers by the engine's insertion. The six pins hang on the trunk ahead
of the taps, as the flat block's engine gates do, so that they see the clock
at about 195 ps at SS and the engine's registers land with the top's at
about 330 ps. Both parts are tree delay, so they scale alike from SS to FF.
Since the engine's insertion came out larger than planned, the top's layout
gives the engine pins the clock earlier than 195 ps, and the engines'
registers still land with the top's.

Insertion at most 380 ps (``clk``) and 450 ps (``ctl_clk``), and skew at
most 60 ps within each domain, hold over every register and SRAM sink of
both levels together, at SS and FF. Our two-level clock report
(``make tni6-clock-report``) measures them on each level's final netlist and
parasitics. On the first layout of the top, insertion is met in both
domains, but ``clk`` skew misses 60 ps at both corners. The physical
document's section "Clock tree across the levels" gives the figures of both
levels and the causes.

IR drop across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the levels add, so the 3% static drop (18.9 mV at 0.63 V) is
shared: 2.0% (12.6 mV) for the top's grid from the micro-bumps down to the
engines' M5 straps, and 1.0% (6.3 mV) inside the engine from its straps to
its cells. The top's grid is that of section "Power grid and IR drop", with
M6 straps over each engine that join its M5 straps. The SRAM and buffer power is the specification's estimate, and the engine's
power is that of the top's workload.

Scan of both levels
~~~~~~~~~~~~~~~~~~~

Each engine stitches its 2,112 flops into two segments of 1,056 between
``scan_in[k]`` and ``scan_out[k]``. The top keeps 16 chains on its own pins
and stitches the 12 engine segments into 12 different chains. The top's
flops fill every chain to within one flop of the mean, so the 475
``ctl_clk`` flops share a chain with ``clk`` flops, where the flat block
gives them a chain of their own. This is safe in shift, because
``test_mode`` holds the divider's gate open and ``ctl_clk`` then follows
``clk``. Our scan shift check (``make tni6-scan``) runs through all 16 chains
of the two-level netlist, and the interface's section "Six-engine
derivative" gives the chain lengths.
