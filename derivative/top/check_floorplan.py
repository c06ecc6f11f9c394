#!/usr/bin/env python3
"""Holds the floorplan and the placed tni6 to the derivative's physical targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

TOP = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(TOP)), "flow"))
from check_floorplan import LAYERS, Checker, Def, read_lef_sizes, unescape  # noqa: E402

SRAM_PREFIXES = ("fakeram", "fakeregfile")


def read_settings():
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {$name eq {pin_sides}} {\n"
        "    dict for {side patterns} $pin_sides {\n"
        "      foreach pattern $patterns { puts \"pin_side\\t$side\\t$pattern\" }\n"
        "    }\n"
        "  } elseif {[array exists $name] == 0} {\n"
        "    puts \"set\\t$name\\t[set $name]\"\n"
        "  }\n"
        "}\n" % os.path.join(TOP, "settings.tcl")
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {"pin_sides": []}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "pin_side":
            settings["pin_sides"].append((fields[1], fields[2]))
        elif fields[0] == "set":
            settings[fields[1]] = fields[2]
    return settings


def read_engine_lef(path):
    """Outline and signal pin centres of the engine's abstract, in R0."""
    size = None
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS") and pin not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return size, pins


def core_of(design, settings):
    llx, lly, urx, ury = design.die
    margin = float(settings["core_margin"])
    return (llx + margin, lly + margin, urx - margin, ury - margin)


def boxes_of(design, sizes):
    """Every SRAM and engine with its box, orientation and kind."""
    boxes = {}
    for name, (master, location) in design.components.items():
        if master not in sizes or not location or not (master.startswith(SRAM_PREFIXES) or master == "tni_engine"):
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient, master)
    return boxes


