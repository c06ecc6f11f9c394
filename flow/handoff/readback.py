#!/usr/bin/env python3
"""Judges the read-back logs of the hand-off views and writes their summary."""

import argparse
import re
import sys
from collections import Counter


def read(path):
    with open(path) as handle:
        return handle.read()


def chain_file(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+) ", line)
            if header:
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains["chain_%s" % header.group(1)] = current
            elif re.match(r"^\d+ \d+ ", line):
                current["flops"].append(line.split()[2])
    return chains


# The kit's own libraries give this warning on every read.
KNOWN_WARNINGS = ("STA-1212",)


def unexpected_warnings(text):
    return [line for line in re.findall(r"^\[WARNING.*$", text, re.M)
            if not any(code in line for code in KNOWN_WARNINGS)]


# DEF orientation of each orientation name of the database
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
MAP_ROW = re.compile(r"^\s*(\d+)\s+(spare_(\d+)_\d+)\s+(\S+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s+(N|S|E|W|FN|FS|FE|FW)"
                     r"\s+(unused|used)\s+(\S+)\s+(\S+)$")


def spare_map(path):
    """Rows of the spare map by instance, and the rows that do not parse."""
    rows = {}
    unreadable = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            found = MAP_ROW.match(line)
            if not found or found.group(1) != found.group(3) or found.group(2) in rows:
                unreadable.append(line.strip())
                continue
            island, name, _, master, x, y, orient = found.groups()[:7]
            rows[name] = (int(island), master, x, y, orient)
    return rows, unreadable


def lef_pins(path):
    with open(path) as handle:
        return set(re.findall(r"^  PIN (\S+)$", handle.read(), re.M))


