#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_flat.py : slack, skew and clock budget of the flat cluster
# ---------------------------------------------------------------
"""Usage:
  check_flat.py slack FLAT [--corners C...] [--levels TILE CLUSTER]
  check_flat.py skew FLAT [--corners C...] [--limits TOML]
  check_flat.py insertion FLAT [--corners C...] [--limits TOML]
  check_flat.py budget FLAT --out RST [--corners C...] [--limits TOML]

Reads what flow/common/flat_timing.tcl wrote into FLAT for each corner
(flat_CORNER_summary.txt, flat_CORNER_sinks.tsv and the endpoint reports) and
exits 1 on a miss or on a file, key or sink group that is missing or empty."""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

TILES = ["u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne"]
REGIONS = ["spine"] + TILES

LIMITS = {
    "tile_skew_ps":      60.0,
    "hierarchy_skew_ps": 120.0,
    "insertion_ps":      650.0,
}


class Unreadable(Exception):
    pass


# ===============================================================
# Inputs
# ===============================================================

def read_table(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    table = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\S+)(\s+\S+)?\s*", line)
        if not match:
            raise Unreadable(f"{path}: unparsed line: {line!r}")
        table[match.group(1)] = match.group(2)
    if not table:
        raise Unreadable(f"{path} is empty")
    return table


def number(table, key, path):
    if key not in table:
        raise Unreadable(f"{path} has no {key}")
    try:
        return float(table[key])
    except ValueError:
        raise Unreadable(f"{path}: {key} is {table[key]!r}, not a number") from None


def read_limits(path):
    limits = dict(LIMITS)
    if path is None:
        return limits
    with open(path, "rb") as handle:
        given = tomllib.load(handle)
    for key, value in given.items():
        if key not in limits:
            raise Unreadable(f"{path}: unknown limit {key}")
        limits[key] = float(value)
    return limits


def read_sinks(flat, corner):
    """{region: {kind: [(pin, late)]}} and the late arrival at each tile's clock pin."""
    path = flat / f"flat_{corner}_sinks.tsv"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    groups = {region: {"flop": [], "sram": []} for region in REGIONS}
    branches = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for line, row in enumerate(rows, start=2):
            try:
                kind, region, pin, late = row["kind"], row["region"], row["pin"], float(row["late_ps"])
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}:{line}: unparsed row") from None
            if not math.isfinite(late) or abs(late) > 1e6:
                raise Unreadable(f"{path}:{line}: {pin} has no clock arrival")
            if region not in groups or kind not in ("branch", "flop", "sram"):
                raise Unreadable(f"{path}:{line}: unknown {kind} in {region}")
            if kind == "branch":
                branches[region] = late
            else:
                groups[region][kind].append((pin, late))
    for region in REGIONS:
        if not groups[region]["flop"]:
            raise Unreadable(f"{path}: no flop clock pins in {region}")
    for tile in TILES:
        if not groups[tile]["sram"]:
            raise Unreadable(f"{path}: no SRAM clock pins in {tile}")
        if tile not in branches:
            raise Unreadable(f"{path}: no arrival at {tile}/clk")
    return groups, branches


def spread(sinks):
    times = [late for _, late in sinks]
    return max(times) - min(times)


# ===============================================================
# Slack
# ===============================================================

