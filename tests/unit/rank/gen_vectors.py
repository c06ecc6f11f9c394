#!/usr/bin/env python3
"""Closed windows, tile words and expected reports for the ranker unit test."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import tni_model as tm  # noqa: E402


def tile(energy, xe, mt, xt):
    return {"energy": list(energy), "xe": xe, "mt": mt, "xt": xt}


def edge_value(rng, bits):
    return rng.choice((0, 1, 2, (1 << bits) - 1, 1 << (bits - 1), rng.randrange(256),
                       rng.randrange(1 << bits), rng.randrange(1 << bits)))


def random_tile(rng):
    # every exponent pair, mantissas near the ends of their range, and
    # cells that reach or pass the tile's total energy
    energy = [edge_value(rng, 16) for _ in range(tm.CELLS)]
    return tile(energy, rng.randrange(64), edge_value(rng, 16), rng.randrange(64))


def measured_tile(rng):
    mt = rng.randrange(1 << 15, 1 << 16)
    xt = rng.randrange(8, 31)
    energy = [rng.randrange(1 << 16) >> rng.randrange(16) for _ in range(tm.CELLS)]
    return tile(energy, max(1, xt + rng.randrange(-18, 2)), mt, xt)


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    silent = tile([0] * tm.CELLS, 1, 0, 8)
    equal_pair = [0] * tm.CELLS
    equal_pair[6] = equal_pair[11] = 1 << 14
    clean = [0] * tm.CELLS
    clean[2] = 0xFFFF

    windows = [
        # tiles, sums (None: add the tiles' energies as the accumulator does)
        ([silent], None),
        ([tile(equal_pair, 20, 1 << 15, 20)], None),
        ([tile(clean, 20, 0xFFFF, 20)], None),
        ([measured_tile(rng) for _ in range(5)], [rng.choice((0, 5, 1 << 40)) for _ in range(tm.CELLS)]),
        ([random_tile(rng) for _ in range(256)], None),
        ([measured_tile(rng) for _ in range(3)], [tm.SUM_MAX] * tm.CELLS),
        ([measured_tile(rng)], None),
        ([random_tile(rng) for _ in range(40)], [rng.randrange(1 << 48) for _ in range(tm.CELLS)]),
        ([measured_tile(rng) for _ in range(2)], None),
        ([silent], None),
    ]

    closes = []
    reports = []
    words = []
    ci_words = []
    for tiles, sums in windows:
        if sums is None:
            sums = [0] * tm.CELLS
            for result in tiles:
                sums = tm.wideband_add(sums, result)
        order = tm.rank(sums)

        packed = len(tiles)
        for cell in reversed(range(tm.CELLS)):
            packed = (packed << 48) | sums[cell]
        closes.append(packed)

        report = len(tiles)
        for cell in reversed(order):
            report = (report << 4) | cell
        for cell in reversed(order):
            report = (report << 48) | sums[cell]
        reports.append(report)

        for result in tiles:
            low = sum(result["energy"][c] << (16 * c) for c in range(8))
            high = sum(result["energy"][8 + c] << (16 * c) for c in range(8))
            third = result["mt"] | result["xt"] << 16 | result["xe"] << 22
            words.append(third << 256 | high << 128 | low)
            ci = 0
            for r, cell in enumerate(order):
                value = tm.ci_byte(result["energy"][cell], result["xe"], result["mt"], result["xt"])
                ci |= (value & 0xFF) << (8 * r)
            ci_words.append(ci)

    assert ci_words[0] == 0x8080808080808080
    assert (ci_words[1] & 0xFFFF) == 0

    out.mkdir(parents=True, exist_ok=True)
    (out / "closes.hex").write_text("".join("%0195x\n" % c for c in closes))
    (out / "reports.hex").write_text("".join("%0107x\n" % r for r in reports))
    (out / "words.hex").write_text("".join("%096x\n" % w for w in words))
    (out / "ci.hex").write_text("".join("%016x\n" % c for c in ci_words))
    (out / "counts.hex").write_text("%x\n%x\n" % (len(words), len(windows)))


if __name__ == "__main__":
    main()