def def_pins(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^PINS (\d+) ;", line)
            if found:
                return int(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--physical", required=True)
    parser.add_argument("--timing", action="append", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spares", required=True, help="the spare map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    faults = []

    def note(text, passed=True):
        lines.append("%-100s %s" % (text, "ok" if passed else "MISS"))
        if not passed:
            faults.append(text)

    # LEF, DEF with scan chains, and both Liberty models
    text = read(args.physical)
    errors = re.findall(r"^\[ERROR.*$", text, re.M)
    warnings = unexpected_warnings(text)
    note("physical session: %d errors, %d warnings" % (len(errors), len(warnings)), not errors and not warnings)
    lines.extend("    %s" % warning for warning in warnings[:5])
    lef = re.search(r"^readback: lef tni (\d+) x (\d+) dbu, (\d+) pins$", text, re.M)
    design = re.search(r"^readback: def tni (\d+) x (\d+) dbu, (\d+) pins, (\d+) instances$", text, re.M)
    note("LEF read: %s" % (lef.group(0)[10:] if lef else "no macro"), bool(lef))
    note("DEF read: %s" % (design.group(0)[10:] if design else "no design"), bool(design))
    if lef and design:
        note("LEF outline equals the DEF's die", lef.group(1, 2) == design.group(1, 2))
        note("LEF pins %s, DEF pins %s, final DEF %s" % (lef.group(3), design.group(3), def_pins(args.def_path)),
             int(lef.group(3)) == int(design.group(3)) == def_pins(args.def_path))
    expected = chain_file(args.chains)
    found = {}
    for match in re.finditer(r"^readback: scan (\S+) (\S+) (\d+) (\S+) (\S+)$", text, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
    note("DEF scan chains read: %d, in the scan order: %d" % (len(found), len(expected)),
         len(found) == len(expected) > 0)
    for name, entry in sorted(expected.items(), key=lambda item: int(item[0].split("_")[1])):
        want = (entry["clock"], entry["length"], entry["flops"][0], entry["flops"][-1])
        note("DEF %s: partition %s, %d flops, first and last as the scan order" % (name, entry["clock"], entry["length"]),
             found.get(name) == want)
    # spare map against the spares that the DEF read gave
    placed = {}
    for match in re.finditer(r"^readback: spare (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        name, master, x, y, orient, status = match.groups()
        island = int(re.match(r"^spare_(\d+)_\d+$", name).group(1))
        placed[name] = (island, master, x, y, ORIENTS.get(orient, orient), status)
    listed, unreadable = spare_map(args.spares)
    note("spare map rows read: %d, unreadable: %d" % (len(listed), len(unreadable)), bool(listed) and not unreadable)
    lines.extend("    %s" % row[:100] for row in unreadable[:5])
    absent = sorted(set(placed) - set(listed))
    extra = sorted(set(listed) - set(placed))
    note("DEF spares %d, in the map %d, missing from the map %d, not in the DEF %d%s"
         % (len(placed), len(listed), len(absent), len(extra), "".join(", first %s" % names[0] for names in (absent, extra) if names)),
         bool(placed) and not absent and not extra)
    for index, kind in ((1, "master"), (0, "island")):
        from_def = Counter(entry[index] for entry in placed.values())
        from_map = Counter(entry[index] for entry in listed.values())
        differ = sorted(str(key) for key in set(from_def) | set(from_map) if from_def[key] != from_map[key])
        note("spare counts by %s: %d %ss, as the DEF%s" % (kind, len(from_def), kind, "" if not differ else ", differ at %s" % differ[:3]),
             bool(from_def) and not differ)
    moved = sorted(name for name in set(placed) & set(listed) if placed[name][:5] != listed[name])
    note("spare places and orientations as the DEF%s" % ("" if not moved else ": %d differ, first %s" % (len(moved), moved[0])),
         not moved)
    # The database reads a DEF FIXED cell as FIRM.
    loose = sorted(name for name, entry in placed.items() if entry[5] != "FIRM")
    note("every spare FIXED%s" % ("" if not loose else ": %d not, first %s" % (len(loose), loose[0])), bool(placed) and not loose)

    # The timer lists each bus as a pin beside its bits.
    signal = lef_pins(args.lef) - {"VDD", "VSS"}
    buses = {re.sub(r"\[\d+\]$", "", name) for name in signal if name.endswith("]")}
    for corner in ("ss", "ff"):
        pins = set(re.findall(r"^readback: liberty tni_%s pin (\S+)$" % corner, text, re.M))
        note("Liberty tni_%s read: %d pins and %d buses, as the LEF's signal pins"
             % (corner, len(pins - buses), len(pins & buses)), bool(pins) and pins == signal | buses)

    # netlist, parasitics and constraints of each mode and corner
    for path in args.timing:
        text = read(path)
        name = re.search(r"readback_(\w+)_(\w+)\.log$", path)
        mode, corner = name.groups() if name else ("?", "?")
        errors = re.findall(r"^\[ERROR.*$", text, re.M)
        warnings = unexpected_warnings(text)
        netlist = re.search(r"^readback: netlist (\d+) instances$", text, re.M)
        annotation = re.search(r"^readback: parasitics (\d+) unannotated drivers, (\d+) of them with a load$", text, re.M)
        sdc = re.search(r"^readback: sdc %s %s begin$(.*?)^readback: sdc %s %s end$" % (mode, corner, mode, corner),
                        text, re.M | re.S)
        sdc_messages = re.findall(r"^\[(?:WARNING|ERROR).*$", sdc.group(1), re.M) if sdc else ["not read"]
        clocks = re.search(r"^readback: clocks (.*)$", text, re.M)
        slack = re.search(r"^readback: setup (\S+) hold (\S+)$", text, re.M)
        note("%s %s: %d errors, %d warnings, netlist %s instances"
             % (mode, corner, len(errors), len(warnings), netlist.group(1) if netlist else "not read"),
             not errors and not warnings and bool(netlist))
        lines.extend("    %s" % warning for warning in warnings[:5])
        note("%s %s: SPEF read, %s" % (mode, corner, "%s unannotated drivers, %s of them with a load"
                                            % annotation.groups() if annotation else "no annotation report"),
             bool(annotation) and annotation.group(2) == "0")
        note("%s %s: SDC read with %d warnings or errors, clocks %s" % (mode, corner, len(sdc_messages),
                                                                       clocks.group(1) if clocks else "none"),
             not sdc_messages and bool(clocks))
        for message in sdc_messages[:5]:
            lines.append("    %s" % message)
        if slack:
            lines.append("%s %s: worst setup slack %s ps, worst hold slack %s ps" % (mode, corner, slack.group(1), slack.group(2)))

    # GDS in KLayout
    text = read(args.gds)
    summary = re.search(r"^readback: gds top .*$", text, re.M)
    note("GDS read: %s" % (summary.group(0)[14:] if summary else "no summary"), bool(summary) and "readback: gds PASS" in text)

    lines.append("readback: %d misses  %s" % (len(faults), "FAIL" if faults else "PASS"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