def worst_ends(path, count):
    """The count worst endpoints of an end report, as (slack, endpoint)."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    ends = []
    for line in path.read_text().splitlines():
        match = re.match(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line.strip())
        if match:
            ends.append((float(match.group(4)), match.group(1)))
    if not ends:
        raise Unreadable(f"{path} lists no endpoint")
    return sorted(ends)[:count]


def check_slack(args):
    failed = 0
    for corner in args.corners:
        path = args.flat / f"flat_{corner}_summary.txt"
        table = read_table(path)
        print(f"flat timing at {corner.upper()}, ps")
        # Port budgets count from the mean arrival at every register, the tiles' included, so flat
        # port paths are listed but judged at the cluster alone
        for side in ("setup", "hold"):
            wns = number(table, f"{side}_wns_internal", path)
            every = number(table, f"{side}_wns", path)
            tns = number(table, f"{side}_tns", path)
            print(f"  {side:<6} WNS {wns:8.1f}   between registers; with port paths {every:8.1f}, TNS {tns:10.1f}")
            if wns < 0:
                print(f"FAIL {corner}: {side} WNS is {wns:.1f} ps")
                failed += 1
            for slack, endpoint in worst_ends(args.flat / f"flat_{corner}_{side}_ends.rpt", 3):
                print(f"           {slack:8.1f}  {endpoint}")
        for region in REGIONS:
            setup = number(table, f"setup_wns_{region}", path)
            hold = number(table, f"hold_wns_{region}", path)
            print(f"  {region:<10} setup {setup:8.1f}   hold {hold:8.1f}")
        for key in ("unannotated_drivers", "partially_annotated"):
            count = int(number(table, key, path))
            print(f"  {key.replace('_', ' '):<22} {count:6d}")
            if count:
                print(f"FAIL {corner}: {count} {key.replace('_', ' ')}")
                failed += 1
        if args.levels:
            compare_levels(args.levels, corner, table, path)
    print(f"slack: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def compare_levels(levels, corner, table, path):
    """The flat figures against each level's own final report at the corner."""
    tile_dir, cluster_dir = (Path(folder) for folder in levels)
    scene = corner.upper()
    print(f"  against the levels' own timing at {scene}, ps")
    for level, folder, regions in (("tile", tile_dir, TILES), ("cluster", cluster_dir, ["spine"])):
        own_path = folder / "reports" / f"final_{corner}_summary.txt"
        own = read_table(own_path)
        for side in ("setup", "hold"):
            alone = number(own, f"{side}_wns_{scene}", own_path)
            flat = min(number(table, f"{side}_wns_{region}", path) for region in regions)
            print(f"    {level:<8} {side:<6} alone {alone:8.1f}   flat {flat:8.1f}   change {flat - alone:+7.1f}")


# ===============================================================
# Clocks
# ===============================================================

