#!/usr/bin/env python3
"""The top's wires over each engine, in the engine's own coordinates.

Reads the top's final DEF, takes every routed segment and every special
wire on the layers given (signal nets and the supply straps), clips them to
each engine's outline and maps them into the engine's frame, undoing the
instance's orientation. Writes one Tcl file an engine, each setting
``top_rects`` to a list of {layer x1 y1 x2 y2} in microns, for the coupling
measurement's extraction of an engine under the top's wires.

Segments take their layer's width from the technology LEF where the DEF
gives none, so that wider non-default-rule wires are counted at the default
width. Vias are left out. A DEF with no engine, or a layer that the LEF
lacks, fails.
"""

import argparse
import re
import sys


def layer_widths(tech_lef):
    """Default width of each routing layer, microns."""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def statements(lines):
    """DEF statements of a section, each ending with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def wire_rects(statement, layers, widths, units):
    """Rectangles, in microns, of the routed and special wires of one net."""
    rects = []
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    layer = None
    width = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            width = None
            previous = None
            # a special wire gives its width after the layer
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / units
                index += 1
            continue
        if token == "RECT" and layer and previous and index + 5 < len(tokens):
            dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in (2, 3, 4, 5))
            if layer in layers:
                x, y = previous
                rects.append((layer, (x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units))
            index += 7
            continue
        if token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if len(values) < 2:
                continue
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous and layer in layers and (x, y) != previous:
                if layer not in widths:
                    raise SystemExit(f"top wires: layer {layer} is not in the technology LEF")
                half = (width if width is not None else widths[layer]) / 2.0
                x1, x2 = sorted((previous[0] / units, x / units))
                y1, y2 = sorted((previous[1] / units, y / units))
                rects.append((layer, x1 - half, y1 - half, x2 + half, y2 + half))
            previous = (x, y)
            continue
        if token == ";":
            break
        if token.startswith("VIA") or token == "VIRTUAL":
            pass
        index += 1
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--layers", default="M6 M7 M8 M9")
    parser.add_argument("--out", required=True, help="prefix; writes PREFIX<index>.tcl")
    args = parser.parse_args()

    layers = set(args.layers.split())
    widths = layer_widths(args.tech_lef)
    size = None
    with open(args.engine_lef) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        raise SystemExit("top wires: no SIZE in the engine's LEF")
    size = (float(match.group(1)), float(match.group(2)))

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    units = None
    engines = {}
    section = None
    nets = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and len(words) > 2 and words[2] == "tni_engine":
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            name = words[1].replace("\\", "")
            index = int(re.search(r"\[(\d+)\]", name).group(1))
            engines[index] = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif section in ("NETS", "SPECIALNETS"):
            nets.append(line)
    if units is None or not engines:
        raise SystemExit("top wires: the DEF has no units or no tni_engine instance")

    rects = []
    for statement in statements(nets):
        rects.extend(wire_rects(statement, layers, widths, units))

    width, height = size
    for index in sorted(engines):
        x0, y0, orient = engines[index]
        x0, y0 = x0 / units, y0 / units
        if orient not in ("N", "FS", "S", "FN"):
            raise SystemExit(f"top wires: engine {index} has orientation {orient}")
        kept = []
        area = {}
        for layer, x1, y1, x2, y2 in rects:
            x1, x2 = max(x1, x0), min(x2, x0 + width)
            y1, y2 = max(y1, y0), min(y2, y0 + height)
            if x1 >= x2 or y1 >= y2:
                continue
            lx1, lx2 = x1 - x0, x2 - x0
            ly1, ly2 = y1 - y0, y2 - y0
            if orient in ("S", "FN"):
                lx1, lx2 = width - lx2, width - lx1
            if orient in ("S", "FS"):
                ly1, ly2 = height - ly2, height - ly1
            kept.append((layer, lx1, ly1, lx2, ly2))
            area[layer] = area.get(layer, 0.0) + (lx2 - lx1) * (ly2 - ly1)
        with open(f"{args.out}{index}.tcl", "w") as out:
            out.write(f"# The top's wires over engine {index} ({orient}), in its own frame, microns.\n")
            out.write(f"# Generated by derivative/checks/top_wires.py from {args.def_file}.\n")
            out.write("set top_rects {\n")
            for layer, lx1, ly1, lx2, ly2 in kept:
                out.write(f"  {{{layer} {lx1:.4f} {ly1:.4f} {lx2:.4f} {ly2:.4f}}}\n")
            out.write("}\n")
        cover = ", ".join(f"{layer} {100.0 * area[layer] / (width * height):.1f}%"
                          for layer in sorted(area))
        print(f"top wires: engine {index} ({orient}): {len(kept)} shapes, cover {cover or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
