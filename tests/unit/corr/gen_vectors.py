#!/usr/bin/env python3
"""Write the correlator's unit test vectors: the REs and pilot words of each
tile, its descriptor and DELTA, and the record the reference model expects.

Usage: gen_vectors.py OUT_DIR SEED
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import tni_model as tm

# tiles of the random part; the rate part after it has RATE_TILES more
RANDOM_TILES = 48
RATE_TILES = 12


def beats_of(samples):
    beats = []
    for b in range(tm.TILE_BEATS):
        word = 0
        for half in range(2):
            re, im = samples[2 * b + half]
            word |= tm.pack_complex(int(re), int(im), 16) << (32 * half)
        beats.append(word)
    return beats


def samples_of(rng, style, pilot_words):
    if style == "uniform":
        return rng.integers(-32768, 32768, (tm.TILE_RES, 2))
    if style == "small":
        return rng.integers(-40, 41, (tm.TILE_RES, 2))
    if style == "floor":
        # every RE at -2^15: the correlation reaches 2^22 and no exponent fits
        return np.full((tm.TILE_RES, 2), -32768)
    if style == "zero":
        return np.zeros((tm.TILE_RES, 2), dtype=int)
    # a few cells' pilots with gains, plus noise
    cells = rng.choice(tm.CELLS, 3, replace=False)
    gains = rng.uniform(-6000, 6000, (3, 2))
    samples = rng.normal(0, 300, (tm.TILE_RES, 2))
    for cell, (g_re, g_im) in zip(cells, gains):
        for k in range(tm.TILE_RES):
            a, b = tm.pilot_point(pilot_words[k // 2], int(cell), k % 2)
            samples[k, 0] += a * g_re - b * g_im
            samples[k, 1] += a * g_im + b * g_re
    return np.clip(np.round(samples), -32768, 32767).astype(int)


def pilots_of(rng, style):
    if style == "model":
        settings = tm.commit_settings({
            **{"CELL%d" % k: int(rng.integers(0, 504)) for k in range(tm.CELLS)},
            "SEQ": int(rng.integers(0, 3)) | 1 << 4,
            "PILOTS": 200 | 10 << 16,
        })
        return tm.pilot_bits(settings, int(rng.integers(0, 8)))
    if style == "equal":
        # every cell alike: each Gram entry at its extreme
        word = int(rng.integers(0, 1 << 32))
        cell = word & 3
        return [sum(cell << (2 * c) for c in range(tm.CELLS)) * 0x100000001 for _ in range(tm.TILE_BEATS)]
    return [int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2)) for _ in range(tm.TILE_BEATS)]


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)

    tiles = RANDOM_TILES + RATE_TILES
    lines = []
    window = 0
    index = 0
    length = 1
    delta = 0
    for s in range(tiles):
        if index == 0:
            length = int(rng.integers(1, 6))
            delta = int(rng.choice([0, 24576, int(rng.integers(0, 24577))]))
        desc = {"index": index, "first": int(index == 0), "last": int(index == length - 1),
                "entry": window % 4}

        pilot_style = rng.choice(["random", "model", "equal"], p=[0.5, 0.4, 0.1])
        sample_style = rng.choice(["uniform", "small", "floor", "zero", "cells"],
                                  p=[0.3, 0.15, 0.1, 0.05, 0.4])
        if s == 3:
            sample_style = "floor"
        pilot_words = pilots_of(rng, pilot_style)
        beats = beats_of(samples_of(rng, sample_style, pilot_words))
        record = tm.tile_record(beats, pilot_words, desc, delta)

        lines.append("%016X" % (desc["entry"] << 10 | desc["index"] << 2 | desc["first"] << 1
                                | desc["last"] | delta << 12))
        lines.extend("%016X" % w for w in beats)
        lines.extend("%016X" % w for w in pilot_words)
        lines.extend("%016X" % w for w in record)

        index += 1
        if index == length:
            index = 0
            window += 1

    with open(os.path.join(out_dir, "tiles.hex"), "w") as f:
        f.writelines(line + "\n" for line in lines)
    with open(os.path.join(out_dir, "counts.hex"), "w") as f:
        f.write("%08X\n%08X\n" % (RANDOM_TILES, RATE_TILES))


if __name__ == "__main__":
    main()
