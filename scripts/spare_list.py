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


def read_spares(path):
    text = path.read_text()
    units = UNITS.search(text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if units is None or start < 0 or end < 0:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    scale = int(units.group(1))
    spares = []
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if not name.startswith("spare_"):
            continue
        placed = PLACED.search(rest)
        if placed is None:
            raise ValueError(f"{path}: spare {name} is not placed")
        status, x, y, orient = placed.groups()
        spares.append((name, master, int(x) / scale, int(y) / scale, orient, status))
    return spares


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a final DEF.")
    parser.add_argument("level")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--expect", type=int, required=True, help="number of spare cells the plan gives")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        spares = read_spares(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    lines = ["level\tinstance\tcell\tx_um\ty_um\torient\tstatus"]
    lines += [f"{args.level}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{status}"
              for name, master, x, y, orient, status in sorted(spares)]
    args.out.write_text("\n".join(lines) + "\n")
    if len(spares) != args.expect:
        print(f"FAIL  {len(spares)} spare cells in {args.def_file}, the plan gives {args.expect}")
        return 1
    print(f"PASS  {len(spares)} spare cells listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
