#!/usr/bin/env python3
"""Reports, C/I words and expected packets for the result output unit test.

Beat 0 of every packet is written with window number 0; the testbench
puts in the number it expects.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import tni_model as tm  # noqa: E402

TILES = (1, 5, 2, 40, 3, 256, 7, 1, 30, 20, 4, 6, 25, 3, 9, 1)


def random_result(rng):
    return {
        "energy": [rng.randrange(1 << 16) >> rng.randrange(16) for _ in range(tm.CELLS)],
        "xe": rng.randrange(1, 42),
        "mt": rng.randrange(1 << 16),
        "xt": rng.randrange(8, 31),
    }


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    reports = []
    ci_words = []
    beats = []
    for tiles in TILES:
        packet = tm.window_packet(0, [random_result(rng) for _ in range(tiles)])
        header = [data for _, data in packet[:tm.HEADER_BEATS]]
        report = tiles << 32 | header[1]
        for rank in reversed(range(tm.RANKED)):
            report = (report << 48) | header[2 + rank]
        reports.append(report)
        ci_words.extend(data for _, data in packet[tm.HEADER_BEATS:])
        beats.extend(last << 64 | data for last, data in packet)

    out.mkdir(parents=True, exist_ok=True)
    (out / "reports.hex").write_text("".join("%0107x\n" % r for r in reports))
    (out / "ci.hex").write_text("".join("%016x\n" % c for c in ci_words))
    (out / "beats.hex").write_text("".join("%017x\n" % b for b in beats))
    (out / "counts.hex").write_text("%x\n%x\n%x\n" % (len(ci_words), len(reports), len(beats)))


if __name__ == "__main__":
    main()
