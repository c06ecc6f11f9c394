#!/usr/bin/env python3
"""Tile records and expected results for the solver engine unit test.

Writes records.hex (43 words a tile), expected.hex (one tile_result_t a
line) and count.hex into the folder given. Every result is checked twice:
against the reference model and against a short solver written here from the
specification, and any difference between the two is printed.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import tni_model as tm  # noqa: E402

FULL = 1 << 15


def qpsk_words(rng, cells, copies=()):
    """32 pilot words of random QPSK points; copies lists (cell, source) pairs."""
    words = []
    for _ in range(32):
        word = rng.getrandbits(64)
        for cell, source in copies:
            for half in range(2):
                bits = (word >> (32 * half + 2 * source)) & 3
                word &= ~(3 << (32 * half + 2 * cell))
                word |= bits << (32 * half + 2 * cell)
        words.append(word)
    return words


def received(rng, pilot_words, gains, noise):
    """REs y = sum_k h_k p_k + noise, clipped to 16 bits, as 32 beats."""
    beats = []
    for word in pilot_words:
        beat = 0
        for half in range(2):
            y_re = rng.randint(-noise, noise) if noise else 0
            y_im = rng.randint(-noise, noise) if noise else 0
            for cell, (g_re, g_im) in gains.items():
                p_re, p_im = tm.pilot_point(word, cell, half)
                y_re += g_re * p_re - g_im * p_im
                y_im += g_re * p_im + g_im * p_re
            y_re = max(-FULL, min(FULL - 1, y_re))
            y_im = max(-FULL, min(FULL - 1, y_im))
            beat |= tm.pack_complex(y_re, y_im, 16) << (32 * half)
        beats.append(beat)
    return beats


def random_gains(rng, count, scale):
    cells = rng.sample(range(tm.CELLS), count)
    return {c: (rng.randint(-scale, scale), rng.randint(-scale, scale)) for c in cells}


def record(beats, pilot_words, index, delta, first=0, last=0):
    desc = {"index": index, "first": first, "last": last, "entry": index % 4}
    return tm.tile_record(beats, pilot_words, desc, delta)


def cases(rng):
    tiles = []
    index = 0

    def add(words, name):
        nonlocal index
        tiles.append((name, words))
        index += 1

    # random Hermitian Gram from random QPSK pilots, a few strong cells
    for n in range(10):
        pilots = qpsk_words(rng, tm.CELLS)
        beats = received(rng, pilots, random_gains(rng, rng.randint(1, 6), 6000), rng.choice((0, 50, 2000)))
        add(record(beats, pilots, index, rng.randrange(0, 24577), first=int(n == 0)), "random")

    # a cell listed twice with no loading: singular, the pivot floor is hit
    for n in range(3):
        source, cell = rng.sample(range(tm.CELLS), 2)
        pilots = qpsk_words(rng, tm.CELLS, copies=[(cell, source)])
        beats = received(rng, pilots, random_gains(rng, 3, 8000), 100)
        add(record(beats, pilots, index, 0), "twice")

    # largest loading
    for n in range(2):
        pilots = qpsk_words(rng, tm.CELLS)
        beats = received(rng, pilots, random_gains(rng, 4, 8000), 500)
        add(record(beats, pilots, index, tm.DELTA_MAX), "large delta")

    # full-scale correlations: one cell at full amplitude, and every RE at -2^15
    for n in range(2):
        pilots = qpsk_words(rng, tm.CELLS)
        cell = rng.randrange(tm.CELLS)
        beats = received(rng, pilots, {cell: (FULL - 1, 0) if n == 0 else (FULL // 2, FULL // 2)}, 0)
        add(record(beats, pilots, index, rng.choice((0, 64))), "full scale")
    pilots = [0xFFFFFFFFFFFFFFFF] * 32
    beats = [tm.pack_complex(-FULL, -FULL, 16) * 0x100000001] * 32
    add(record(beats, pilots, index, 0), "full scale")

    # all-zero tile, then a record that is zero throughout
    pilots = qpsk_words(rng, tm.CELLS)
    add(record([0] * 32, pilots, index, 0), "zero tile")
    add([0] * tm.RECORD_WORDS, "zero record")

    # correlations at the ends of their 16-bit field, outside what the
    # correlator sends, to reach every saturation
    for n in range(2):
        pilots = qpsk_words(rng, tm.CELLS)
        words = record(received(rng, pilots, random_gains(rng, 3, 4000), 100), pilots, index, rng.randrange(0, 4096))
        for i in range(tm.CELLS):
            re = rng.choice((-FULL, FULL - 1, rng.randrange(-FULL, FULL)))
            im = rng.choice((-FULL, FULL - 1, rng.randrange(-FULL, FULL)))
            words[34 + i // 2] &= ~(0xFFFFFFFF << (32 * (i % 2)))
            words[34 + i // 2] |= tm.pack_complex(re, im, 16) << (32 * (i % 2))
        add(words, "cn extremes")

    # the last tile of a window
    pilots = qpsk_words(rng, tm.CELLS)
    beats = received(rng, pilots, random_gains(rng, 5, 3000), 300)
    add(record(beats, pilots, index, 1000, last=1), "random")
    return tiles


# independent solver from the specification's steps

def spec_solve(words):
    field = lambda word, lo, width: (word >> lo) & ((1 << width) - 1)
    sx = tm.signed
    delta = field(words[42], 38, 15)
    e = field(words[42], 22, 4)

    def gram(i, j):
        q = j * (j + 1) // 2 + i
        value = field(words[q // 4], 16 * (q % 4), 16)
        return complex(sx(value, 8), sx(value >> 8, 8))

    def a_s(i, j):
        if i == j:
            return complex(4096 + delta, 0)
        if i < j:
            return gram(i, j) * 64
        return gram(j, i).conjugate() * 64

    cn = [complex(sx(field(words[34 + i // 2], 32 * (i % 2), 16), 16),
                  sx(field(words[34 + i // 2], 32 * (i % 2) + 16, 16), 16)) for i in range(16)]

    def sat_round(a):
        return complex(tm.sat16((int(a.real) + 2048) >> 12), tm.sat16((int(a.imag) + 2048) >> 12))

    def scale(a, r):
        v = sat_round(a)
        return sat_round(v * r * 4096 / 4096)

    rows = [[a_s(i, j) for j in range(16)] for i in range(16)] + [[c.conjugate() for c in cn]]
    L = [[0j] * 16 for _ in range(17)]
    r = [0] * 16
    for j in range(16):
        d = int((4096 + delta) << 12) - sum(int(L[j][k].real) ** 2 + int(L[j][k].imag) ** 2 for k in range(j))
        r[j] = tm.rsqrt_q(max(d, 1 << 18))
        for i in range(j + 1, 17):
            a = rows[i][j] * 4096 - sum(L[i][k] * L[j][k].conjugate() for k in range(j))
            L[i][j] = scale(a, r[j])
    q = [0j] * 16
    for i in reversed(range(16)):
        a = L[16][i] * 4096 - sum(L[k][i] * q[k] for k in range(i + 1, 16))
        q[i] = scale(a, r[i])
    power = [int(x.real) ** 2 + int(x.imag) ** 2 for x in q]
    shift = max(0, max(power).bit_length() - 16)
    return [p >> shift for p in power], 2 * e + shift + 1


def pack_result(result):
    value = 0
    for k in reversed(range(tm.CELLS)):
        value = (value << 16) | result["energy"][k]
    value = (value << 6) | result["xe"]
    value = (value << 16) | result["mt"]
    value = (value << 6) | result["xt"]
    value = (value << 8) | result["index"]
    value = (value << 1) | result["first"]
    value = (value << 1) | result["last"]
    return value


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    tiles = cases(rng)

    disagreements = 0
    floors = 0
    with open(out / "records.hex", "w") as rec_file, open(out / "expected.hex", "w") as exp_file:
        for number, (name, words) in enumerate(tiles):
            result = tm.engine_solve(words)
            floors += sum(1 for d in result["d"] if d < (1 << 18))
            energy, xe = spec_solve(words)
            if energy != result["energy"] or xe != result["xe"]:
                disagreements += 1
                print("tile %d (%s): model %s XE %d, specification %s XE %d"
                      % (number, name, result["energy"], result["xe"], energy, xe))
            for word in words:
                rec_file.write("%016x\n" % word)
            exp_file.write("%074x\n" % pack_result(result))
    (out / "count.hex").write_text("%08x\n" % len(tiles))
    print("%d tiles, %d floored pivots, %d model disagreements" % (len(tiles), floors, disagreements))


if __name__ == "__main__":
    main()
