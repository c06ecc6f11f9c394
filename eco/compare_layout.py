#!/usr/bin/env python3
"""Compares the ECO's final DEF with the frozen one: cells, pins, power, fill and wires by layer."""

import argparse
import re
import sys
from collections import Counter

SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"}


def sections(path):
    """Header text and each section's lines, by section name."""
    found = {"HEADER": []}
    current = "HEADER"
    with open(path) as handle:
        for line in handle:
            head = line.split(maxsplit=1)[0] if line.strip() else ""
            if head == "END" and line.split()[1:2] == [current]:
                current = "HEADER"
                continue
            if current == "HEADER" and head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
                                                 "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                current = head
                found[current] = []
                continue
            found[current].append(line.rstrip("\n"))
    return found


def statements(lines):
    """Statements that start with '-' and end with ';', joined, by name."""
    result = {}
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            statement = " ".join(text)
            text = []
            found = re.match(r"-\s+(\S+)", statement)
            if found:
                result[found.group(1)] = statement
    return result


def via_layers(def_sections, lef_path):
    layers = {}
    for name, statement in statements(def_sections.get("VIAS", [])).items():
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement) or re.search(r"\+ RECT (V\d)", statement)
        if cut:
            layers[name] = cut.group(1)
    with open(lef_path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        cuts = re.findall(r"LAYER (V\d)", body)
        if cuts:
            layers[name] = cuts[0]
    return layers


def shapes_by_layer(statement, vias):
    """Wire paths by metal layer and vias by cut layer, for one net."""
    shapes = Counter()
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return shapes
    for path in re.split(r"\bNEW\b", routing[1]):
        path = re.split(r"\+ (?!RECT)", path)[0].strip().rstrip(";").strip()
        if not path:
            continue
        tokens = path.split()
        layer = tokens[0]
        shapes[(layer, path)] += 1
        for token in tokens[1:]:
            if token in vias:
                shapes[(vias[token], path)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    eco = sections(args.eco)
    lines = ["tni ECO layout against the frozen layout", ""]
    faults = []

    # cells: master, status, place and orientation of every instance
    base_cells = statements(base.get("COMPONENTS", []))
    eco_cells = statements(eco.get("COMPONENTS", []))
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    differ = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])
    spares = sum(1 for name in base_cells if name.startswith("spare_"))
    lines.append("instances: %d in the frozen layout (%d spares, fill included), %d in the ECO"
                 % (len(base_cells), spares, len(eco_cells)))
    lines.append("  added %d, removed %d, changed in master, status, place or orientation %d"
                 % (len(added), len(removed), len(differ)))
    for name in (added + removed + differ)[:20]:
        lines.append("    " + name)
    if added or removed or differ:
        faults.append("instances differ")

    # outline, rows, tracks, pins, power and blockages stay as they were
    for section in ("HEADER", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
        same = base.get(section, []) == eco.get(section, [])
        lines.append("%-16s %s" % (section.lower() if section != "HEADER" else "outline, rows, tracks", "same" if same else "DIFFERENT"))
        if not same:
            faults.append(section + " differ")

    # wires, by net and by layer
    vias = via_layers(base, args.tech_lef)
    base_nets = statements(base.get("NETS", []))
    eco_nets = statements(eco.get("NETS", []))
    changed = sorted(name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name))
    layers = Counter()
    new_layers = set()
    for name in changed:
        old = shapes_by_layer(base_nets.get(name, ""), vias)
        new = shapes_by_layer(eco_nets.get(name, ""), vias)
        for layer in {layer for layer, _ in old} | {layer for layer, _ in new}:
            old_shapes = Counter({key: count for key, count in old.items() if key[0] == layer})
            new_shapes = Counter({key: count for key, count in new.items() if key[0] == layer})
            if old_shapes != new_shapes:
                layers[layer] += 1
        new_layers |= {layer for layer, _ in new}
    lines.append("")
    lines.append("nets: %d in the frozen layout, %d in the ECO, %d with other connections or wires, %d held"
                 % (len(base_nets), len(eco_nets), len(changed), len(set(base_nets) & set(eco_nets)) - len(set(changed) & set(base_nets))))
    lines.append("layers whose wires changed (nets): " + " ".join("%s (%d)" % (layer, layers[layer]) for layer in sorted(layers)))
    unchanged = sorted((SIGNAL_LAYERS | {"M8", "M9", "V7", "V8", "Pad"}) - set(layers))
    lines.append("layers with no change: " + " ".join(unchanged))
    outside = sorted(new_layers - SIGNAL_LAYERS)
    lines.append("layers of the rerouted nets outside M1 to M7: " + (" ".join(outside) or "none"))
    if outside:
        faults.append("wires outside M1 to M7")
    lines.append("")
    lines.append("nets with other connections or wires, and how much of each old wire is still there:")
    for name in changed:
        old = shapes_by_layer(base_nets.get(name, ""), vias)
        if not old:
            lines.append("  %-40s new wire" % name)
            continue
        kept = sum((old & shapes_by_layer(eco_nets.get(name, ""), vias)).values())
        lines.append("  %-40s %4d of %4d old wires and vias kept" % (name, kept, sum(old.values())))

    lines.append("")
    lines.append("result: " + ("FAIL (" + ", ".join(faults) + ")" if faults else "PASS, metal and via layers only"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14 + min(20, len(added + removed + differ))]))
    print(lines[-1])
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
