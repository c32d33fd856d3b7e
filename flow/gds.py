import argparse
import glob
import os
import sys

import klayout.db as db

DROPPED_LAYERS = {"M8": (80, 0), "M9": (90, 0), "V7": (75, 0), "V8": (85, 0)}
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(lef_files):
    """Every macro of the LEF files, and those of class BLOCK."""
    names, blocks = set(), set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    names.add(macro)
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return names, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # layer map and reader settings from the kit's technology, with every LEF named by its full path,
    # so that the vias of the DEF are found wherever the DEF lies
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    platform = os.path.abspath(arguments.platform)
    lef_files = [os.path.join(platform, "lef", "tech7.lef")]
    lef_files += sorted(path for path in glob.glob(os.path.join(platform, "lef", "*.lef")) if not path.endswith("tech7.lef"))
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # cell layouts replace the abstracts
    gds_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    if not gds_files:
        fail(f"no cell GDS in {platform}/gds")
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    cells, macros = lef_macros(lef_files)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and (cell.name in drawn or cell.name in macros):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    # library cells that the design does not use would stand as tops of their own
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # The kit ships no layout for the SRAM, so its cell stays empty and is read as its LEF pins.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used & cells - macros if name not in drawn or layout.cell(name).is_empty())
    if missing:
        fail(f"{len(missing)} cells have no layout, among them {', '.join(missing[:5])}")

    # vias present, dropped layers empty
    for name, (number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
            fail(f"no {name} shape in the layout: the vias were lost in the merge")
    for name, (number, datatype) in DROPPED_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
            fail(f"the layout holds shapes on {name}, which the stack does not have")

    layout.write(arguments.out)
    print(f"gds: wrote {arguments.out} with {len(gds_files)} cell libraries, {len(macros)} macro abstracts left empty")


if __name__ == "__main__":
    main()