def check_skew(args):
    limits = read_limits(args.limits)
    failed = 0
    for corner in args.corners:
        groups, _ = read_sinks(args.flat, corner)
        print(f"skew at {corner.upper()}, late arrivals, ps")
        for tile in TILES:
            value = spread(groups[tile]["flop"] + groups[tile]["sram"])
            print(f"  {tile:<12} flops and SRAM clock pins {value:7.1f}   limit {limits['tile_skew_ps']:.0f}")
            if value > limits["tile_skew_ps"]:
                print(f"FAIL {corner}: skew in {tile} is {value:.1f} ps")
                failed += 1
        flops = [sink for region in REGIONS for sink in groups[region]["flop"]]
        rams = [sink for tile in TILES for sink in groups[tile]["sram"]]
        print(f"  {'cluster':<12} flops alone               {spread(flops):7.1f}")
        value = spread(flops + rams)
        print(f"  {'cluster':<12} flops and SRAM clock pins {value:7.1f}   limit {limits['hierarchy_skew_ps']:.0f}")
        if value > limits["hierarchy_skew_ps"]:
            print(f"FAIL {corner}: skew across the hierarchy is {value:.1f} ps")
            failed += 1
    print(f"skew: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def check_insertion(args):
    limits = read_limits(args.limits)
    failed = 0
    for corner in args.corners:
        groups, _ = read_sinks(args.flat, corner)
        sinks = [sink for region in REGIONS for kind in ("flop", "sram") for sink in groups[region][kind]]
        pin, late = max(sinks, key=lambda sink: sink[1])
        print(f"insertion at {corner.upper()}: {late:.1f} ps at {pin}, limit {limits['insertion_ps']:.0f}")
        if late > limits["insertion_ps"]:
            print(f"FAIL {corner}: insertion is {late:.1f} ps")
            failed += 1
    print(f"insertion: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# ===============================================================
# Budget sheet
# ===============================================================

def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def budget_rows(groups, branches):
    """Rows of the sheet and the figures that the limits bound."""
    rows = []
    tile_spreads = {}
    for tile in TILES:
        pin = branches[tile]
        flops = [late - pin for _, late in groups[tile]["flop"]]
        rams = [late - pin for _, late in groups[tile]["sram"]]
        tile_spreads[tile] = max(flops + rams) - min(flops + rams)
        rows.append([tile, f"{pin:.1f}", f"{len(flops)}", f"{min(flops):.1f}", f"{max(flops):.1f}",
                     f"{len(rams)}", f"{min(rams):.1f}", f"{max(rams):.1f}", f"{tile_spreads[tile]:.1f}"])
    spine = [late for _, late in groups["spine"]["flop"]]
    rows.append(["spine", "", f"{len(spine)}", f"{min(spine):.1f}", f"{max(spine):.1f}", "", "", "",
                 f"{max(spine) - min(spine):.1f}"])
    every = [late for region in REGIONS for kind in ("flop", "sram") for _, late in groups[region][kind]]
    return rows, tile_spreads, max(every) - min(every), max(every)


def check_budget(args):
    limits = read_limits(args.limits)
    flat = args.flat
    failed = 0
    path = flat / f"flat_{args.corners[0]}_summary.txt"
    sources = read_table(path)
    for key in ("tile_dir", "cluster_dir"):
        if key not in sources:
            raise Unreadable(f"{path} has no {key}")
    lines = [
        "============",
        "Clock budget",
        "============",
        "",
        "The clock ``clk`` enters the cluster at its south pin, runs up the spine's trunk and reaches each",
        "tile's ``clk`` pin by a branch of its own, behind which the tile's tree drives its flops and SRAM",
        "clock pins. The tables give the arrivals at each corner from the flat timing of the cluster with",
        "its four tiles, on the final netlists and extracted parasitics of both levels, one corner a",
        "session. Times are late rising arrivals in ps with the 5% derate, counted from the clock edge at",
        "the input of the cell that the constraints set to drive the ``clk`` port, whose delay they",
        "include. For a tile, the clock pin column is the branch arrival at its ``clk`` pin, and its flops",
        "and SRAM clock pins count from that pin. The timer gives the pin the arrival of the buffer that",
        "drives it, so the wire up to the pin counts into the tile's share. The spine's flops count from",
        "the cluster's pin. The spread is that of all sinks in a row.",
        "",
        "The sheet is generated by ``scripts/check_flat.py budget`` (``make clock-budget``) from the output",
        "of ``flow/common/flat_timing.tcl``, for the layouts in",
        f"``{sources['tile_dir']}`` and ``{sources['cluster_dir']}``.",
        "",
    ]
    header = ["Level", "Clock pin", "Flops", "Flop min", "Flop max", "SRAMs", "SRAM min", "SRAM max", "Spread"]
    for corner in args.corners:
        groups, branches = read_sinks(flat, corner)
        rows, tile_spreads, whole, latest = budget_rows(groups, branches)
        title = f"{corner.upper()} corner"
        lines += [title, "=" * len(title), ""]
        lines += rst_table(header, rows)
        lines += [""]
        summary = [
            ["Skew within a tile", f"{max(tile_spreads.values()):.1f}", f"{limits['tile_skew_ps']:.0f}"],
            ["Skew across the hierarchy", f"{whole:.1f}", f"{limits['hierarchy_skew_ps']:.0f}"],
            ["Insertion from the cluster pin", f"{latest:.1f}", f"{limits['insertion_ps']:.0f}"],
        ]
        lines += rst_table(["Figure", "Value (ps)", "Limit (ps)"], summary)
        lines += [""]
        print(f"budget at {corner.upper()}, ps")
        for row in rows:
            print("  " + "  ".join(cell.rjust(9) for cell in row))
        for name, value, limit in summary:
            print(f"  {name:<32} {value:>8}   limit {limit}")
            if float(value) > float(limit):
                print(f"FAIL {corner}: {name.lower()} is {value} ps")
                failed += 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"budget: sheet written to {args.out}")
    print(f"budget: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# ===============================================================
# Command line
# ===============================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("check", choices=["slack", "skew", "insertion", "budget"])
    parser.add_argument("flat", type=Path)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--levels", nargs=2, metavar=("TILE", "CLUSTER"))
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args(argv[1:])
    if args.check == "budget" and args.out is None:
        parser.error("budget needs --out")
    checks = {"slack": check_slack, "skew": check_skew, "insertion": check_insertion, "budget": check_budget}
    try:
        return checks[args.check](args)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as fault:
        print(f"FAIL {args.check}: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
