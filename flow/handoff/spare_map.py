#!/usr/bin/env python3
"""Writes the spare map of tni: every spare cell with its island, place, pin nets and whether it is unused."""

import argparse
import re
import sys
from collections import Counter

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print("spare map: %s  FAIL" % message)
    sys.exit(1)


def read_lef_pins(paths):
    """Signal pins of every cell, as (inputs, outputs)."""
    cells = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    cells[master] = ({}, {})
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    direction = words[1]
                    if direction == "INPUT":
                        cells[master][0][pin] = True
                    elif direction == "OUTPUT":
                        cells[master][1][pin] = True
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[master][0].pop(pin, None)
                    cells[master][1].pop(pin, None)
                elif pin and words == ["END", pin]:
                    pin = None
    return {master: (sorted(inputs), sorted(outputs)) for master, (inputs, outputs) in cells.items()}


def statements(handle, section):
    """DEF statements of one section, each from its '-' to its closing ';'."""
    inside = False
    current = []
    for line in handle:
        if not inside:
            if re.match(r"^%s \d+ ;" % section, line):
                inside = True
            continue
        if line.startswith("END %s" % section):
            return
        stripped = line.strip()
        if not stripped:
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    if current or not inside:
        fail("section %s is missing or not closed" % section)


def read_def(path):
    units = None
    spares = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = float(found.group(1))
                break
        if units is None:
            fail("%s has no UNITS line" % path)
        for statement in statements(handle, "COMPONENTS"):
            found = COMPONENT.match(statement)
            if not found:
                fail("unreadable component: %s" % statement[:100])
            name, master, rest = found.groups()
            if not SPARE.match(name):
                continue
            place = PLACEMENT.search(rest)
            if not place:
                fail("spare %s has no placement the map can read: %s" % (name, statement[:100]))
            status, x, y, orient = place.groups()
            spares[name] = {"master": master, "status": status, "x": int(x) / units, "y": int(y) / units,
                            "orient": orient, "pins": {}}
        if not spares:
            fail("%s holds no spare cells (spare_<island>_<n>)" % path)

        # A net's pins come before its first '+', and its wiring after it is skipped.
        for statement in statements(handle, "NETS"):
            head = statement.split(" + ", 1)[0]
            found = re.match(r"^-\s+(\S+)(.*)$", head)
            if not found:
                fail("unreadable net: %s" % statement[:100])
            name = found.group(1)
            terms = CONNECTION.findall(found.group(2))
            if any(inst in spares for inst, _ in terms) or re.match(r"^spare_\d+_(lo|hi)$", name):
                nets[name] = terms
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in spares:
                spares[inst]["pins"][pin] = net
    return spares, nets


def classify(spares, nets, cells):
    """A gate or register is unused while every input is on its island's tie nets and no output
    drives a load. A tie cell is unused while it drives its own tie net and every load there is
    an unused spare of its island."""
    states = {}
    ties = []
    for name, spare in spares.items():
        island = SPARE.match(name).group(1)
        if spare["master"] not in cells:
            fail("%s: master %s is in none of the LEF files" % (name, spare["master"]))
        inputs, outputs = cells[spare["master"]]
        spare["inputs"] = inputs
        spare["outputs"] = outputs
        if spare["master"].startswith("TIE"):
            ties.append(name)
            continue
        own = {"spare_%s_lo" % island, "spare_%s_hi" % island}
        tied = all(spare["pins"].get(pin) in own for pin in inputs)
        unloaded = all(spare["pins"].get(pin) is None or len(nets[spare["pins"][pin]]) == 1 for pin in outputs)
        states[name] = "unused" if tied and unloaded else "used"
    for name in ties:
        spare = spares[name]
        island = SPARE.match(name).group(1)
        own = "spare_%s_%s" % (island, "lo" if spare["master"].startswith("TIELO") else "hi")
        driven = [spare["pins"].get(pin) for pin in spare["outputs"]]
        loads = [inst for inst, _ in nets.get(own, []) if inst != name]
        free = all(inst in states and states[inst] == "unused" and SPARE.match(inst).group(1) == island
                   for inst in loads)
        states[name] = "unused" if driven == [own] and free else "used"
    return states


def pin_list(spare, pins):
    return ",".join("%s=%s" % (pin, spare["pins"].get(pin, "-").replace("\\", "")) for pin in pins) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the pins' directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef_pins(args.lef)
        spares, nets = read_def(args.def_path)
    except OSError as error:
        fail("cannot read %s" % error)
    states = classify(spares, nets, cells)

    def order(name):
        island, index = SPARE.match(name).groups()
        return int(island), int(index)

    names = sorted(spares, key=order)
    islands = Counter(order(name)[0] for name in names)
    used = sorted(name for name in names if states[name] == "used")
    rows = []
    for name in names:
        spare = spares[name]
        rows.append((str(order(name)[0]), name, spare["master"], "%.3f" % spare["x"], "%.3f" % spare["y"],
                     spare["orient"], states[name], pin_list(spare, spare["inputs"]), pin_list(spare, spare["outputs"])))
    header = ("ISLAND", "INSTANCE", "MASTER", "X_UM", "Y_UM", "ORIENT", "STATE", "INPUTS", "OUTPUTS")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1]

    # Rows start two columns in, under the commented header.

    with open(args.out, "w") as out:
        out.write("# Spare cells of tni, generated by flow/handoff/spare_map.py from %s; do not edit.\n" % args.def_path)
        out.write("# One row a cell. X_UM and Y_UM are the lower left corner of the placed cell, ORIENT its DEF\n")
        out.write("# orientation. INPUTS and OUTPUTS give the net on each signal pin (- for none). A cell is\n")
        out.write("# unused while every input is on its island's tie nets (spare_<island>_lo or _hi) and no\n")
        out.write("# output drives a load, and a tie cell while only unused spares of its island load it.\n")
        out.write("# %d islands, %d cells, %d unused, %d used\n" % (len(islands), len(names), len(names) - len(used), len(used)))
        out.write("# " + line(header) + "\n")
        for row in rows:
            out.write("  " + line(row).rstrip() + "\n")

    masters = Counter(spares[name]["master"] for name in names)
    print("spare map: %d islands, %d cells (%d to %d an island), %d unused, %d used  PASS"
          % (len(islands), len(names), min(islands.values()), max(islands.values()), len(names) - len(used), len(used)))
    for master, count in sorted(masters.items()):
        print("spare map: %-22s %5d" % (master, count))
    for name in used:
        print("spare map: used %s (%s)" % (name, spares[name]["master"]))


if __name__ == "__main__":
    main()
