#!/usr/bin/env python3
"""Tile results and expected window sums for the accumulator unit test."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import tni_model as tm  # noqa: E402

FIELD_BITS = 16 * tm.CELLS + 6 + 16 + 6 + 8 + 1 + 1


def pack_result(result, index, last):
    word = 0
    for cell in reversed(range(tm.CELLS)):
        word = (word << 16) | result["energy"][cell]
    for value, bits in ((result["xe"], 6), (result["mt"], 16), (result["xt"], 6),
                        (index, 8), (int(index == 0), 1), (last, 1)):
        word = (word << bits) | value
    return word


def tile_words(result):
    low = sum(result["energy"][c] << (16 * c) for c in range(8))
    high = sum(result["energy"][8 + c] << (16 * c) for c in range(8))
    third = result["mt"] | result["xt"] << 16 | result["xe"] << 22
    return third << 256 | high << 128 | low


def random_result(rng):
    return {
        "energy": [rng.randrange(1 << 16) for _ in range(tm.CELLS)],
        "xe": rng.randrange(1, 42),
        "mt": rng.randrange(1 << 16),
        "xt": rng.randrange(8, 31),
    }


def strong_cell(rng):
    # I and Q near 2,048 on every RE: E_tot = 2^29, the cell takes nearly all of it
    energy = [rng.randrange(64) for _ in range(tm.CELLS)]
    energy[5] = 32768 - rng.randrange(16)
    return {"energy": energy, "xe": 22, "mt": 32768, "xt": 22}


def full_scale(rng):
    energy = [0xFFFF - rng.randrange(4) for _ in range(tm.CELLS)]
    return {"energy": energy, "xe": rng.choice((41, 63)), "mt": 0xFFFF, "xt": 30}


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    windows = [
        [random_result(rng)],
        [random_result(rng) for _ in range(4)],
        [strong_cell(rng) for _ in range(256)],
        [random_result(rng) for _ in range(3)],
        [full_scale(rng) for _ in range(2)],
        [random_result(rng) for _ in range(2)],
        [random_result(rng) for _ in range(17)],
        [random_result(rng)],
        [random_result(rng)],
    ]

    tiles = []
    words = []
    expected = []
    for window in windows:
        sums = [0] * tm.CELLS
        for index, result in enumerate(window):
            tiles.append(pack_result(result, index, int(index == len(window) - 1)))
            words.append(tile_words(result))
            sums = tm.wideband_add(sums, result)
        packed = len(window)
        for cell in reversed(range(tm.CELLS)):
            packed = (packed << 48) | sums[cell]
        expected.append(packed)

    # the strong cell's window must pass 32 bits without reaching saturation
    strong = expected[2] >> (48 * 5) & tm.SUM_MAX
    assert (1 << 32) < strong < tm.SUM_MAX

    out.mkdir(parents=True, exist_ok=True)
    (out / "tiles.hex").write_text("".join("%074x\n" % t for t in tiles))
    (out / "words.hex").write_text("".join("%096x\n" % w for w in words))
    (out / "windows.hex").write_text("".join("%0195x\n" % e for e in expected))
    (out / "counts.hex").write_text("%x\n%x\n" % (len(tiles), len(windows)))


if __name__ == "__main__":
    main()
