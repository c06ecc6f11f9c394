#!/usr/bin/env python3
"""Write the pilot regenerator's unit test vectors: window settings, tile
descriptors and the expected pilot words from the reference model.

Usage: gen_vectors.py OUT_DIR SEED
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import tni_model as tm

CELLS = tm.CELLS


def pack_settings(settings):
    """window_settings_t of the package, cell 15 in the top bits."""
    value = 0
    for n_id in reversed(settings["cell_id"]):
        value = value << 10 | n_id
    for name, bits in (("delta", 15), ("window_tiles", 9), ("kind", 2), ("ncp", 1),
                       ("ns", 5), ("symbol", 4), ("issb", 3), ("pilot_count", 9),
                       ("pilot_start", 8)):
        value = value << bits | settings[name]
    return value


def settings(rng, kind, tiles, count, start):
    return {
        "cell_id": [int(v) for v in rng.integers(0, 1024, CELLS)],
        "delta": int(rng.integers(0, 24577)),
        "window_tiles": tiles,
        "kind": kind,
        "ncp": int(rng.integers(0, 2)),
        "ns": int(rng.integers(0, 20)),
        "symbol": int(rng.integers(0, 14)),
        "issb": int(rng.integers(0, 8)),
        "pilot_count": count,
        "pilot_start": start,
    }


def windows(rng):
    # kind, tiles, COUNT, START: the standard cases, then the corners of the
    # running index (COUNT of 1, odd and full, START at its top, SSS offsets)
    plan = [
        (0, 4, 200, 10),
        (1, 3, 127, 0),
        (2, 2, 144, 0),
        (0, 1, 1, 0),
        (0, 2, 256, 255),
        (1, 2, 127, 100),
        (2, 3, 3, 7),
        (1, 1, 256, 255),
        (0, 1, 17, 200),
        (2, 1, 256, 0),
        (0, 3, 63, 1),
        (1, 2, 5, 126),
    ]
    for _ in range(12):
        plan.append((int(rng.integers(0, 3)), int(rng.integers(1, 5)),
                     int(rng.integers(1, 257)), int(rng.integers(0, 256))))
    # windows of one tile back to back, for the regenerator's rate
    for _ in range(8):
        plan.append((int(rng.integers(0, 3)), 1, int(rng.integers(1, 257)), 255))
    return [settings(rng, *item) for item in plan]


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    os.makedirs(out_dir, exist_ok=True)

    window_list = windows(rng)
    tile_lines = []
    word_lines = []
    for number, window in enumerate(window_list):
        entry = number % 4
        for index in range(window["window_tiles"]):
            last = int(index == window["window_tiles"] - 1)
            # window number, then the descriptor {entry, index, first, last}
            desc = entry << 10 | index << 2 | int(index == 0) << 1 | last
            tile_lines.append("%06X" % (number << 12 | desc))
            word_lines.extend("%016X" % w for w in tm.pilot_bits(window, index))

    with open(os.path.join(out_dir, "settings.hex"), "w") as f:
        f.writelines("%054X\n" % pack_settings(w) for w in window_list)
    with open(os.path.join(out_dir, "tiles.hex"), "w") as f:
        f.writelines(line + "\n" for line in tile_lines)
    with open(os.path.join(out_dir, "words.hex"), "w") as f:
        f.writelines(line + "\n" for line in word_lines)
    with open(os.path.join(out_dir, "counts.hex"), "w") as f:
        f.write("%08X\n%08X\n" % (len(window_list), len(tile_lines)))


if __name__ == "__main__":
    main()
