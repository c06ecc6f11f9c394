#!/usr/bin/env python3
"""Hold buffer area, SLVT share and utilization of a tni layout."""

import argparse
import glob
import os
import re
import sys

HOLD_BUFFER_SHARE_MAX = 7.0
SLVT_SHARE_MAX = 25.0
FLOORPLAN_TOLERANCE = 2.0
MACROS = ("fakeram", "fakeregfile")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# The repair names every buffer it inserts for hold holdN.
HOLD_NAME = re.compile(r"^hold\d+$")


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+([-\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    for name in ("core_margin", "core_utilization", "place_density"):
        if name not in settings:
            raise Unreadable("%s: no %s" % (path, name))
    return settings


def read_lef_sizes(platform):
    sizes = {}
    paths = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not paths:
        raise Unreadable("no LEF under %s" % platform)
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable("%s: no units, die area or components" % path)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable("%s: cut short, no END DESIGN" % path)
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    components = {}
    unplaced = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable("%s: unreadable component: %s" % (path, statement.strip()[:80]))
        components[match.group(1)] = match.group(2)
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)\s", statement):
            unplaced += 1
    if len(components) != int(section.group(1)):
        raise Unreadable("%s: %d components read, %s declared" % (path, len(components), section.group(1)))
    return die, components, unplaced


def utilization(die, components, sizes, margin):
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = sum(sizes[master] for master in components.values() if not master.startswith(PHYSICAL_ONLY))
    return 100.0 * used / core, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final or placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--pre-hold", help="DEF from just before hold repair; buffers added since count as hold buffers")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    results = []

    def figure(text, passed):
        results.append(passed)
        print("%-96s %s" % (text, "PASS" if passed else "FAIL"))

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.platform)
        die, components, unplaced = read_def(args.layout)
        floorplan_die, floorplan_components, _ = read_def(args.floorplan)
        earlier = read_def(args.pre_hold)[1] if args.pre_hold else None
        missing = {master for master in list(components.values()) + list(floorplan_components.values())
                   if master not in sizes}
        if missing:
            raise Unreadable("no LEF size for %s" % ", ".join(sorted(missing)[:5]))
    except (OSError, Unreadable) as error:
        print("layout ratios: cannot read the layout: %s  FAIL" % error)
        return 1

    cells = {name: master for name, master in components.items()
             if not master.startswith(PHYSICAL_ONLY + MACROS)}
    cell_area = sum(sizes[master] for master in cells.values())
    if not cells or cell_area <= 0.0:
        print("layout ratios: %s holds no standard cells  FAIL" % args.layout)
        return 1
    figure("placed: %d of %d components unplaced (limit 0)" % (unplaced, len(components)), unplaced == 0)

    # hold buffers
    if earlier is None:
        hold = [name for name in cells if HOLD_NAME.match(name)]
        found_by = "named hold<N>"
    else:
        hold = [name for name, master in cells.items()
                if name not in earlier and re.match(r"^(BUF|HB)", master)]
        found_by = "buffers new since %s" % os.path.basename(args.pre_hold)
    hold_area = sum(sizes[cells[name]] for name in hold)
    share = 100.0 * hold_area / cell_area
    figure("hold buffers: %d (%s), %.1f of %.1f um2 cell area, %.2f%% (limit under %.0f%%)"
           % (len(hold), found_by, hold_area, cell_area, share, HOLD_BUFFER_SHARE_MAX),
           share < HOLD_BUFFER_SHARE_MAX)

    # threshold voltage mix
    slvt = sum(1 for master in cells.values() if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(cells)
    figure("SLVT cells: %d of %d, %.2f%% (limit %.0f%%)" % (slvt, len(cells), share, SLVT_SHARE_MAX),
           share <= SLVT_SHARE_MAX)

    # utilization
    target = 100.0 * settings["core_utilization"]
    planned, core = utilization(floorplan_die, floorplan_components, sizes, settings["core_margin"])
    figure("floorplan utilization: %.1f%% of %.0f um2 core (limit %.0f%% +- %.0f)"
           % (planned, core, target, FLOORPLAN_TOLERANCE), abs(planned - target) <= FLOORPLAN_TOLERANCE)
    figure("outline: die %.2f x %.2f um, floorplan's %.2f x %.2f um (limit equal)"
           % (die[2] - die[0], die[3] - die[1], floorplan_die[2] - floorplan_die[0], floorplan_die[3] - floorplan_die[1]),
           die == floorplan_die)
    final, core = utilization(die, components, sizes, settings["core_margin"])
    density = 100.0 * settings["place_density"]
    figure("layout utilization: %.1f%% of %.0f um2 core, %+.1f points since the floorplan (limit %.0f%%)"
           % (final, core, final - planned, density), final <= density)

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
