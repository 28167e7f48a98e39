#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_flat.py : slack, skew and clock budget of the flat cluster
# ---------------------------------------------------------------
"""Usage:
  check_flat.py slack FLAT [--corners C...] [--modes M...] [--levels TILE CLUSTER] [--limits TOML]
  check_flat.py skew FLAT [--corners C...] [--limits TOML]
  check_flat.py insertion FLAT [--corners C...] [--limits TOML]
  check_flat.py budget FLAT --out RST [--corners C...] [--limits TOML]
  check_flat.py boundary FLAT [--modes M...] [--constraints DIR]

Reads what flow/common/flat_timing.tcl wrote into FLAT for each corner
(flat_CORNER_summary.txt, flat_CORNER_sinks.tsv and the endpoint reports) and
exits 1 on a miss or on a file, key or sink group that is missing or empty.
Those names are the functional mode's (func), and shift mode's files are named
flat_shift_CORNER_*. slack and boundary read both modes unless --modes names
one, and the clock checks read the functional mode alone. boundary sets the
tile boundaries of the flat run beside those that
flow/common/boundary_timing.tcl wrote through the tile's views
(abstract_CORNER_boundary.tsv, abstract_shift_CORNER_boundary.tsv); it lists,
and fails only on missing input."""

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
    "register_slack_ps": 0.0,
    "port_slack_ps":     0.0,
}
CLOCK = "clk"
MODES = ["func", "shift"]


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


