#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_list.py : spare cells of a final layout
# ---------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def placed_components(path):
    """Each component of the DEF as name, cell type and its placement match, with the DEF's scale."""
    text = path.read_text()
    units = UNITS.search(text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if units is None or start < 0 or end < 0:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    scale = int(units.group(1))
    return [(name, master, PLACED.search(rest)) for name, master, rest in COMPONENT.findall(text[start:end])], scale


def read_spares(path):
    components, scale = placed_components(path)
    spares = []
    for name, master, placed in components:
        if not name.startswith("spare_"):
            continue
        if placed is None:
            raise ValueError(f"{path}: spare {name} is not placed")
        status, x, y, orient = placed.groups()
        spares.append((name, master, int(x) / scale, int(y) / scale, orient, status))
    return spares


# Output pins of the kit's logic cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIELO|TIEHI)")
NET_PINS = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connected_outputs(path):
    """Instances with an output pin on a net of the DEF's NETS section."""
    text = path.read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    driven = set()
    for entry in text[start:end].split(";"):
        head = entry.split("+")[0]
        for inst, pin in NET_PINS.findall(head):
            if pin in OUTPUT_PINS:
                driven.add(inst.replace("\\", ""))
    return driven


def read_cells(path):
    """Every placed logic cell of the DEF, spares included."""
    components, scale = placed_components(path)
    cells = []
    for name, master, placed in components:
        if placed is None or "_ASAP7_" not in master:
            continue
        if PHYSICAL.match(master) and not name.startswith("spare_"):
            continue
        status, x, y, orient = placed.groups()
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient, status))
    return cells


def after_eco(path):
    """Spares that still drive nothing, and start cells whose outputs a fix has cut, with their group.

    A cut cell joins the group whose spares stand nearest it."""
    driven = connected_outputs(path)
    cells = read_cells(path)
    spares = []
    cut = []
    for cell in cells:
        name = cell[0]
        if name.startswith("spare_"):
            if "_tie_" in name or name not in driven:
                spares.append(cell)
        elif name not in driven:
            cut.append(cell)
    centres = {}
    for name, _, x, y, _, _ in spares:
        group = name.split("_")[1]
        centres.setdefault(group, []).append((x, y))
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in centres.items()}
    listed = [(name.split("_")[1], "spare") + tuple(cell) for cell in spares for name in [cell[0]]]
    for cell in cut:
        _, _, x, y, _, _ = cell
        group = min(centres, key=lambda key: abs(centres[key][0] - x) + abs(centres[key][1] - y))
        listed.append((group, "cut") + tuple(cell))
    return listed


def write_regions(path, level, listed):
    """Free cells by group and type, ties left out."""
    counts = {}
    for group, source, name, master, *_ in listed:
        if "_tie_" in name:
            continue
        counts.setdefault((group, master), [0, 0])[0 if source == "spare" else 1] += 1
    lines = ["level\tgroup\tcell\tspares\tcut_cells"]
    lines += [f"{level}\t{group}\t{master}\t{spare}\t{cut}"
              for (group, master), (spare, cut) in sorted(counts.items())]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a final DEF.")
    parser.add_argument("level")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--expect", type=int, required=True, help="number of spare cells the plan gives")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--after-eco", action="store_true",
                        help="leave out spares that drive a net and add start cells that drive none")
    parser.add_argument("--regions", type=Path, help="counts by group and cell type (with --after-eco)")
    args = parser.parse_args()

    try:
        if args.after_eco:
            listed = after_eco(args.def_file)
        else:
            listed = [(None, None) + spare for spare in read_spares(args.def_file)]
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if args.after_eco:
        lines = ["level\tinstance\tcell\tx_um\ty_um\torient\tstatus\tgroup\tsource"]
        lines += [f"{args.level}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{status}\t{group}\t{source}"
                  for group, source, name, master, x, y, orient, status in sorted(listed, key=lambda row: row[2])]
        if args.regions:
            write_regions(args.regions, args.level, listed)
    else:
        lines = ["level\tinstance\tcell\tx_um\ty_um\torient\tstatus"]
        lines += [f"{args.level}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{status}"
                  for _, _, name, master, x, y, orient, status in sorted(listed, key=lambda row: row[2])]
    args.out.write_text("\n".join(lines) + "\n")
    spares = listed
    if len(spares) != args.expect:
        print(f"FAIL  {len(spares)} spare cells in {args.def_file}, the plan gives {args.expect}")
        return 1
    print(f"PASS  {len(spares)} spare cells listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
