#!/usr/bin/env python3
"""Prints the pin table of tni in reStructuredText from a placed or final DEF."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGE_ORDER = ["west", "north", "east", "south"]


class TableError(Exception):
    pass


# layout
def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not shapes or not place:
            raise TableError(f"{path}: pin {name} has no direction, shape or place")
        pins[name] = {
            "direction": direction.group(1).lower(),
            "special": "+ SPECIAL" in entry,
            "shapes": [(layer, *[int(value) / scale for value in box]) for layer, *box in shapes],
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
        }
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path}: PINS declares {section.group(1)} pins, {len(pins)} read")
    return die, pins


def edge_of(name, pin, die):
    left, bottom, right, top = die
    sides = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    side, distance = min(sides.items(), key=lambda item: item[1])
    if distance > 0.1:
        raise TableError(f"pin {name} at ({pin['x']:.3f}, {pin['y']:.3f}) is not on the die edge")
    return side


# budgets
def read_signoff(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    rules = list(config.get("timing", {}).get("port", []))
    for included in config.get("include", []):
        with open(os.path.join(ROOT, included), "rb") as handle:
            rules += tomllib.load(handle).get("timing", {}).get("port", [])
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        raise TableError(f"{path}: no [[mode]]")
    return modes, rules


# Ports without a budget are the clock, held ports and the asynchronous
# reset, which the constraints name one by one.
def read_sdc_roles(files):
    roles = {}
    for file_name in files:
        with open(os.path.join(ROOT, file_name)) as handle:
            for line in handle:
                clock = re.match(r"create_clock .*-period (\S+) \[get_ports (\w+)\]", line)
                held = re.match(r"set_case_analysis (\d) \[get_ports (\w+)\]", line)
                bound = re.match(r"set_max_delay (\S+) .*-from \[get_ports (\w+)\]", line)
                if clock:
                    roles[clock.group(2)] = f"clock, {nanoseconds(clock.group(1))} period"
                elif held:
                    roles[held.group(2)] = f"held at {held.group(1)}"
                elif bound:
                    roles[bound.group(2)] = f"max {nanoseconds(bound.group(1))}"
    return roles


def nanoseconds(picoseconds):
    value = float(picoseconds)
    return f"{value / 1000:g} ns" if value >= 1000 else f"{value:g} ps"


def budget(port, direction, mode, rules, roles):
    key = "input_ns" if direction == "input" else "output_ns"
    for rule in rules:
        if fnmatch.fnmatchcase(port, rule["name"]) and mode in rule.get("modes", []) and key in rule:
            return nanoseconds(rule[key][1] * 1000)
    return roles.get(port)


def electrical(port, rules):
    for rule in rules:
        if fnmatch.fnmatchcase(port, rule["name"]) and "driver" in rule:
            return rule["driver"], f"{rule['load_ff']:g} fF"
    return None, None


# table
def port_of(pin_name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
    return (match.group(1), int(match.group(2))) if match else (pin_name, None)


def span(values, axis):
    low, high = min(values), max(values)
    return f"{axis} {low:.2f}" if high - low < 0.005 else f"{axis} {low:.2f} to {high:.2f}"


def rows_for(die, pins, modes, rules, per_bit):
    roles = {mode: read_sdc_roles(files) for mode, files in modes.items()}
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["special"]:
            continue
        port, bit = port_of(name)
        groups[(port, bit) if per_bit else (port, None)].append((bit, name, pin))

    rows = []
    for (port, _), members in groups.items():
        edges = {edge_of(name, pin, die) for _, name, pin in members}
        if len(edges) != 1:
            raise TableError(f"port {port} spreads over the edges {sorted(edges)}")
        edge = edges.pop()
        layers = sorted({pin["shapes"][0][0] for _, _, pin in members})
        directions = {pin["direction"] for _, _, pin in members}
        if len(directions) != 1:
            raise TableError(f"port {port} has bits of both directions")
        direction = directions.pop()
        bits = [bit for bit, _, _ in members if bit is not None]
        label = port if not bits else f"{port}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{port}[{bits[0]}]"
        axis = "y" if edge in ("west", "east") else "x"
        place = span([pin[axis] for _, _, pin in members], axis)
        budgets = []
        for mode in modes:
            figure = budget(members[0][1], direction, mode, rules, roles[mode])
            if figure is None:
                raise TableError(f"port {port} has no budget, clock or role in mode {mode}")
            budgets.append(figure)
        driver, load = electrical(members[0][1], rules)
        if driver is None:
            raise TableError(f"port {port} has no driver or load")
        key = (EDGE_ORDER.index(edge), min(pin[axis] for _, _, pin in members))
        cells = [f"``{label}``", {"input": "in", "output": "out"}.get(direction, direction), edge, ",".join(layers), place]
        rows.append((key, cells + budgets + [f"``{driver}``", load]))
    rows.sort(key=lambda row: row[0])
    return [cells for _, cells in rows]


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if not pin["special"]:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin["shapes"]})
        width = "/".join(f"{value:g}" for value in widths)
        rows.append(f"``{name}`` on {len(pin['shapes'])} straps of {', '.join(layers)}, {width} um wide")
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build", "pnr", "2_place.def"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "signoff", "tni.toml"))
    parser.add_argument("--bits", action="store_true", help="one row a bit instead of one a port")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_file)
        modes, rules = read_signoff(arguments.signoff)
        rows = rows_for(die, pins, modes, rules, arguments.bits)
    except (OSError, TableError, tomllib.TOMLDecodeError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1

    header = ["port", "dir", "edge", "layer", "place, um"] + [f"budget, {mode}" for mode in modes] + ["driver", "load"]
    print(rst_table(header, rows))
    print()
    for line in supply_rows(pins):
        print(f"* {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