def stage(prefix, mode, corner):
    """Stage name of a session: the bare corner in functional mode, the mode before it otherwise."""
    return f"{prefix}_{corner}" if mode == "func" else f"{prefix}_{mode}_{corner}"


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
    limits = read_limits(args.limits)
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            name = stage("flat", mode, corner)
            path = args.flat / f"{name}_summary.txt"
            table = read_table(path)
            if table.get("stage") != name:
                raise Unreadable(f"{path} holds stage {table.get('stage', 'nothing')}, not {name}")
            tag = corner if mode == "func" else f"{corner} {mode}"
            scene = corner.upper() if mode == "func" else f"{corner.upper()} in {mode} mode"
            print(f"flat timing at {scene}, ps")
            failed += check_reference(table, path, tag)
            for side in ("setup", "hold"):
                every = number(table, f"{side}_wns", path)
                tns = number(table, f"{side}_tns", path)
                print(f"  {side:<6} WNS {every:8.1f}   TNS {tns:10.1f}")
                for kind, key, limit in (("register", "internal", "register_slack_ps"),
                                         ("port", "ports", "port_slack_ps")):
                    wns = number(table, f"{side}_wns_{key}", path)
                    print(f"         {kind + ' paths':<15} {wns:8.1f}   limit {limits[limit]:.1f}")
                    if wns < limits[limit]:
                        print(f"FAIL {tag}: {side} WNS of {kind} paths is {wns:.1f} ps, limit {limits[limit]:.1f}")
                        failed += 1
                # Paths of neither kind, such as those from a macro's output, still count
                if every < 0:
                    print(f"FAIL {tag}: {side} WNS is {every:.1f} ps")
                    failed += 1
                for slack, endpoint in worst_ends(args.flat / f"{name}_{side}_ends.rpt", 3):
                    print(f"           {slack:8.1f}  {endpoint}")
            for region in REGIONS:
                setup = number(table, f"setup_wns_{region}", path)
                hold = number(table, f"hold_wns_{region}", path)
                print(f"  {region:<10} setup {setup:8.1f}   hold {hold:8.1f}")
            for key in ("unannotated_drivers", "partially_annotated"):
                count = int(number(table, key, path))
                print(f"  {key.replace('_', ' '):<22} {count:6d}")
                if count:
                    print(f"FAIL {tag}: {count} {key.replace('_', ' ')}")
                    failed += 1
            # The levels' own reports time the flow's mode, which is functional
            if args.levels and mode == "func":
                compare_levels(args.levels, corner, table, path)
    print(f"slack: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def check_reference(table, path, tag):
    """Port budgets on clk must count from a spine register, as at the cluster alone."""
    key = f"port_reference_{CLOCK}"
    if key not in table:
        raise Unreadable(f"{path} has no {key}")
    pin = table[key]
    arrival = number(table, f"{key}_arrival", path)
    mean = number(table, f"{key}_mean", path)
    print(f"  ports count from {pin}, {arrival:.1f} against the spine's mean {mean:.1f}")
    print(f"  (the constraints alone picked {table.get(f'port_reference_sdc_{CLOCK}', 'nothing')})")
    if pin.split("/")[0] in TILES:
        print(f"FAIL {tag}: port budgets count from {pin}, inside a tile")
        return 1
    return 0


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


def mean(values):
    return sum(values) / len(values)


def budget_rows(groups, branches):
    """Rows of the tile and cluster tables and the figures that the limits bound."""
    tile_rows = []
    branch_rows = []
    tile_spreads = {}
    for tile in TILES:
        pin = branches[tile]
        flops = [late - pin for _, late in groups[tile]["flop"]]
        rams = [late - pin for _, late in groups[tile]["sram"]]
        every = flops + rams
        tile_spreads[tile] = max(every) - min(every)
        tile_rows.append([tile, f"{len(flops)}", f"{min(flops):.1f}", f"{mean(flops):.1f}", f"{max(flops):.1f}",
                          f"{len(rams)}", f"{min(rams):.1f}", f"{mean(rams):.1f}", f"{max(rams):.1f}",
                          f"{mean(flops) - mean(rams):.1f}", f"{tile_spreads[tile]:.1f}"])
        branch_rows.append([tile, f"{pin:.1f}", f"{pin + min(every):.1f}", f"{pin + max(every):.1f}"])
    spine = [late for _, late in groups["spine"]["flop"]]
    branch_rows.append(["spine flops", "", f"{min(spine):.1f}", f"{max(spine):.1f}"])
    every = [late for region in REGIONS for kind in ("flop", "sram") for _, late in groups[region][kind]]
    return tile_rows, branch_rows, tile_spreads, max(every) - min(every), max(every)


def read_stamp(folder):
    """The content stamp of a level's final stage, or of an ECO's one stage, which names the layout that
    the figures come from."""
    path = Path(folder) / "final.stamp"
    if not path.exists():
        path = Path(folder) / "layout.stamp"
    if not path.exists():
        raise Unreadable(f"{Path(folder) / 'final.stamp'} is missing, and so is {path}")
    text = path.read_text().split()
    if not text or not re.fullmatch(r"[0-9a-f]{64}", text[0]):
        raise Unreadable(f"{path}: no stamp in it")
    return text[0][:16]


def read_port_budgets(folder):
    """Port budgets of a level as its final stage wrote them, one row a bus and budget."""
    path = Path(folder) / "final.sdc"
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    pattern = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                         r"\[get_ports \{([^}\[]+)(?:\[(\d+)\])?\}\]\s*$")
    lines = path.read_text().replace("\\\n", " ").splitlines()
    # Asynchronous inputs keep a plain delay under the set_max_delay that bounds them, and have no budget
    bounded = set()
    for line in lines:
        if line.startswith("set_max_delay ") and "-from" in line:
            source = line.split("-from", 1)[1].split(" -to ", 1)[0]
            bounded.update(re.findall(r"get_ports \{([^}]+)\}", source))
    plain = re.compile(r"set_input_delay -?[\d.]+ -clock \[get_clocks \{\S+\}\]( -add_delay)? \[get_ports \{([^}]+)\}\]\s*$")
    budgets = {}
    for line in lines:
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        unbounded = plain.match(line)
        if unbounded and unbounded.group(2) in bounded:
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line: {line[:80]!r}")
        direction, value, clock, side, name, index = match.groups()
        bit = (name, None if index is None else int(index))
        budgets.setdefault(bit, {"direction": direction, "clock": clock})[side] = float(value)
    if not budgets:
        raise Unreadable(f"{path} sets no port delay")
    groups = {}
    for (name, index), budget in budgets.items():
        if "min" not in budget or "max" not in budget:
            raise Unreadable(f"{path}: {name} lacks a min or a max delay")
        key = (name, budget["direction"], budget["clock"], budget["max"], budget["min"])
        groups.setdefault(key, []).append(index)
    rows = []
    for (name, direction, clock, latest, earliest), indexes in sorted(groups.items()):
        port = name
        if indexes != [None]:
            low, high = min(indexes), max(indexes)
            if len(indexes) == 1:
                port = f"{name}[{low}]"
            elif len(indexes) == high - low + 1:
                port = f"{name}[{high}:{low}]"
            else:
                port = f"{name} ({len(indexes)} bits)"
        rows.append([port, "in" if direction == "input" else "out", f"{len(indexes)}", clock,
                     f"{latest:.0f}", f"{earliest:.0f}"])
    return rows


