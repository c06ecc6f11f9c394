#!/usr/bin/env python3
"""Reads the scan order file and writes the chain table for the shift testbench."""

import argparse
import re
import sys

CHAINS = 16
HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) ([01])$")
NETLIST_FLOP = re.compile(r"^\s*(SDF[HL]x\d_ASAP7_75t_(?:R|L|SL))\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def fail(message):
    print("scan order: %s  FAIL" % message)
    sys.exit(1)


def read_order(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            flop = FLOP.match(line)
            if header:
                chain, clock, length, pin_in, pin_out = header.groups()
                chain = int(chain)
                if int(pin_in) != chain or int(pin_out) != chain or chain in chains:
                    fail("%s:%d: chain %d named twice or on another chain's pins" % (path, number, chain))
                current = {"clock": clock, "length": int(length), "flops": []}
                chains[chain] = current
            elif flop and current is not None:
                chain, index, name, clock, _, _, inverted = flop.groups()
                if int(chain) not in chains or chains[int(chain)] is not current:
                    fail("%s:%d: flop outside its chain's block" % (path, number))
                if int(index) != len(current["flops"]):
                    fail("%s:%d: index %s out of order" % (path, number, index))
                current["flops"].append((name, clock, int(inverted)))
            else:
                fail("%s:%d: unreadable line: %s" % (path, number, line[:80]))
    return chains


def netlist_flops(path):
    """Scan flops of the netlist, each with the nets on its pins."""
    with open(path) as handle:
        text = handle.read()
    flops = {}
    for _, name, pins in NETLIST_FLOP.findall(text):
        flops[name.strip().lstrip("\\")] = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
    return flops


def unused_spares(flops):
    """Spare registers whose CLK, SI and SE are all on their own island's low tie."""
    spares = {}
    for name, pins in flops.items():
        match = SPARE.match(name)
        if match and all(pins.get(pin) == "spare_%s_lo" % match.group(1) for pin in ("CLK", "SI", "SE")):
            spares[name] = int(match.group(1))
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--tail", type=int, default=256, help="shifts after the longest chain has filled")
    args = parser.parse_args()

    try:
        chains = read_order(args.order)
        connections = netlist_flops(args.netlist)
    except OSError as error:
        fail("cannot read %s" % error)
    spares = unused_spares(connections)
    flops = set(connections) - set(spares)
    ok = True

    def figure(text, passed):
        nonlocal ok
        ok = ok and passed
        print("%-90s %s" % (text, "PASS" if passed else "FAIL"))

    figure("scan order: chains %d (limit %d)" % (len(chains), CHAINS), sorted(chains) == list(range(CHAINS)))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(1)

    # The file's own bookkeeping: length line, one clock, alternating polarity.
    listed = set()
    for chain in range(CHAINS):
        entry = chains[chain]
        members = entry["flops"]
        polarity = all(inverted == (index + 1) % 2 for index, (_, _, inverted) in enumerate(members))
        clocks = {clock for _, clock, _ in members}
        figure("scan order: chain %2d length %4d, %4d flops listed, one clock, polarity alternates"
               % (chain, entry["length"], len(members)),
               entry["length"] == len(members) and len(members) > 0 and clocks == {entry["clock"]} and polarity)
        listed.update(name for name, _, _ in members)
    count = sum(len(chains[chain]["flops"]) for chain in chains)
    figure("scan order: %d flops listed, %d distinct (limit: each once)" % (count, len(listed)), count == len(listed))

    # Unused spares stay off the chains. A spare that a fix has wired up is
    # counted with the functional flops and must be listed.
    islands = {}
    for name, island in spares.items():
        islands.setdefault(island, []).append(name)
    for island, names in sorted(islands.items()):
        print("scan order: spare island %2d: %s unused, on no chain" % (island, " ".join(sorted(names))))
    figure("scan order: %d unused spare registers in %d islands, %d of them listed"
           % (len(spares), len(islands), len(listed & set(spares))), not listed & set(spares))
    missing = sorted(flops - listed)
    figure("scan order: %d functional scan flops in the netlist, %d of them listed, %d listed but absent%s"
           % (len(flops), len(flops & listed), len(listed - flops - set(spares)),
              ", first missing %s" % missing[0] if missing else ""),
           flops == listed and len(flops) > 0)

    lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
    inverts = [chains[chain]["flops"][-1][2] if chains[chain]["flops"] else 0 for chain in range(CHAINS)]
    with open(args.out, "w") as out:
        out.write("localparam int CHAINS = %d;\n" % CHAINS)
        out.write("localparam int SHIFTS = %d;\n" % (max(lengths) + args.tail))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(v) for v in lengths))
        out.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(v) for v in inverts))
        out.write("localparam string CLOCK [CHAINS] = '{%s};\n"
                  % ", ".join('"%s"' % chains[chain]["clock"] for chain in range(CHAINS)))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
