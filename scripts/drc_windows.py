#!/usr/bin/env python3
# ---------------------------------------------------------------
# drc_windows.py : drawn DRC windows over the table macros
# ---------------------------------------------------------------
"""List which windows of a sign-off DRC run overlap each table macro of the tile.

Usage: drc_windows.py SIGNOFF_OUT TILE_DEF [X:Y:ORIENT ...]
       drc_windows.py SIGNOFF_OUT DEF --spares
       drc_windows.py SIGNOFF_OUT DEF --eco NETS_FILE CELLS_FILE

SIGNOFF_OUT is the folder of a sign-off run (its drc/window*.gds files). A window's extent is
taken as the box around its via shapes, since wider wires are drawn whole. Each X:Y:ORIENT is a
placement of the tile in the cluster, as its DEF gives it (orientation N or FN), and the macros
are then listed in cluster coordinates. With --spares the spare groups of the DEF's own level are
listed instead. With --eco the nets named in NETS_FILE, by the extent of their wiring in the DEF,
and the cells named in the second column of CELLS_FILE are listed, each marked as inside a window
or not checked by DRC. Exits 1 when the run holds no windows or the DEF no table macro, spare or
listed item."""

import glob
import re
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55)
MACRO_SIZE = (14.63, 6.0)


def table_macros(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) ", text).group(1)) / units
    macros = {}
    pattern = r"- (\S*u_table\.u_macro) fakeram7_64x28 \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text):
        x = int(match.group(2)) / units
        y = int(match.group(3)) / units
        macros[match.group(1).replace("\\", "")] = (x, y, x + MACRO_SIZE[0], y + MACRO_SIZE[1])
    return macros, width


# A group's extent: its cells' origins, with one cell's width and one row beyond the last
SPARE_MARGIN = (1.5, 0.27)


def spare_groups(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = {}
    pattern = r"- spare_(\d+)_\S+ \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text):
        points.setdefault(f"spare group {match.group(1)}", []).append(
            (int(match.group(2)) / units, int(match.group(3)) / units))
    return {name: (min(x for x, _ in spots), min(y for _, y in spots),
                   max(x for x, _ in spots) + SPARE_MARGIN[0], max(y for _, y in spots) + SPARE_MARGIN[1])
            for name, spots in points.items()}


def eco_items(def_path, nets_path, cells_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    names = [line.split()[0] for line in open(nets_path) if line.strip()]
    cells = [line.split()[1] for line in open(cells_path) if line.split() and line.split()[0] != "row"]
    items = {}
    nets = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in names or "+ ROUTED" not in entry:
            continue
        xs, ys = [], []
        last_x = last_y = 0
        wiring = re.sub(r"RECT \([^)]*\)", "", entry.split("+ ROUTED", 1)[1])
        for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wiring):
            last_x = last_x if x_text == "*" else int(x_text)
            last_y = last_y if y_text == "*" else int(y_text)
            xs.append(last_x / units)
            ys.append(last_y / units)
        items[f"net {match.group(1)}"] = (min(xs), min(ys), max(xs), max(ys))
    for name in cells:
        match = re.search(rf"- {re.escape(name)} \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if match:
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            items[f"cell {name}"] = (x, y, x + SPARE_MARGIN[0], y + SPARE_MARGIN[1])
    return items


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += top.dbbox_per_layer(index)
    return box


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 1
    run, def_path = sys.argv[1], sys.argv[2]
    spares = sys.argv[3:] == ["--spares"]
    eco = len(sys.argv) == 6 and sys.argv[3] == "--eco"
    placements = [["0", "0", "N"]] if spares or eco else \
        [argument.split(":") for argument in sys.argv[3:]] or [["0", "0", "N"]]
    windows = sorted(glob.glob(f"{run}/drc/window*.gds"), key=lambda p: int(re.search(r"(\d+)\.gds$", p).group(1)))
    if eco:
        macros, width = eco_items(def_path, sys.argv[4], sys.argv[5]), 0.0
    elif spares:
        macros, width = spare_groups(def_path), 0.0
    else:
        macros, width = table_macros(def_path)
    if not windows or not macros:
        kind = "ECO items" if eco else "spare groups" if spares else "table macros"
        print(f"FAIL  {len(windows)} windows in {run}, {len(macros)} {kind} in {def_path}")
        return 1
    boxes = {path.rsplit("/", 1)[1]: window_box(path) for path in windows}
    print(f"{run}: {len(boxes)} windows")
    for x_text, y_text, orient in placements:
        dx, dy = float(x_text), float(y_text)
        for name, (x0, y0, x1, y1) in sorted(macros.items()):
            if orient == "FN":
                x0, x1 = width - x1, width - x0
            x0, x1, y0, y1 = x0 + dx, x1 + dx, y0 + dy, y1 + dy
            over = [(window, box) for window, box in boxes.items()
                    if not box.empty() and box.left < x1 and box.right > x0 and box.bottom < y1 and box.top > y0]
            covered = db.Region()
            for _, box in over:
                covered.insert(db.DBox(max(box.left, x0), max(box.bottom, y0), min(box.right, x1),
                                       min(box.top, y1)).to_itype(0.001))
            share = covered.merged().area() / (max(x1 - x0, 0.001) * max(y1 - y0, 0.001) * 1e6)
            hits = [f"{window} ({box.left:.1f}..{box.right:.1f}, {box.bottom:.1f}..{box.top:.1f})" for window, box in over]
            if eco:
                print(f"{name} ({x0:.1f}..{x1:.1f}, {y0:.1f}..{y1:.1f}), {100 * share:.0f}% covered: "
                      f"{', '.join(hits) if hits else 'none, not checked by DRC'}")
                continue
            print(f"{orient} {name} at ({x0:.1f}, {y0:.1f}), {100 * share:.0f}% covered: "
                  f"{', '.join(hits) if hits else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
