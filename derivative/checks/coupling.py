#!/usr/bin/env python3
"""Slack change from the top's wires over the engines.

Compares flat timing sessions of tni6 with each engine's plain parasitics
(``make tni6-flat-timing``) and with its parasitics extracted under the
top's wires (``make tni6-coupling``), corner by corner: the worst setup and
hold slack of the block, inside the engines and across their edges, and the
engines' total wire capacitance each way. It is a measurement and judges no
slack; it fails where a report, a line of one or a parasitics file is
missing or cannot be read.
"""

import argparse
import re
import sys

SLACK_LINES = [
    ("setup, block", r"^flat: setup wns (-?[\d.]+) "),
    ("hold, block", r"^flat: hold wns (-?[\d.]+) "),
    ("setup, inside engines", r"^flat: setup inside engines slack (-?[\d.]+) "),
    ("hold, inside engines", r"^flat: hold inside engines slack (-?[\d.]+) "),
    ("setup, into engines", r"^flat: setup into engines slack (-?[\d.]+) "),
    ("hold, into engines", r"^flat: hold into engines slack (-?[\d.]+) "),
    ("setup, out of engines", r"^flat: setup out_of engines slack (-?[\d.]+) "),
    ("hold, out of engines", r"^flat: hold out_of engines slack (-?[\d.]+) "),
]


def pairs(values, option):
    result = {}
    for value in values:
        if "=" not in value:
            raise SystemExit(f"coupling: {option} wants CORNER=VALUE, not '{value}'")
        corner, text = value.split("=", 1)
        result[corner] = text
    return result


def slacks(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"coupling: cannot read the report {path}: {error.strerror}")
    found = {}
    for label, pattern in SLACK_LINES:
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"coupling: no line for '{label}' in {path}")
        found[label] = float(match.group(1))
    return found


def total_capacitance(path):
    """Sum of the nets' total capacitance in a SPEF, in pF."""
    total = 0.0
    nets = 0
    unit = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                    if unit is None:
                        raise SystemExit(f"coupling: unknown capacitance unit in {path}: {line.strip()}")
                    unit *= float(words[1])
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
    except OSError as error:
        raise SystemExit(f"coupling: cannot read {path}: {error.strerror}")
    if unit is None or nets == 0:
        raise SystemExit(f"coupling: no unit or no nets in {path}")
    return total * unit, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--plain", action="append", default=[], help="CORNER=REPORT")
    parser.add_argument("--coupled", action="append", default=[], help="CORNER=REPORT")
    parser.add_argument("--spefs", action="append", default=[],
                        help="CORNER='PLAIN ENGINE0 ... ENGINE5', the engine's plain file first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plain = pairs(args.plain, "--plain")
    coupled = pairs(args.coupled, "--coupled")
    spefs = pairs(args.spefs, "--spefs")
    if not plain or set(plain) != set(coupled) or set(plain) != set(spefs):
        raise SystemExit("coupling: every corner needs a plain report, a coupled one and its parasitics")

    lines = []
    for corner in plain:
        before = slacks(plain[corner])
        after = slacks(coupled[corner])
        files = spefs[corner].split()
        if len(files) != 7:
            raise SystemExit(f"coupling: {corner} names {len(files)} parasitics files, not 7")
        base, base_nets = total_capacitance(files[0])
        lines.append(f"coupling {corner}: engine wire capacitance without the top's wires {base:.3f} pF "
                     f"({base_nets} nets)")
        for index, path in enumerate(files[1:]):
            total, nets = total_capacitance(path)
            if nets != base_nets:
                raise SystemExit(f"coupling: {path} has {nets} nets, the plain file {base_nets}")
            lines.append(f"coupling {corner}: engine {index} under the top's wires {total:.3f} pF "
                         f"({100.0 * (total - base) / base:+.1f}%)")
        for label, _ in SLACK_LINES:
            lines.append(f"coupling {corner}: {label:24s} {before[label]:8.1f} ps plain, "
                         f"{after[label]:8.1f} ps under the top's wires ({after[label] - before[label]:+.1f} ps)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
