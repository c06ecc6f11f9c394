"""Bit-exact reference model of Poggibonsix-TNI."""

import math

import numpy as np

CELLS = 16
PAIRS = 136
RANKED = 8
RECORD_WORDS = 43
TILE_BEATS = 32
TILE_RES = 64
HEADER_BEATS = 10
PACKET_MARK = 0x544E
DELTA_MAX = 24576
SUM_MAX = (1 << 48) - 1


# fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round12(value):
    return (value + (1 << 11)) >> 12


def sat16(value):
    return max(-(1 << 15), min((1 << 15) - 1, value))


def pack_complex(re, im, bits):
    mask = (1 << bits) - 1
    return ((im & mask) << bits) | (re & mask)


def unpack_complex(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def pair_index(i, j):
    return j * (j + 1) // 2 + i


# reciprocal square root

def _rsqrt_seed(x):
    # Exact half-up rounding; no entry lies within 1e-6 of a tie.
    return math.floor(2 ** 15 / math.sqrt((x + 16.5) / 16) + 0.5)


RSQRT_TABLE = [_rsqrt_seed(x) for x in range(48)]


def rsqrt_q(D):
    """r = 1 / sqrt(D / 2^24) in unsigned Q4.12, for D in [2^18, 2^27)."""
    if not (1 << 18) <= D < (1 << 27):
        raise ValueError("rsqrt input out of range: %d" % D)
    p = D.bit_length() - 1
    h = p - 24
    h2 = 2 * (h // 2)
    M = D >> (12 + h2)

    y0 = RSQRT_TABLE[(M >> 8) - 16]
    s = (y0 * y0) >> 15
    t = (M * s) >> 12
    y1 = (y0 * (3 * (1 << 15) - t)) >> 16
    return y1 >> (3 + h2 // 2)


# tile record fields

def record_header(mt, xt, e, index, first, last, entry, delta):
    return ((mt & 0xFFFF)
            | (xt & 0x3F) << 16
            | (e & 0xF) << 22
            | (index & 0xFF) << 26
            | (first & 1) << 34
            | (last & 1) << 35
            | (entry & 3) << 36
            | (delta & 0x7FFF) << 38)


def make_record(gram, cn, header):
    """Pack Gram entries {(i, j): (re, im)} for i <= j, cn and a header word."""
    words = [0] * RECORD_WORDS
    for j in range(CELLS):
        for i in range(j + 1):
            q = pair_index(i, j)
            words[q // 4] |= pack_complex(*gram[i, j], 8) << (16 * (q % 4))
    for i in range(CELLS):
        words[34 + i // 2] |= pack_complex(*cn[i], 16) << (32 * (i % 2))
    words[42] = header
    return words


def parse_record(record_words):
    """Split a 43-word record into Gram (upper part), cn and header fields."""
    if len(record_words) != RECORD_WORDS:
        raise ValueError("a record has 43 words")
    gram = {}
    for j in range(CELLS):
        for i in range(j + 1):
            q = pair_index(i, j)
            field = (record_words[q // 4] >> (16 * (q % 4))) & 0xFFFF
            gram[i, j] = unpack_complex(field, 8)
    cn = []
    for i in range(CELLS):
        field = (record_words[34 + i // 2] >> (32 * (i % 2))) & 0xFFFFFFFF
        cn.append(unpack_complex(field, 16))
    header = record_words[42]
    fields = {
        "mt": header & 0xFFFF,
        "xt": (header >> 16) & 0x3F,
        "e": (header >> 22) & 0xF,
        "index": (header >> 26) & 0xFF,
        "first": (header >> 34) & 1,
        "last": (header >> 35) & 1,
        "entry": (header >> 36) & 3,
        "delta": (header >> 38) & 0x7FFF,
    }
    return gram, cn, fields


# solver engine

def scaled_matrix(gram, delta):
    """As in Q3.12 as (re, im) pairs, lower part filled from the conjugate."""
    matrix = [[None] * CELLS for _ in range(CELLS)]
    for j in range(CELLS):
        for i in range(j + 1):
            re, im = gram[i, j]
            if i == j:
                matrix[j][j] = (4096 + delta, 0)
            else:
                matrix[i][j] = (re << 6, im << 6)
                matrix[j][i] = (re << 6, -(im << 6))
    return matrix


def scale_by_rsqrt(a_re, a_im, r):
    v_re = sat16(round12(a_re))
    v_im = sat16(round12(a_im))
    return sat16(round12(v_re * r)), sat16(round12(v_im * r))


def engine_solve(record_words):
    """Factor, forward and back substitution and energies for one record.

    L holds the strictly lower part only: the engine never forms L_jj and
    keeps r_j = 1 / L_jj instead, so the diagonal of L reads as zero.
    d holds d_j before the 2^18 floor and D after it.
    """
    gram, cn, fields = parse_record(record_words)
    delta = fields["delta"]
    matrix = scaled_matrix(gram, delta)

    L = [[(0, 0)] * CELLS for _ in range(CELLS)]
    r = [0] * CELLS
    d = [0] * CELLS
    D = [0] * CELLS
    w = [(0, 0)] * CELLS

    # left-looking Cholesky with cn appended as a 17th row
    for j in range(CELLS):
        acc = matrix[j][j][0] << 12
        for k in range(j):
            acc -= L[j][k][0] ** 2 + L[j][k][1] ** 2
        d[j] = acc
        D[j] = max(acc, 1 << 18)
        r[j] = rsqrt_q(D[j])

        for i in range(j + 1, CELLS):
            a_re = matrix[i][j][0] << 12
            a_im = matrix[i][j][1] << 12
            for k in range(j):
                # L_ik conj(L_jk)
                x_re, x_im = L[i][k]
                y_re, y_im = L[j][k]
                a_re -= x_re * y_re + x_im * y_im
                a_im -= x_im * y_re - x_re * y_im
            L[i][j] = scale_by_rsqrt(a_re, a_im, r[j])

        a_re = cn[j][0] << 12
        a_im = -cn[j][1] << 12
        for k in range(j):
            # w_k conj(L_jk)
            x_re, x_im = w[k]
            y_re, y_im = L[j][k]
            a_re -= x_re * y_re + x_im * y_im
            a_im -= x_im * y_re - x_re * y_im
        w[j] = scale_by_rsqrt(a_re, a_im, r[j])

    # back substitution
    q = [(0, 0)] * CELLS
    for i in reversed(range(CELLS)):
        a_re = w[i][0] << 12
        a_im = w[i][1] << 12
        for k in range(i + 1, CELLS):
            # L_ki q_k
            x_re, x_im = L[k][i]
            y_re, y_im = q[k]
            a_re -= x_re * y_re - x_im * y_im
            a_im -= x_re * y_im + x_im * y_re
        q[i] = scale_by_rsqrt(a_re, a_im, r[i])

    # energies with one shared exponent
    power = [re * re + im * im for re, im in q]
    shift = max(0, max(power).bit_length() - 16)
    energy = [p >> shift for p in power]
    xe = 2 * fields["e"] - 7 + shift + 8

    return {
        "energy": energy,
        "xe": xe,
        "mt": fields["mt"],
        "xt": fields["xt"],
        "index": fields["index"],
        "first": fields["first"],
        "last": fields["last"],
        "entry": fields["entry"],
        "e": fields["e"],
        "delta": delta,
        "L": L,
        "r": r,
        "w": w,
        "q": q,
        "d": d,
        "D": D,
        "power": power,
    }


# registers and the committed set

REGISTER_ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "CONFIG": 0x00C,
    "WINDOW_TILES": 0x010,
    "DELTA": 0x014,
    "SEQ": 0x018,
    "PILOTS": 0x01C,
}
REGISTER_ADDRESS.update({"CELL%d" % k: 0x040 + 4 * k for k in range(CELLS)})

SETTINGS_MASK = {
    "WINDOW_TILES": 0x1FF,
    "DELTA": 0x7FFF,
    "SEQ": 0x070F1F13,
    "PILOTS": 0x00FF01FF,
}
SETTINGS_MASK.update({"CELL%d" % k: 0x3FF for k in range(CELLS)})

# Revision 2 adds STATUS.DROPPED. Revision 1 is the frozen RTL in rtl/, whose
# STATUS bit 2 reads 0.
REVISION = 2
ID_VALUE = {1: 0x544E4901, 2: 0x544E4902}
STATUS_FRAMING = 1 << 0
STATUS_DROPPED = 1 << 2


def reset_registers():
    return {name: 0 for name in SETTINGS_MASK}


def commit_settings(regs):
    """Committed set from the written registers, with the range rules."""
    def field(name):
        return regs.get(name, 0) & SETTINGS_MASK[name]

    window_tiles = field("WINDOW_TILES")
    seq = field("SEQ")
    pilots = field("PILOTS")
    kind = seq & 3
    count = pilots & 0x1FF
    return {
        "cell_id": [field("CELL%d" % k) for k in range(CELLS)],
        "delta": min(field("DELTA"), DELTA_MAX),
        "window_tiles": 256 if window_tiles == 0 or window_tiles > 256 else window_tiles,
        "kind": 0 if kind == 3 else kind,
        "ncp": (seq >> 4) & 1,
        "ns": (seq >> 8) & 0x1F,
        "symbol": (seq >> 16) & 0xF,
        "issb": (seq >> 24) & 7,
        # COUNT above 256 is not given a rule; we take it as 256 like 0
        "pilot_count": 256 if count == 0 or count > 256 else count,
        "pilot_start": (pilots >> 16) & 0xFF,
    }


# pilot sequences

def gold_c(c_init, n_bits):
    """c(0 .. n_bits-1) of the length-31 Gold sequence, written plainly."""
    nc = 1600
    total = nc + n_bits
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return np.array([(x1[n + nc] + x2[n + nc]) % 2 for n in range(n_bits)], dtype=np.uint8)


def sss_x0():
    x = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return np.array(x, dtype=np.uint8)


def sss_x1():
    x = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x.append((x[i + 1] + x[i]) % 2)
    return np.array(x, dtype=np.uint8)


def sss_bits(n_id):
    """The SSS bit x0 xor x1 for n = 0 .. 126; d(n) is 1 - 2 times it."""
    n_id1 = n_id // 3
    n_id2 = n_id % 3
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    x0 = sss_x0()
    x1 = sss_x1()
    n = np.arange(127)
    return x0[(n + m0) % 127] ^ x1[(n + m1) % 127]


def crs_c_init(n_id, ns, symbol, ncp):
    return ((1 << 10) * (7 * (ns + 1) + symbol + 1) * (2 * n_id + 1)
            + 2 * n_id + ncp) & 0x7FFFFFFF


def pbch_c_init(n_id, issb):
    return ((1 << 11) * (issb + 1) * (n_id // 4 + 1)
            + (1 << 6) * (issb + 1) + n_id % 4) & 0x7FFFFFFF


# largest element index: START (255) + COUNT (256) - 1
GOLD_ELEMENTS = 511

_sequence_cache = {}


def cell_sequence(settings, n_id):
    """(bI, bQ) arrays indexed by sequence element for one cell."""
    kind = settings["kind"]
    if kind == 1:
        key = (1, n_id)
    elif kind == 2:
        key = (2, pbch_c_init(n_id, settings["issb"]))
    else:
        key = (0, crs_c_init(n_id, settings["ns"], settings["symbol"], settings["ncp"]))
    if key not in _sequence_cache:
        if kind == 1:
            bits = sss_bits(n_id)
            _sequence_cache[key] = (bits, bits)
        else:
            c = gold_c(key[1], 2 * GOLD_ELEMENTS)
            _sequence_cache[key] = (c[0::2], c[1::2])
    return _sequence_cache[key]


def pilot_bits(settings, tile_index):
    """The 32 pilot words of tile tile_index of a window."""
    count = settings["pilot_count"]
    start = settings["pilot_start"]
    n = TILE_RES * tile_index + np.arange(TILE_RES)
    element = start + n % count
    if settings["kind"] == 1:
        element %= 127

    words = [0] * TILE_BEATS
    for c, n_id in enumerate(settings["cell_id"]):
        seq_i, seq_q = cell_sequence(settings, n_id)
        pair = seq_i[element] | (seq_q[element] << 1)
        for b in range(TILE_BEATS):
            words[b] |= int(pair[2 * b]) << (2 * c)
            words[b] |= int(pair[2 * b + 1]) << (32 + 2 * c)
    return words


def pilot_point(word, cell, half):
    bits = (word >> (32 * half + 2 * cell)) & 3
    return 1 - 2 * (bits & 1), 1 - 2 * (bits >> 1)


# correlator and Gram

def tile_record(re_beats, pilot_words, desc, delta):
    """The 43-word record that the correlator writes for one tile."""
    samples = []
    pilots = [[] for _ in range(CELLS)]
    for beat, word in zip(re_beats, pilot_words):
        for half in range(2):
            samples.append(unpack_complex(beat >> (32 * half), 16))
            for c in range(CELLS):
                pilots[c].append(pilot_point(word, c, half))

    # conj(p_i) y, with (a - jb)(yI + j yQ)
    corr = []
    for c in range(CELLS):
        re = im = 0
        for (a, b), (y_re, y_im) in zip(pilots[c], samples):
            re += a * y_re + b * y_im
            im += a * y_im - b * y_re
        corr.append((re, im))

    # conj(p_i) p_j / 2
    gram = {}
    for j in range(CELLS):
        for i in range(j + 1):
            re = im = 0
            for (a, b), (c, d) in zip(pilots[i], pilots[j]):
                re += a * c + b * d
                im += a * d - b * c
            gram[i, j] = (re // 2, im // 2)

    energy = sum(y_re * y_re + y_im * y_im for y_re, y_im in samples)

    # One full-scale case fits no exponent: every RE at -2^15 on both components
    # against the pilot -1-j gives 2^22, so e stops at 9 and cn reads 2^13.
    e = 0
    high = max(max(re, im) for re, im in corr)
    low = min(min(re, im) for re, im in corr)
    while e < 9 and ((high >> e) > (1 << 13) - 1 or (low >> e) < -(1 << 13)):
        e += 1
    cn = [(re >> e, im >> e) for re, im in corr]

    st = max(0, energy.bit_length() - 16)
    header = record_header(energy >> st, st + 8, e, desc["index"], desc["first"],
                           desc["last"], desc["entry"], delta)
    return make_record(gram, cn, header)


# accumulator

def aligned_energy(mantissa, xe):
    if xe >= 8:
        term = mantissa << (xe - 8)
    else:
        term = mantissa >> (8 - xe)
    return min(term, SUM_MAX)


def wideband_add(sums, result):
    """Add one tile's aligned energies to the 16 wideband sums."""
    return [min(total + aligned_energy(mantissa, result["xe"]), SUM_MAX)
            for total, mantissa in zip(sums, result["energy"])]


# ranker and C/I mapper

def rank(sums):
    """Cells of the 8 largest sums, ties to the lower cell index."""
    return sorted(range(CELLS), key=lambda k: (-sums[k], k))[:RANKED]


LOG_TABLE = [math.floor(256 * math.log2(1 + f / 64) + 0.5) for f in range(64)]


def log_q8(value):
    top = value.bit_length() - 1
    if top >= 6:
        fraction = (value >> (top - 6)) & 0x3F
    else:
        fraction = (value << (6 - top)) & 0x3F
    return 256 * top + LOG_TABLE[fraction]


def ci_byte(mk, xe, mt, xt):
    """C/I of one cell in one tile, in 0.5 dB steps, as a signed value."""
    if mk == 0:
        return -128
    a = mk << xe
    b = mt << xt
    if b <= a:
        return 127
    # rounding constant added to the scaled log difference before the shift
    value = ((log_q8(a) - log_q8(b - a)) * 6165 + (1 << 17)) >> 18
    return max(-128, min(127, value))


# result packet

def window_packet(number, tile_results):
    """(tlast, tdata) beats of one window's packet."""
    sums = [0] * CELLS
    for result in tile_results:
        sums = wideband_add(sums, result)
    order = rank(sums)

    beats = [(number & 0xFFFF) | (len(tile_results) & 0x1FF) << 16 | PACKET_MARK << 48]
    beats.append(sum(cell << (4 * r) for r, cell in enumerate(order)))
    beats.extend(sums[cell] for cell in order)
    for result in tile_results:
        word = 0
        for r, cell in enumerate(order):
            value = ci_byte(result["energy"][cell], result["xe"], result["mt"], result["xt"])
            word |= (value & 0xFF) << (8 * r)
        beats.append(word)
    return [(int(i == len(beats) - 1), beat) for i, beat in enumerate(beats)]


# whole block at the port level

def parse_command(line):
    fields = line.split()
    if fields[0] == "W":
        return ("W", int(fields[1], 16), int(fields[2], 16))
    if fields[0] == "B":
        return ("B", int(fields[1]), int(fields[2]), int(fields[3], 16))
    if fields[0] == "I":
        return ("I", int(fields[1], 16))
    if fields[0] == "E":
        return ("E",)
    raise ValueError("unknown command: %s" % line)


class Block:
    """Port-level behaviour of tni for an ordered list of commands.

    Timing is not modelled, so a soft reset, whose effect on windows in
    flight depends on timing, is refused. For the same reason a read of
    STATUS gives only its sticky bits, and commands act one at a time, so a
    drop never meets a clear on one edge.
    """

    def __init__(self, revision=REVISION):
        if revision not in ID_VALUE:
            raise ValueError("no register revision %r" % revision)
        self.revision = revision
        self.written = reset_registers()
        self.committed = commit_settings(self.written)
        self.framing = False
        self.dropped = False
        self.seeking = True
        self.window = None
        self.windows_started = 0
        # the first window after reset is number 0
        self.windows_reported = 0
        self.output = []

    def write(self, address, data):
        address &= 0xFFC
        if address == REGISTER_ADDRESS["CTRL"]:
            if data & 2:
                raise NotImplementedError("soft reset is timing dependent")
            if data & 1:
                self.committed = commit_settings(self.written)
            return
        if address == REGISTER_ADDRESS["STATUS"]:
            if data & STATUS_FRAMING:
                self.framing = False
            if data & STATUS_DROPPED:
                self.dropped = False
            return
        for name, mask in SETTINGS_MASK.items():
            if REGISTER_ADDRESS[name] == address:
                self.written[name] = data & mask

    def read(self, address):
        """Value of a register read. CONFIG follows ENGINES and is not modelled."""
        address &= 0xFFC
        if address == REGISTER_ADDRESS["ID"]:
            return ID_VALUE[self.revision]
        if address == REGISTER_ADDRESS["CONFIG"]:
            raise NotImplementedError("CONFIG depends on ENGINES")
        if address == REGISTER_ADDRESS["STATUS"]:
            status = STATUS_FRAMING if self.framing else 0
            if self.dropped and self.revision >= 2:
                status |= STATUS_DROPPED
            return status
        for name in SETTINGS_MASK:
            if REGISTER_ADDRESS[name] == address:
                return self.written[name]
        return 0

    def start_window(self):
        # Entries are taken and released in order, so the entry is the
        # window's count modulo the queue depth.
        self.window = {
            "settings": self.committed,
            "entry": self.windows_started % 4,
            "tiles": [],
            "beats": [],
        }
        self.windows_started += 1

    def beat(self, tuser, tlast, tdata):
        window = self.window
        if window is not None and len(window["tiles"]) == window["settings"]["window_tiles"]:
            window = self.window = None
            if not tuser:
                self.framing = True
                self.seeking = True
                self.dropped = True
                return
        if window is None:
            if not tuser:
                self.dropped = True
                return
            self.seeking = False
            self.start_window()
            window = self.window
        elif tuser and (window["beats"] or window["tiles"]):
            self.framing = True

        window["beats"].append(tdata)
        if tlast != (len(window["beats"]) == TILE_BEATS):
            self.framing = True
        if len(window["beats"]) == TILE_BEATS:
            self.finish_tile(window)

    def finish_tile(self, window):
        settings = window["settings"]
        index = len(window["tiles"])
        desc = {
            "index": index,
            "first": int(index == 0),
            "last": int(index == settings["window_tiles"] - 1),
            "entry": window["entry"],
        }
        record = tile_record(window["beats"], pilot_bits(settings, index), desc,
                             settings["delta"])
        window["tiles"].append(engine_solve(record))
        window["beats"] = []
        if desc["last"]:
            self.output.extend(window_packet(self.windows_reported, window["tiles"]))
            self.windows_reported += 1

    def run(self, commands):
        for command in commands:
            if isinstance(command, str):
                command = parse_command(command)
            if command[0] == "W":
                self.write(command[1], command[2])
            elif command[0] == "B":
                self.beat(command[1], command[2], command[3])
            elif command[0] == "E":
                break
        # a window still short of tiles at the end never closes and gives no packet
        return self.output


def run_stream(commands, revision=REVISION):
    """Result beats (tlast, tdata) of the block for a command list."""
    return Block(revision).run(commands)