def check_outline(checker, design, sizes, settings):
    core = core_of(design, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    frozen = [float(value) for value in settings["frozen_core"].split()]
    checker.check(abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3,
                  "core %.2f x %.2f um, the frozen outline %.2f x %.2f um" % (width, height, frozen[0], frozen[1]))
    checker.check(abs(width / height - float(settings["aspect_ratio"])) < 0.02, "core aspect %.3f" % (width / height))

    # The top's cells, scan flops and SRAMs fill the core outside the
    # engines at the target, as the engines fill their own outlines.
    cells = srams = engines = 0.0
    for master, location in design.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        if master == "tni_engine":
            engines += width * height
        elif master.startswith(SRAM_PREFIXES):
            srams += width * height
        else:
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - engines
    utilization = 100.0 * (cells + srams) / free
    target = 100.0 * float(settings["core_utilization"])
    checker.check(abs(utilization - target) <= 2.0,
                  "floorplan utilization outside the engines %.1f%% (cells %.0f um2, SRAMs %.0f um2, %.0f um2 of core), target %.0f%% +- 2"
                  % (utilization, cells, srams, free, target))


def check_macros(checker, design, sizes, settings, engine_pins):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    core = core_of(design, settings)
    boxes = boxes_of(design, sizes)
    expected = [name for name, (master, _) in design.components.items()
                if master.startswith(SRAM_PREFIXES) or master == "tni_engine"]
    engines = [name for name, box in boxes.items() if box[5] == "tni_engine"]
    checker.check(len(boxes) == len(expected) and len(engines) == 6,
                  "%d of %d macros placed, %d engines" % (len(boxes), len(expected), len(engines)))

    # inside the core, SRAMs on the track grid, engines in their rows
    middle = (core[1] + core[3]) / 2
    for name, (x0, y0, x1, y1, orient, master) in sorted(boxes.items()):
        inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        if master == "tni_engine":
            north = y0 > middle
            flush = abs(y1 - core[3]) < 1e-3 if north else abs(y0 - core[1]) < 1e-3
            right = orient == ("FS" if north else "N")
            checker.check(inside and flush and right,
                          "engine %s %s at (%.3f, %.3f): inside the core, flush with the %s edge, pins toward the channel"
                          % (unescape(name), orient, x0, y0, "north" if north else "south"))
        else:
            on_grid = abs(y0 / 0.048 - round(y0 / 0.048)) < 1e-6
            pin_side = "west" if orient in ("N", "FS") else "east" if orient in ("FN", "S") else "turned"
            room = (x0 - core[0]) if pin_side == "west" else (core[2] - x1)
            checker.check(inside and on_grid and pin_side != "turned" and room >= channel,
                          "SRAM %s %s at (%.3f, %.3f): inside the core, on the track grid, pins %s facing %.1f um"
                          % (unescape(name), orient, x0, y0, pin_side, room))

    # The engines' pins face each other across one channel between the rows.
    pin_ys = defaultdict(list)
    for name in engines:
        x0, y0, x1, y1, orient, _ = boxes[name]
        for pin, (px, py) in engine_pins.items():
            pin_ys["north" if y0 > middle else "south"].append(y1 - py if orient == "FS" else y0 + py)
    if pin_ys["north"] and pin_ys["south"]:
        gap = min(pin_ys["north"]) - max(pin_ys["south"])
        checker.check(gap > 0, "engine pins face a channel of %.2f um between the rows" % gap)
    else:
        checker.check(False, "engines in two rows")

    # neighbours: two halos apart, a channel in front of an SRAM's pins
    names = sorted(boxes)
    narrowest = None
    for a in names:
        for b in names:
            if a >= b:
                continue
            ax0, ay0, ax1, ay1, aorient, amaster = boxes[a]
            bx0, by0, bx1, by1, borient, bmaster = boxes[b]
            overlap_y = min(ay1, by1) - max(ay0, by0)
            overlap_x = min(ax1, bx1) - max(ax0, bx0)
            if overlap_y > 0 and overlap_x <= 0:
                left, right = (boxes[a], boxes[b]) if ax0 < bx0 else (boxes[b], boxes[a])
                gap = right[0] - left[2]
                faces = (left[5].startswith(SRAM_PREFIXES) and left[4] in ("FN", "S")) or \
                        (right[5].startswith(SRAM_PREFIXES) and right[4] in ("N", "FS"))
                need = channel if faces else 2 * halo
                if gap < need - 1e-6:
                    checker.check(False, "gap %.2f um between %s and %s, needs %.1f" % (gap, unescape(a), unescape(b), need))
                narrowest = gap if narrowest is None else min(narrowest, gap)
            elif overlap_x > 0 and overlap_y <= 0:
                gap = max(ay0, by0) - min(ay1, by1)
                if gap < 2 * halo - 1e-6:
                    checker.check(False, "gap %.2f um between %s and %s, needs %.1f" % (gap, unescape(a), unescape(b), 2 * halo))
            elif overlap_x > 0 and overlap_y > 0:
                checker.check(False, "%s overlaps %s" % (unescape(a), unescape(b)))
    checker.check(narrowest is not None, "macro spacing checked (narrowest side-by-side gap %.2f um)" % (narrowest or 0))
    return boxes


def check_keepouts(checker, design, sizes, settings, boxes):
    halo = float(settings["macro_halo"])
    intruders = []
    for name, (master, location) in design.components.items():
        if not location or name in boxes or master not in sizes:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for macro, (x0, y0, x1, y1, _, _) in boxes.items():
            if x < x1 + halo - 1e-6 and x + width > x0 - halo + 1e-6 and y < y1 + halo - 1e-6 and y + height > y0 - halo + 1e-6:
                intruders.append("%s in the halo of %s" % (unescape(name), unescape(macro)))
    checker.check(not intruders, "no cell within %.1f um of an SRAM or engine%s"
                  % (halo, "" if not intruders else ": %d, first %s" % (len(intruders), intruders[0])))


def check_pins(checker, design, settings):
    llx, lly, urx, ury = design.die
    tolerance = 0.5
    wrong = []
    unplaced = []
    counted = defaultdict(int)
    for name, (x, y, layer) in sorted(design.pins.items()):
        bare = unescape(name)
        if bare in ("VDD", "VSS"):
            continue
        expected = [side for side, pattern in settings["pin_sides"] if fnmatch.fnmatchcase(bare, pattern)]
        if not expected:
            unplaced.append(bare)
            continue
        actual = {"west": abs(x - llx) < tolerance, "east": abs(x - urx) < tolerance,
                  "south": abs(y - lly) < tolerance, "north": abs(y - ury) < tolerance}
        if not actual[expected[0]]:
            wrong.append("%s at (%.2f, %.2f), expected %s" % (bare, x, y, expected[0]))
        counted[expected[0]] += 1
    checker.check(not unplaced, "every port has a side%s" % ("" if not unplaced else ": %s" % unplaced[:5]))
    checker.check(not wrong, "every pin on its side (%s)%s" % (
        ", ".join("%s %d" % item for item in sorted(counted.items())),
        "" if not wrong else ": %d wrong, first %s" % (len(wrong), wrong[0])))
    north_east = [unescape(n) for n, (x, y, _) in design.pins.items() if abs(y - ury) < tolerance and x > (llx + urx) / 2]
    checker.check(not north_east, "north pins in the west half%s" % ("" if not north_east else ": %s" % north_east[:3]))
    clock = settings["clock_port"]
    if clock in design.pins:
        x, y, _ = design.pins[clock]
        reach = float(settings["clock_corner_reach"])
        checker.check(x - llx <= reach and y - lly <= reach,
                      "%s at (%.2f, %.2f), within %.0f um of the south-west corner" % (clock, x, y, reach))
    else:
        checker.check(False, "%s has a pin" % clock)


def check_chains(checker, design, settings, segment_length):
    count = int(settings["scan_chains"])
    segments = int(settings["engine_segments"])
    pins_of = defaultdict(dict)
    nets_of_port = {}
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                nets_of_port[unescape(pin)] = net
                continue
            pins_of[inst][pin] = net
            master = design.components[inst][0]
            is_output = pin in ("Y", "QN", "Q", "GCLK", "L", "H") or pin.startswith("scan_out") \
                or (master.startswith("fakeram") and pin.startswith("rd_out"))
            if not is_output:
                loads[net].append((inst, pin))

    def reached(net):
        """Nets and loads reached from a net through buffers and inverters."""
        nets, found = [net], []
        for inst, pin in loads.get(net, []):
            master = design.components[inst][0]
            if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                more_nets, more_loads = reached(pins_of[inst].get("Y"))
                nets += more_nets
                found += more_loads
            else:
                found.append((inst, pin))
        return nets, found

    engines = sorted(name for name, (master, _) in design.components.items() if master == "tni_engine")
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    chained = set()
    lengths = {}
    segment_chain = {}
    problems = []
    for k in range(count):
        net = nets_of_port.get("scan_in[%d]" % k)
        end = nets_of_port.get("scan_out[%d]" % k)
        if net is None or end is None:
            problems.append("scan_in[%d] or scan_out[%d] has no net" % (k, k))
            continue
        length = 0
        while True:
            nexts = [(inst, pin) for inst, pin in reached(net)[1] if pin == "SI" or (inst in engines and pin.startswith("scan_in"))]
            if not nexts:
                break
            inst, pin = nexts[0]
            key = (inst, pin)
            if len(nexts) > 1 or key in chained:
                problems.append("chain %d forks or loops at %s" % (k, unescape(inst)))
                break
            chained.add(key)
            if pin == "SI":
                length += 1
                net = pins_of[inst].get("QN")
            else:
                part = pin[pin.index("[") + 1:-1]
                segment_chain.setdefault(k, []).append((inst, part))
                length += segment_length
                net = pins_of[inst].get("scan_out[%s]" % part)
        if end not in reached(net)[0]:
            problems.append("chain %d does not end on scan_out[%d]" % (k, k))
        lengths[k] = length
    checker.check(len(lengths) == count and not problems,
                  "%d chains from scan_in to scan_out%s" % (len(lengths), "" if not problems else ": " + "; ".join(problems[:4])))
    missing = scan_flops - {inst for inst, pin in chained if pin == "SI"}
    checker.check(not missing, "every scan flop on a chain (%d)%s" % (
        len(scan_flops), "" if not missing else ", %d missing, first %s" % (len(missing), unescape(sorted(missing)[0]))))

    placed_segments = [segment for chain in segment_chain.values() for segment in chain]
    all_segments = {(engine, str(part)) for engine in engines for part in range(segments)}
    checker.check(set(placed_segments) == all_segments and len(placed_segments) == len(all_segments),
                  "every engine segment on a chain once (%d of %d)" % (len(set(placed_segments)), len(all_segments)))
    crowded = [k for k, chain in segment_chain.items() if len(chain) > 1]
    checker.check(not crowded, "engine segments in %d different chains%s" % (
        len(segment_chain), "" if not crowded else ", chains with several: %s" % crowded))
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        spread = (max(lengths.values()) - min(lengths.values())) / mean
        checker.check(spread <= 0.03, "chain lengths %d to %d places, a segment counted as %d (spread %.1f%%, at most 3%%)"
                      % (min(lengths.values()), max(lengths.values()), segment_length, 100 * spread))

    # every engine's scan_en on the scan_en port, through buffers only
    enable_nets = set(reached(nets_of_port.get("scan_en"))[0]) if "scan_en" in nets_of_port else set()
    off = [unescape(engine) for engine in engines if pins_of[engine].get("scan_en") not in enable_nets]
    checker.check(engines and not off, "every engine's scan_en on the scan_en port%s" % ("" if not off else ": not %s" % off))


def check_layers(checker, settings):
    top = settings["max_route_layer"]
    checker.check(LAYERS.index(top) <= LAYERS.index("M7"), "signal routing up to %s" % top)
    checker.check(settings["engine_route_layers"].split() == ["M6", "M7"], "the engines are crossed on %s" % settings["engine_route_layers"])
    above = []
    for path in sorted(glob.glob(os.path.join(TOP, "*.tcl"))):
        with open(path) as script:
            for number, line in enumerate(script, 1):
                if re.search(r"set_routing_layers|set_global_routing_layer_adjustment|MAX_ROUTING_LAYER", line) \
                        and re.search(r"\bM[89]\b", line):
                    above.append("%s:%d" % (os.path.basename(path), number))
    checker.check(not above, "no signal layer above M7 named in the flow%s" % ("" if not above else ": %s" % above))


def segment_length_of(order_path, default):
    if order_path and os.path.exists(order_path):
        with open(order_path) as order:
            for line in order:
                words = line.split()
                if len(words) >= 8 and words[6] == "segment":
                    return int(words[7])
    return default


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--engine-lef", required=True, help="the engine's abstract")
    parser.add_argument("--scan-order", help="scan order file, for the engine segments' length")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(args.platform)
    engine_size, engine_pins = read_engine_lef(args.engine_lef)
    sizes["tni_engine"] = engine_size
    checker = Checker()
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    check_outline(checker, floorplan, sizes, settings)
    boxes = check_macros(checker, placed, sizes, settings, engine_pins)
    check_keepouts(checker, placed, sizes, settings, boxes)
    check_pins(checker, placed, settings)
    check_chains(checker, placed, settings, segment_length_of(args.scan_order, int(settings["engine_segment_flops"])))
    check_layers(checker, settings)
    print("%d failed" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