def check_budget(args):
    limits = read_limits(args.limits)
    flat = args.flat
    failed = 0
    path = flat / f"flat_{args.corners[0]}_summary.txt"
    sources = read_table(path)
    for key in ("tile_dir", "cluster_dir"):
        if key not in sources:
            raise Unreadable(f"{path} has no {key}")
    stamps = {key: read_stamp(sources[key]) for key in ("tile_dir", "cluster_dir")}
    ports = {key: read_port_budgets(sources[key]) for key in ("tile_dir", "cluster_dir")}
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
        "include. The timer gives a tile's ``clk`` pin the arrival of the buffer that drives it, so the",
        "wire up to the pin counts into the tile's share.",
        "",
        "In the tile tables the flops and SRAM clock pins count from the tile's ``clk`` pin. The lead is",
        "the mean flop arrival less the mean SRAM arrival, and the spread is that of all sinks of the",
        "tile. In the cluster tables every time counts from the cluster's ``clk`` pin.",
        "",
        "The sheet is generated by ``scripts/check_flat.py budget`` (``make clock-budget``, and ``make",
        "handoff`` for the hand-off folders) from the output of ``flow/common/flat_timing.tcl``. Each",
        "layout is named by the content stamp of its final stage, or of an ECO's one stage, which",
        "changes with any input of the flow up to that stage. The figures come from the layouts below.",
        "",
    ]
    lines += rst_table(["Level", "Folder", "Final stage stamp"],
                       [["tile", f"``{sources['tile_dir']}``", stamps["tile_dir"]],
                        ["cluster", f"``{sources['cluster_dir']}``", stamps["cluster_dir"]]])
    lines += [""]
    tile_header = ["Tile", "Flops", "Flop min", "Flop mean", "Flop max", "SRAMs", "SRAM min", "SRAM mean",
                   "SRAM max", "Lead", "Spread"]
    branch_header = ["Branch", "Tile clk pin", "Earliest sink", "Latest sink"]
    for corner in args.corners:
        groups, branches = read_sinks(flat, corner)
        tile_rows, branch_rows, tile_spreads, whole, latest = budget_rows(groups, branches)
        scene = corner.upper()
        title = f"{scene} corner"
        lines += [title, "=" * len(title), ""]
        lines += [f"Every figure of this section is at {scene}, from the flat session that wrote",
                  f"``{flat / f'flat_{corner}_summary.txt'}``. The tiles' insertion, in ps from each tile's",
                  "``clk`` pin, is the following.", ""]
        lines += rst_table(tile_header, tile_rows)
        lines += [""]
        lines += [f"The cluster's insertion at {scene}, in ps from the cluster's ``clk`` pin, is the following.",
                  "The spine's flops have no branch of their own.", ""]
        lines += rst_table(branch_header, branch_rows)
        lines += [""]
        summary = [
            ["Skew within a tile", f"{max(tile_spreads.values()):.1f}", f"{limits['tile_skew_ps']:.0f}"],
            ["Skew across the hierarchy", f"{whole:.1f}", f"{limits['hierarchy_skew_ps']:.0f}"],
            ["Insertion from the cluster pin", f"{latest:.1f}", f"{limits['insertion_ps']:.0f}"],
        ]
        for row in summary:
            row.append("met" if float(row[1]) <= float(row[2]) else "missed")
        lines += [f"The limits at {scene} stand as follows.", ""]
        lines += rst_table(["Figure", "Value (ps)", "Limit (ps)", "Result"], summary)
        lines += [""]
        print(f"budget at {scene}, ps")
        for row in tile_rows + branch_rows:
            print("  " + "  ".join(cell.rjust(9) for cell in row))
        for name, value, limit, _ in summary:
            print(f"  {name:<32} {value:>8}   limit {limit}")
            if float(value) > float(limit):
                print(f"FAIL {corner}: {name.lower()} is {value} ps")
                failed += 1
    title = "Port budgets"
    lines += [title, "=" * len(title), ""]
    lines += [
        "The budgets are the external delays that each level was laid out and timed against in mode",
        "``func``, as its final stage wrote them. Each counts from the mean clock arrival at the level's",
        "registers, and every tile instance has the same budgets.",
        "",
    ]
    port_header = ["Port", "Dir", "Bits", "Clock", "Max (ps)", "Min (ps)"]
    for key, level in (("tile_dir", "tile"), ("cluster_dir", "cluster")):
        lines += [f"The {level}'s budgets, from ``{sources[key]}/final.sdc`` (final stage stamp",
                  f"{stamps[key]}), are the following.", ""]
        lines += rst_table(port_header, ports[key])
        lines += [""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"budget: sheet written to {args.out}")
    print(f"budget: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# ===============================================================
# Tile boundaries
# ===============================================================

def read_boundary(path):
    """{(tile, direction): (setup, hold)} for every tile in both directions."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    found = {}
    with open(path, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle, delimiter="\t"), start=2):
            try:
                found[(row["tile"], row["direction"])] = (float(row["setup_ps"]), float(row["hold_ps"]))
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}:{line}: unparsed row") from None
    for tile in TILES:
        for direction in ("in", "out"):
            if (tile, direction) not in found:
                raise Unreadable(f"{path}: no {direction} row for {tile}")
    return found


def hold_uncertainty(sdc):
    if not sdc.exists():
        raise Unreadable(f"{sdc} is missing")
    match = re.search(r"^set_clock_uncertainty\s+-hold\s+([\d.]+)", sdc.read_text(), re.MULTILINE)
    if not match:
        raise Unreadable(f"{sdc} sets no hold uncertainty")
    return float(match.group(1))


def report_boundary(args):
    header = ["Tile", "Direction", "Setup SS view", "Setup SS flat", "Difference",
              "Hold FF view", "Hold FF flat", "Difference"]
    for mode in args.modes:
        margin = hold_uncertainty(args.constraints / f"cluster_{mode}.sdc")
        views = {corner: read_boundary(args.flat / f"{stage('abstract', mode, corner)}_boundary.tsv")
                 for corner in ("ss", "ff")}
        flats = {corner: read_boundary(args.flat / f"{stage('flat', mode, corner)}_boundary.tsv")
                 for corner in ("ss", "ff")}
        rows = []
        wide = []
        largest = (0.0, "")
        for tile in TILES:
            for direction in ("in", "out"):
                setup_view, setup_flat = views["ss"][(tile, direction)][0], flats["ss"][(tile, direction)][0]
                hold_view, hold_flat = views["ff"][(tile, direction)][1], flats["ff"][(tile, direction)][1]
                label = "into the tile" if direction == "in" else "out of the tile"
                rows.append([tile, label, f"{setup_view:.1f}", f"{setup_flat:.1f}", f"{setup_view - setup_flat:+.1f}",
                             f"{hold_view:.1f}", f"{hold_flat:.1f}", f"{hold_view - hold_flat:+.1f}"])
                for side, view, flat in (("setup SS", setup_view, setup_flat), ("hold FF", hold_view, hold_flat)):
                    if abs(view - flat) > abs(largest[0]):
                        largest = (view - flat, f"{tile} {label}, {side}")
                    if abs(view - flat) > margin:
                        wide.append(f"{tile} {label}, {side}: view {view:.1f}, flat {flat:.1f}")
        print(f"worst slack across the tile boundaries in {mode} mode, ps; difference is view minus flat")
        print("\n".join(rst_table(header, rows)))
        print(f"largest difference {largest[0]:+.1f} ps, {largest[1]}")
        print(f"differences over the hold uncertainty of {margin:g} ps: {len(wide)}")
        for line in wide:
            print(f"  {line}")
    return 0


# ===============================================================
# Command line
# ===============================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("check", choices=["slack", "skew", "insertion", "budget", "boundary"])
    parser.add_argument("flat", type=Path)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--levels", nargs=2, metavar=("TILE", "CLUSTER"))
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--constraints", type=Path, default=Path("flow/constraints"))
    args = parser.parse_args(argv[1:])
    if args.check == "budget" and args.out is None:
        parser.error("budget needs --out")
    checks = {"slack": check_slack, "skew": check_skew, "insertion": check_insertion, "budget": check_budget,
              "boundary": report_boundary}
    try:
        return checks[args.check](args)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as fault:
        print(f"FAIL {args.check}: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
