# GDS of tni6, merged from the final DEF, the cells' own layouts and the
# engine's GDS

import re
import sys

import pya


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


# DEF orientations as KLayout's rotation (in quarter turns) and mirroring
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),

}


def def_places(path, master):
    """Places (um) and orientations of the DEF's components of one master."""
    units = None
    places = []
    pattern = re.compile(r"\s*-\s+\S+\s+" + re.escape(master) + r"\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                places.append((int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)))
    return places


def main(def_path, out_path, tech_path, lef_paths, layout_paths, engine_path, black_boxes):
    # The technology file looks for the LEFs beside the DEF, so they are
    # named here.
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Each cell's abstract from the LEF gives way to its layout.
    merged = set()
    for path in layout_paths:
        library = pya.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            merged.add(source.name)

    # The engine's abstract gives way to its GDS. Its cells that the top
    # holds already (the kit's cells, the vias) are taken from the top, so
    # that each stands once in the file. Its layout is read into the top's
    # layout under a name of its own, then takes the abstract's place.
    abstract = layout.cell("tni_engine")
    if abstract is None:
        print("gds: no tni_engine in " + def_path)
        sys.exit(1)
    abstract.name = "tni_engine_abstract"
    load = pya.LoadLayoutOptions()
    load.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(engine_path, load)
    engine = layout.cell("tni_engine")
    if engine is None or engine.is_empty():
        print("gds: no tni_engine layout in " + engine_path)
        sys.exit(1)
    # Each copy is placed again from the DEF's own place and orientation,
    # with the lower left of its footprint on that place, because the
    # reader's displacement for a mirrored copy was seen both with and
    # without the shift that the mirroring needs.
    footprint = engine.bbox()
    copies = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.delete()
            copies += 1
    places = def_places(def_path, "tni_engine")
    if not places or len(places) != copies:
        print(f"gds: {copies} engine copies in the layout, {len(places)} in the DEF's components")
        sys.exit(1)
    for x, y, orient in places:
        rotation, mirror = ORIENTATIONS[orient]
        turned = footprint.transformed(pya.Trans(rotation, mirror, 0, 0))
        left = int(round(x / layout.dbu)) - turned.left
        bottom = int(round(y / layout.dbu)) - turned.bottom
        top.insert(pya.CellInstArray(engine.cell_index(), pya.Trans(rotation, mirror, left, bottom)))
    abstract.delete()
    merged.add("tni_engine")

    # SRAMs without a layout stay as empty black boxes.
    missing = []
    for name in sorted(def_masters(def_path) - merged):
        if re.fullmatch(black_boxes, name):
            layout.cell(name).clear()
        else:
            missing.append(name)
    if missing:
        print("gds: no layout for " + " ".join(missing))
        sys.exit(1)

    # One top cell must remain: the engine's own top is now placed in it.
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print("gds: top cells " + " ".join(tops))
        sys.exit(1)

    # No time stamps, so that a rebuild gives the same file.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_path, save)
    print(f"gds: {out_path}, {len(merged)} cell layouts merged, the engine's from {engine_path}")


main(globals()["def"], out, tech, lefs.split(), layouts.split(), engine, black_boxes)
