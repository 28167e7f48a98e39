#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_split.py : static drop of tile and spine added per rail
# ---------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAIL_LIMIT_PCT = 3.0
LEVELS = {"tile": "npe_tile", "cluster": "npe_cluster"}
DROP_TEXT = re.compile(r"\s*(\d+(?:\.\d+)?) % .*?, (\d+(?:\.\d+)?) mV\b")


# ===============================================================
# Readers
# ===============================================================

def read_budget(level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def read_drops(level, out):
    """Worst drop of each rail, in % of the supply and in mV, from a sign-off run's report."""
    path = Path(out) / "report.json"
    report = json.loads(path.read_text())
    if report.get("top") != LEVELS[level]:
        raise ValueError(f"{path} is of {report.get('top')}, not {LEVELS[level]}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not found:
            raise ValueError(f"{path}: {item['name']} is {item.get('status')}: {item.get('text', '')!r}")
        drops[rail] = (float(found.group(1)), float(found.group(2)))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop items (status {check.get('status')})")
    return drops


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Adds the tile's and the spine's static drop on each rail.")
    parser.add_argument("tile", help="--out folder of the tile's ir run")
    parser.add_argument("cluster", help="--out folder of the cluster's ir run")
    args = parser.parse_args()

    try:
        tile_budget = read_budget("tile")
        spine_budget = read_budget("cluster")
        tile = read_drops("tile", args.tile)
        spine = read_drops("cluster", args.cluster)
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR  cannot check: {error}")
        return 2

    failures = 0

    def check(passed, label, detail=""):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {label}{'  (' + detail + ')' if detail else ''}")
        failures += not passed

    check(tile_budget + spine_budget <= RAIL_LIMIT_PCT, "budgets within the rail limit",
          f"{tile_budget:g} % + {spine_budget:g} % against {RAIL_LIMIT_PCT:g} %")

    # Each level's worst point is added, wherever it lies, so the sum bounds the drop at any tile cell
    print(f"{'rail':<6} {'tile %':>8} {'tile mV':>8} {'spine %':>8} {'spine mV':>9} {'sum %':>8}")
    rails = sorted(set(tile) | set(spine))
    for rail in rails:
        if rail in tile and rail in spine:
            print(f"{rail:<6} {tile[rail][0]:8.4f} {tile[rail][1]:8.2f} {spine[rail][0]:8.4f} "
                  f"{spine[rail][1]:9.2f} {tile[rail][0] + spine[rail][0]:8.4f}")
    for rail in rails:
        if rail not in tile or rail not in spine:
            check(False, f"{rail} analysed at both levels", "tile only" if rail in tile else "cluster only")
            continue
        tile_pct, spine_pct = tile[rail][0], spine[rail][0]
        check(tile_pct <= tile_budget, f"{rail} drop in the tile within {tile_budget:g} %", f"{tile_pct:.4f} %")
        check(spine_pct <= spine_budget, f"{rail} drop in the spine within {spine_budget:g} %", f"{spine_pct:.4f} %")
        check(tile_pct + spine_pct <= RAIL_LIMIT_PCT, f"{rail} drop of tile and spine within {RAIL_LIMIT_PCT:g} %",
              f"{tile_pct + spine_pct:.4f} %")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
