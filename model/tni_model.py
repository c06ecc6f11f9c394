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
