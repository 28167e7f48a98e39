# ---------------------------------------------------------------
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ---------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x28")]

# The kit ships no layout for the fakerams: they stay empty cells, placed as instances, so that
# sign-off takes them as the kit's black boxes and checks only its own metal against their pins
BLACK_BOX_PREFIX = "fakeram"


def read_options(extra_lefs):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS + extra_lefs
    config.read_lef_with_def = False
    # LEF geometry for every macro: the cells are cleared below, and this keeps the reader from
    # looking for the foreign layout that the fakerams name and the kit lacks
    config.macro_resolution_mode = 1
    return options


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def copy_cell(source, source_cell, layout, done):
    """Copies a cell and the cells below it by name; cells that already have a layout are kept."""
    name = source_cell.name
    if name in done:
        return done[name]
    target = layout.cell(name) or layout.create_cell(name)
    done[name] = target
    if not is_empty(target):
        return target
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child = copy_cell(source, instance.cell, layout, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


def fill_from(layout, source_file, names):
    """Fills each named, still empty cell from a GDS; returns the names it filled."""
    source = db.Layout()
    source.read(source_file)
    done = {}
    filled = set()
    for name in names:
        source_cell = source.cell(name)
        if source_cell is not None and is_empty(layout.cell(name)):
            copy_cell(source, source_cell, layout, done)
            filled.add(name)
    return filled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a block placed in the design")
    parser.add_argument("--gds", action="append", default=[], help="layout of such a block")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, read_options([os.path.abspath(path) for path in arguments.lef]))
    top = layout.top_cell()

    # Cells from LEF carry abstracts only; they are cleared and filled from their layouts, and the
    # fakerams stay empty. Vias from the DEF stay as read.
    black_boxes = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        if cell.name.startswith(BLACK_BOX_PREFIX):
            black_boxes.add(cell.name)
    print("merge_gds: empty black boxes " + (", ".join(sorted(black_boxes)) or "none"))

    # A block's GDS comes first and brings the cells inside it; the kit's GDS fills the rest
    missing = [cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and is_empty(cell) and cell.name not in black_boxes]
    for gds_file in arguments.gds + CELL_GDS:
        filled = fill_from(layout, gds_file, missing)
        # A block's cells fill the design's own cells of the same name on the way
        missing = [name for name in missing if is_empty(layout.cell(name))]
        print(f"merge_gds: {len(filled)} cells from {gds_file}")

    if missing:
        print("merge_gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge_gds: wrote {arguments.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
