#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_cells.py : hold-cell area and SLVT share of a final layout
# ---------------------------------------------------------------
import argparse
import fnmatch
import glob
import os
import re
import sys

from check_floorplan import Settings

HOLD_AREA_LIMIT = 0.07
SLVT_LIMIT      = 0.32
SLVT_NAME       = re.compile(r"_ASAP7_75t_SL$")
LOGIC_CLASSES   = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

# Hold repair names each buffer it inserts hold<serial>, at the top of the flat netlist. The RTL has
# registers called hold1_*, so only the whole name is matched.
HOLD_NAME       = re.compile(r"hold\d+$")


# ===============================================================
# Readers
# ===============================================================

def read_lef_sizes(paths):
    """Class and area of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    name = words[1]
                    if name in masters:
                        raise ValueError(f"{path}: {name} is in two LEF files")
                    masters[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    if masters[name]["class"] is None or masters[name]["area"] is None:
                        raise ValueError(f"{path}: {name} has no CLASS or SIZE")
                    name = None
    return masters


def read_components(path):
    """Instance name and master of each component, read as the DEF streams past."""
    components = []
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            while ";" in statement:
                text, statement = statement.split(";", 1)
                words = text.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 3 or words[2] == "+":
                    raise ValueError(f"{path}: unparsed component: {text.strip()[:80]!r}")
                components.append((words[1].replace("\\", ""), words[2]))
        else:
            raise ValueError(f"{path}: no COMPONENTS section" if declared is None
                             else f"{path}: COMPONENTS has no end")
    if statement.strip():
        raise ValueError(f"{path}: unparsed component: {statement.strip()[:80]!r}")
    if declared != len(components):
        raise ValueError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return components


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a final layout's hold cells and SLVT cells to their limits.")
    parser.add_argument("level", choices=["tile", "cluster"])
    parser.add_argument("results", help="the level's layout folder, holding final.def")
    parser.add_argument("--views", default="build/tile", help="folder of the tile's LEF, for the cluster")
    args = parser.parse_args()

    try:
        hold_masters = Settings("flow/common/views.tcl").items("hold_use")
        if not hold_masters:
            raise ValueError("flow/common/views.tcl names no hold cells")
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
        if not lefs:
            raise ValueError(f"no LEF in {lef_dir}")
        if args.level == "cluster":
            lefs.append(os.path.join(args.views, "npe_tile.lef"))
        masters = read_lef_sizes(lefs)
        components = read_components(os.path.join(args.results, "final.def"))
        missing = sorted({master for name, master in components} - set(masters))
        if missing:
            raise ValueError("masters without a LEF: " + " ".join(missing[:8]))
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR  {args.level}: cannot check: {error}")
        return 2

    # Standard cells, without fillers, decaps, taps and macros
    cells = 0
    cell_area = 0.0
    slvt = 0
    hold_named = 0
    hold_other = 0
    hold_area = 0.0
    spares = 0
    spare_area = 0.0
    for name, master in components:
        if masters[master]["class"] not in LOGIC_CLASSES:
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        if name.startswith("spare_"):
            spares += 1
            spare_area += area
        if SLVT_NAME.search(master):
            slvt += 1

        # The HB cells are freed for hold repair alone, so one that another step picked counts too
        named = bool(HOLD_NAME.match(name))
        delay = any(fnmatch.fnmatchcase(master, pattern) for pattern in hold_masters)
        if named or delay:
            hold_area += area
            if named:
                hold_named += 1
            else:
                hold_other += 1

    if not cells:
        print(f"ERROR  {args.level}: no standard cells in {args.results}/final.def")
        return 2

    hold_share = hold_area / cell_area
    slvt_share = slvt / cells
    print(f"{args.level}: {cells} standard cells, {cell_area:.2f} um2")
    print(f"  hold cells named hold<n>    {hold_named:8d}")
    print(f"  HB cells under other names  {hold_other:8d}")
    print(f"  hold cell area              {hold_area:11.2f} um2")
    print(f"  SLVT cells                  {slvt:8d}")
    print(f"  spare cells                 {spares:8d}, {spare_area:.2f} um2")
    if spares:
        print(f"  without the spares: {cells - spares} cells, {cell_area - spare_area:.2f} um2, hold cells "
              f"{100 * hold_area / (cell_area - spare_area):.2f} %, SLVT {100 * slvt / (cells - spares):.2f} %")

    failures = 0
    for passed, label, detail in (
            (hold_share < HOLD_AREA_LIMIT, "hold cells under 7% of the standard-cell area",
             f"{100 * hold_share:.2f} %"),
            (slvt_share <= SLVT_LIMIT, "SLVT cells at most 32% of the standard cells",
             f"{100 * slvt_share:.2f} %, {slvt} of {cells}")):
        print(f"{'PASS' if passed else 'FAIL'}  {label}  ({detail})")
        failures += not passed
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
