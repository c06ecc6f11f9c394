# Opens the hand-off GDS in KLayout and checks its top cell, outline and SRAM cells

import re
import sys

import pya


def die_from_def(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                return (values[2] - values[0]) / 1000.0, (values[3] - values[1]) / 1000.0
    return None


def sram_counts(path):
    counts = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(fake\S+)", line)
                if found:
                    counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def main(gds_path, def_path):
    faults = []
    layout = pya.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tni"]:
        faults.append("top cells %s, not tni alone" % tops)
    top = layout.cell("tni")

    # Every shape lies inside the outline, so the bounding box is the die.
    die = die_from_def(def_path)
    box = top.dbbox() if top else None
    if box is None or die is None or abs(box.width() - die[0]) > 0.001 or abs(box.height() - die[1]) > 0.001 \
            or abs(box.left) > 0.001 or abs(box.bottom) > 0.001:
        faults.append("outline %s against the DEF's %s" % (box, die))

    # The kit's SRAMs have no layout: empty cells of the LEF's names.
    expected = sram_counts(def_path)
    placed = {}
    if top:
        for instance in top.each_inst():
            name = instance.cell.name
            if name.startswith("fake"):
                placed[name] = placed.get(name, 0) + 1
    if placed != expected:
        faults.append("SRAM placements %s against the DEF's %s" % (placed, expected))
    for name in sorted(expected):
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            faults.append("SRAM cell %s is missing or not empty" % name)

    print("readback: gds top %s, %.3f x %.3f um, %d cells, %d layers, SRAM cells %s"
          % (",".join(tops), box.width() if box else 0, box.height() if box else 0, layout.cells(),
             layout.layers(), " ".join("%s x%d" % item for item in sorted(placed.items()))))
    for fault in faults:
        print("readback: gds %s" % fault)
    print("readback: gds %s" % ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


main(gds, def_path)
