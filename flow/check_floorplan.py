#!/usr/bin/env python3
"""Holds the floorplan and the placed tni to the physical plan's targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOW = os.path.dirname(os.path.abspath(__file__))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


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
        "}\n" % os.path.join(FLOW, "settings.tcl")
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


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.die = None
        self.units = 1000.0
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, body):
        for statement in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)

    def _pins(self, body):
        for statement in body.split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                self.pins[name] = (
                    int(place.group(2)) / self.units,
                    int(place.group(3)) / self.units,
                    layer.group(1) if layer else None,
                )

    def _nets(self, body):
        for statement in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print("%s %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master.startswith(("fakeram", "fakeregfile")) and location:
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            # pins sit on the west side in N and FS, on the east side in FN and S
            pin_side = "west" if orient in ("N", "FS") else "east" if orient in ("FN", "S") else "turned"
            boxes[name] = (x, y, x + width, y + height, pin_side, orient)
    return boxes


def check_floorplan(checker, design, sizes, settings):
    llx, lly, urx, ury = design.die
    margin = float(settings["core_margin"])
    core = (llx + margin, lly + margin, urx - margin, ury - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master, location in design.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macros += width * height
        else:
            cells += width * height
    utilization = 100.0 * (cells + macros) / core_area
    target = 100.0 * float(settings["core_utilization"])
    checker.check(abs(utilization - target) <= 2.0,
                  "floorplan utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- 2"
                  % (utilization, cells, macros, core_area, target))
    width, height = core[2] - core[0], core[3] - core[1]
    checker.check(abs(width / height - float(settings["aspect_ratio"])) < 0.02,
                  "core %.2f x %.2f um, aspect %.3f" % (width, height, width / height))


def check_macros(checker, design, sizes, settings):
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    step_y = 0.048
    llx, lly, urx, ury = design.die
    margin = float(settings["core_margin"])
    core = (llx + margin, lly + margin, urx - margin, ury - margin)
    boxes = macro_boxes(design, sizes)
    macros = [name for name, (master, _) in design.components.items() if master.startswith(("fakeram", "fakeregfile"))]
    checker.check(macros and len(boxes) == len(macros), "%d of %d macros placed" % (len(boxes), len(macros)))
    for name, (x0, y0, x1, y1, pin_side, orient) in sorted(boxes.items()):
        inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        on_grid = abs(y0 / step_y - round(y0 / step_y)) < 1e-6 and abs(x0 * 1000 - round(x0 * 1000)) < 1e-6
        checker.check(inside and on_grid and pin_side != "turned",
                      "macro %s %s at (%.3f, %.3f): inside core, on grid and track, pins %s"
                      % (unescape(name), orient, x0, y0, pin_side))
        # pins face the logic, not the core edge
        room = (x0 - core[0]) if pin_side == "west" else (core[2] - x1)
        checker.check(room >= channel, "macro %s pin edge faces %.1f um of core" % (unescape(name), room))

    # neighbours: halos never overlap a neighbour, pin edges keep a channel
    names = sorted(boxes)
    worst = None
    for a in names:
        for b in names:
            if a == b:
                continue
            ax0, ay0, ax1, ay1, aside, _ = boxes[a]
            bx0, by0, bx1, by1, bside, _ = boxes[b]
            if bx0 >= ax1 and min(ay1, by1) > max(ay0, by0):
                gap = bx0 - ax1
                need = channel if aside == "east" or bside == "west" else 2 * halo
                if gap < need - 1e-6:
                    checker.check(False, "gap %.2f um between %s and %s, needs %.1f"
                                  % (gap, unescape(a), unescape(b), need))
                worst = gap if worst is None else min(worst, gap)
            if by0 >= ay1 and min(ax1, bx1) > max(ax0, bx0):
                gap = by0 - ay1
                if gap < 2 * halo - 1e-6:
                    checker.check(False, "gap %.2f um between %s and %s, needs %.1f"
                                  % (gap, unescape(a), unescape(b), 2 * halo))
    checker.check(worst is not None, "macro spacing checked (narrowest side-by-side gap %.2f um)" % (worst or 0))
    return boxes


def check_keepouts(checker, design, sizes, settings, boxes):
    halo = float(settings["macro_halo"])
    intruders = []
    for name, (master, location) in design.components.items():
        if not location or master.startswith(("fakeram", "fakeregfile")):
            continue
        width, height = sizes[master]
        x, y, _ = location
        for macro, (x0, y0, x1, y1, _, _) in boxes.items():
            if x < x1 + halo - 1e-6 and x + width > x0 - halo + 1e-6 and y < y1 + halo - 1e-6 and y + height > y0 - halo + 1e-6:
                intruders.append("%s in the halo of %s" % (unescape(name), unescape(macro)))
    checker.check(not intruders, "no cell within %.1f um of a macro%s"
                  % (halo, "" if not intruders else ": %d, first %s" % (len(intruders), intruders[0])))


def check_pins(checker, design, settings):
    llx, lly, urx, ury = design.die
    sides = settings["pin_sides"]
    tolerance = 0.5
    wrong = []
    unplaced = []
    counted = defaultdict(int)
    for name, (x, y, layer) in sorted(design.pins.items()):
        bare = unescape(name)
        if bare in ("VDD", "VSS"):
            continue
        expected = [side for side, pattern in sides if fnmatch.fnmatchcase(bare, pattern)]
        if not expected:
            unplaced.append(bare)
            continue
        side = expected[0]
        actual = {
            "west": abs(x - llx) < tolerance,
            "east": abs(x - urx) < tolerance,
            "south": abs(y - lly) < tolerance,
            "north": abs(y - ury) < tolerance,
        }
        if not actual[side]:
            wrong.append("%s at (%.2f, %.2f), expected %s" % (bare, x, y, side))
        counted[side] += 1
    checker.check(not unplaced, "every port has a side%s" % ("" if not unplaced else ": %s" % unplaced[:5]))
    checker.check(not wrong, "every pin on its side (%s)%s" % (
        ", ".join("%s %d" % item for item in sorted(counted.items())),
        "" if not wrong else ": %d wrong, first %s" % (len(wrong), wrong[0])))
    north_half = [unescape(n) for n, (x, y, _) in design.pins.items()
                  if abs(y - ury) < tolerance and x > (llx + urx) / 2]
    checker.check(not north_half, "north pins in the west half%s" % ("" if not north_half else ": %s" % north_half[:3]))
    clock = settings["clock_port"]
    if clock in design.pins:
        x, y, _ = design.pins[clock]
        reach = float(settings["clock_corner_reach"])
        checker.check(x - llx <= reach and y - lly <= reach,
                      "%s at (%.2f, %.2f), within %.0f um of the south-west corner" % (clock, x, y, reach))
    else:
        checker.check(False, "%s has a pin" % clock)


def check_chains(checker, design, settings):
    count = int(settings["scan_chains"])
    divider = settings["divider_gate"]
    reset_sync = settings["reset_sync"]
    pins_of = defaultdict(dict)
    nets_of_port = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                nets_of_port[unescape(pin)] = net
            else:
                pins_of[inst][pin] = net
    loads = defaultdict(list)
    driver = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = design.components[inst][0]
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H") or (master.startswith("fakeram") and pin == "rd_out"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def reached(net):
        """Nets and loads reached from a net through buffers and inverters."""
        nets = [net]
        found = []
        for inst, pin in loads.get(net, []):
            master = design.components[inst][0]
            if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                more_nets, more_loads = reached(pins_of[inst].get("Y"))
                nets += more_nets
                found += more_loads
            else:
                found.append((inst, pin))
        return nets, found

    def clock_domain(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return "clk"
            source, _pin = driver[net]
            if fnmatch.fnmatchcase(unescape(source), divider) and design.components[source][0].startswith("ICG"):
                return "ctl_clk"
            next_pin = "CLK" if design.components[source][0].startswith("ICG") else "A"
            net = pins_of[source].get(next_pin)
        return "clk"

    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}

    # A spare register with CLK, SI and SE still on its own island's low tie
    # is unused and stays off the chains. Once a fix moves any of them it
    # counts as a functional register.
    spares = set()
    for inst in scan_flops:
        match = SPARE.match(inst)
        tie = "spare_%s_lo" % match.group(1) if match else None
        if tie and all(pins_of[inst].get(pin) == tie for pin in ("CLK", "SI", "SE")):
            spares.add(inst)
    functional = scan_flops - spares
    ties = {net for net, (inst, pin) in driver.items() if design.components[inst][0].startswith("TIE")}

    chained = set()
    lengths = {}
    domains = {}
    problems = []
    for k in range(count):
        start = nets_of_port.get("scan_in[%d]" % k)
        end = nets_of_port.get("scan_out[%d]" % k)
        if start is None or end is None:
            problems.append("scan_in[%d] or scan_out[%d] has no net" % (k, k))
            continue
        net = start
        members = []
        while True:
            next_flops = [inst for inst, pin in reached(net)[1] if pin == "SI"]
            if not next_flops:
                break
            if len(next_flops) > 1 or next_flops[0] in chained:
                problems.append("chain %d forks or loops at %s" % (k, unescape(next_flops[0])))
                break
            inst = next_flops[0]
            chained.add(inst)
            members.append(inst)
            net = pins_of[inst].get("QN")
        # scan_out may sit behind an output buffer
        if end not in reached(net)[0]:
            problems.append("chain %d does not end on scan_out[%d]" % (k, k))
        if members and fnmatch.fnmatchcase(unescape(members[-1]), reset_sync):
            problems.append("chain %d ends on the reset synchronizer" % k)
        chain_domains = {clock_domain(inst) for inst in members}
        if len(chain_domains) > 1:
            problems.append("chain %d mixes %s" % (k, sorted(chain_domains)))
        lengths[k] = len(members)
        domains[k] = sorted(chain_domains)[0] if chain_domains else "none"
    checker.check(len(lengths) == count and not problems,
                  "%d chains from scan_in to scan_out%s" % (len(lengths), "" if not problems else ": " + "; ".join(problems[:4])))
    missing = functional - chained
    checker.check(not missing, "every functional scan flop on a chain (%d of %d)%s" % (
        len(functional & chained), len(functional),
        "" if not missing else ", first missing %s" % unescape(sorted(missing)[0])))
    stitched = spares & chained
    islands = {SPARE.match(inst).group(1) for inst in spares}
    checker.check(not stitched, "unused spare registers off the chains: %d found in %d islands%s" % (
        len(spares), len(islands), "" if not stitched else ", %d on a chain, first %s" % (len(stitched), sorted(stitched)[0])))

    # A chained flop with its clock or scan enable on a tie cell never shifts,
    # as when a spare is stitched in without its clock and scan_en.
    tied = []
    for inst in sorted(chained):
        pins = [pin for pin in ("CLK", "SE") if pins_of[inst].get(pin) in ties]
        if pins:
            tied.append("%s (%s)" % (unescape(inst), ", ".join(pins)))
    checker.check(not tied, "every chained flop has CLK and SE off the tie cells%s" % (
        "" if not tied else ": %d on a tie, first %s" % (len(tied), tied[0])))
    in_sync = [m for m in chained if fnmatch.fnmatchcase(unescape(m), reset_sync)]
    checker.check(not in_sync, "reset synchronizer off the chains")
    by_domain = defaultdict(list)
    for k, domain in domains.items():
        by_domain[domain].append(lengths[k])
    for domain, values in sorted(by_domain.items()):
        checker.check(max(values) - min(values) <= 1,
                      "%s chains balanced: %d chains of %d to %d flops" % (domain, len(values), min(values), max(values)))
    ctl_flops = [inst for inst in functional if clock_domain(inst) == "ctl_clk"]
    checker.check("ctl_clk" in by_domain and sum(by_domain["ctl_clk"]) == len(ctl_flops),
                  "ctl_clk flops (%d) on chains of their own" % len(ctl_flops))
    if "clk" in by_domain and "ctl_clk" in by_domain:
        checker.check(max(by_domain["ctl_clk"]) <= max(by_domain["clk"]) + 1,
                      "ctl_clk chains no longer than the clk chains")


def check_layers(checker, settings):
    top = settings["max_route_layer"]
    checker.check(LAYERS.index(top) <= LAYERS.index("M7"), "signal routing up to %s" % top)
    above = []
    for path in sorted(glob.glob(os.path.join(FLOW, "*.tcl"))):
        with open(path) as script:
            for number, line in enumerate(script, 1):
                if re.search(r"set_routing_layers|set_global_routing_layer_adjustment|MAX_ROUTING_LAYER", line) \
                        and re.search(r"\bM[89]\b", line):
                    above.append("%s:%d" % (os.path.basename(path), number))
    checker.check(not above, "no signal layer above M7 named in the flow%s" % ("" if not above else ": %s" % above))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(args.platform)
    checker = Checker()
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    check_floorplan(checker, floorplan, sizes, settings)
    boxes = check_macros(checker, placed, sizes, settings)
    check_keepouts(checker, placed, sizes, settings, boxes)
    check_pins(checker, placed, settings)
    check_chains(checker, placed, settings)
    check_layers(checker, settings)
    print("%d failed" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
