#!/usr/bin/env python3
"""Reads the scan order files of tni6 and its engine and writes the chain table for the shift testbench."""

import argparse
import re
import sys

CHAINS = 16
ENGINES = 6
SEGMENTS = 2
CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
CHAIN_FLOP = re.compile(r"^(\d+) (\d+) (\S+) (clk|ctl_clk) (-?[\d.]+) (-?[\d.]+) ([01])$")
CHAIN_SEGMENT = re.compile(r"^(\d+) (\d+) (g_engine\[(\d+)\]\.u_engine)/scan_in\[(\d+)\] (clk) (-?[\d.]+) (-?[\d.]+) "
                           r"segment (\d+)$")
SEGMENT_HEADER = re.compile(r"^segment (\d+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
SEGMENT_FLOP = re.compile(r"^(\d+) (\d+) (\S+) (-?[\d.]+) (-?[\d.]+) ([01])$")
NETLIST_FLOP = re.compile(r"^\s*(SDF[HL]x\d_ASAP7_75t_(?:R|L|SL))\s+(\\\S+\s|\S+)\s*\(", re.M)


def fail(message):
    print("scan order: %s  FAIL" % message)
    sys.exit(1)


def read_top_order(path):
    """Chains of the top: each a clock label, its length and its places, flops and engine segments."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            flop = CHAIN_FLOP.match(line)
            segment = CHAIN_SEGMENT.match(line)
            if header:
                chain, clock, length, pin_in, pin_out = header.groups()
                chain = int(chain)
                if int(pin_in) != chain or int(pin_out) != chain or chain in chains:
                    fail("%s:%d: chain %d named twice or on another chain's pins" % (path, number, chain))
                current = {"clock": clock, "length": int(length), "places": [], "next": 0, "chain": chain}
                chains[chain] = current
            elif (flop or segment) and current is not None:
                chain, index = int((flop or segment).group(1)), int((flop or segment).group(2))
                if chain != current["chain"]:
                    fail("%s:%d: place outside its chain's block" % (path, number))
                if index != current["next"]:
                    fail("%s:%d: index %d where %d was due" % (path, number, index, current["next"]))
                if flop:
                    _, _, name, clock, _, _, inverted = flop.groups()
                    current["places"].append(("flop", name, clock, int(inverted)))
                    current["next"] += 1
                else:
                    _, _, instance, engine, part, _, _, _, length = segment.groups()
                    current["places"].append(("segment", (int(engine), int(part)), instance, int(length)))
                    current["next"] += int(length)
            else:
                fail("%s:%d: unreadable line: %s" % (path, number, line[:80]))
    return chains


def read_engine_order(path):
    """Segments of the engine: each its length and its flops with their polarity."""
    segments = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = SEGMENT_HEADER.match(line)
            flop = SEGMENT_FLOP.match(line)
            if header:
                segment, length, pin_in, pin_out = (int(value) for value in header.groups())
                if pin_in != segment or pin_out != segment or segment in segments:
                    fail("%s:%d: segment %d named twice or on another segment's pins" % (path, number, segment))
                current = {"length": length, "flops": [], "segment": segment}
                segments[segment] = current
            elif flop and current is not None:
                segment, index, name, _, _, inverted = flop.groups()
                if int(segment) != current["segment"]:
                    fail("%s:%d: flop outside its segment's block" % (path, number))
                if int(index) != len(current["flops"]):
                    fail("%s:%d: index %s out of order" % (path, number, index))
                current["flops"].append((name, int(inverted)))
            else:
                fail("%s:%d: unreadable line: %s" % (path, number, line[:80]))
    return segments


def netlist_flops(path, module):
    """Names of the scan flops in one module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        fail("no module %s in %s" % (module, path))
    return {name.strip().lstrip("\\") for _, name in NETLIST_FLOP.findall(match.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True, help="the top's scan order")
    parser.add_argument("--engine-order", required=True, help="the engine's scan order")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--engine-netlist", required=True, help="the engine's netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--tail", type=int, default=256, help="shifts after the longest chain has filled")
    args = parser.parse_args()

    try:
        chains = read_top_order(args.order)
        segments = read_engine_order(args.engine_order)
        top_flops = netlist_flops(args.netlist, "tni")
        engine_flops = netlist_flops(args.engine_netlist, "tni_engine")
    except OSError as error:
        fail("cannot read %s" % error)
    ok = True

    def figure(text, passed):
        nonlocal ok
        ok = ok and passed
        print("%-100s %s" % (text, "PASS" if passed else "FAIL"))

    # the engine's own segments: length line, polarity, every scan flop once
    figure("engine order: segments %d (expected %d)" % (len(segments), SEGMENTS), sorted(segments) == list(range(SEGMENTS)))
    if sorted(segments) != list(range(SEGMENTS)):
        sys.exit(1)
    listed = set()
    count = 0
    for segment in range(SEGMENTS):
        flops = segments[segment]["flops"]
        polarity = all(inverted == (index + 1) % 2 for index, (_, inverted) in enumerate(flops))
        figure("engine order: segment %d length %4d, %4d flops listed, polarity alternates"
               % (segment, segments[segment]["length"], len(flops)),
               segments[segment]["length"] == len(flops) and len(flops) > 0 and polarity)
        listed.update(name for name, _ in flops)
        count += len(flops)
    missing = sorted(engine_flops - listed)
    figure("engine order: %d scan flops in the engine's netlist, %d listed, %d listed twice, %d listed but absent%s"
           % (len(engine_flops), len(engine_flops & listed), count - len(listed), len(listed - engine_flops),
              ", first missing %s" % missing[0] if missing else ""),
           engine_flops == listed and count == len(listed) and len(listed) > 0)

    # the top's chains
    figure("scan order: chains %d (limit %d)" % (len(chains), CHAINS), sorted(chains) == list(range(CHAINS)))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(1)
    listed = set()
    count = 0
    used = {}
    lengths = []
    inverts = []
    for chain in range(CHAINS):
        entry = chains[chain]
        length = 0
        inverted = 0
        polarity = True
        segment_note = []
        for place in entry["places"]:
            if place[0] == "flop":
                _, name, _, flop_inverted = place
                inverted ^= 1
                length += 1
                polarity = polarity and flop_inverted == inverted
                listed.add(name)
                count += 1
                continue
            _, (engine, part), instance, places = place
            used.setdefault((engine, part), []).append(chain)
            real = segments[part]["length"] if engine < ENGINES and part in segments else 0
            figure("scan order: chain %2d holds %s segment %d, %d places (engine order %d)"
                   % (chain, instance, part, places, real), engine < ENGINES and places == real)
            # A segment's output is its last flop's QN.
            inverted ^= segments[part]["flops"][-1][1] if real else 0
            length += real
            segment_note.append("%s/%d" % (instance, part))
        figure("scan order: chain %2d length %4d, %4d places counted, polarity holds%s"
               % (chain, entry["length"], length, ", with %s" % " ".join(segment_note) if segment_note else ""),
               entry["length"] == length and length > 0 and polarity)
        lengths.append(length)
        inverts.append(inverted)

    missing = sorted(top_flops - listed)
    figure("scan order: %d scan flops in the top's netlist, %d listed, %d listed twice, %d listed but absent%s"
           % (len(top_flops), len(top_flops & listed), count - len(listed), len(listed - top_flops),
              ", first missing %s" % missing[0] if missing else ""),
           top_flops == listed and count == len(listed) and len(listed) > 0)
    expected = {(engine, part) for engine in range(ENGINES) for part in range(SEGMENTS)}
    chains_used = [chain for places in used.values() for chain in places]
    figure("scan order: %d engine segments of %d placed, each once, in %d different chains"
           % (len(used), len(expected), len(set(chains_used))),
           set(used) == expected and all(len(places) == 1 for places in used.values())
           and len(set(chains_used)) == len(chains_used))
    mean = sum(lengths) / len(lengths)
    print("scan order: chain lengths %d to %d, spread %.1f%% of the mean %.1f"
          % (min(lengths), max(lengths), 100.0 * (max(lengths) - min(lengths)) / mean, mean))

    with open(args.out, "w") as out:
        out.write("localparam int CHAINS = %d;\n" % CHAINS)
        out.write("localparam int SHIFTS = %d;\n" % (max(lengths) + args.tail))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        out.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in inverts))
        out.write("localparam string CLOCK [CHAINS] = '{%s};\n"
                  % ", ".join('"%s"' % chains[chain]["clock"] for chain in range(CHAINS)))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
