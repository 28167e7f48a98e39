#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_flow.py : holds a level's last stage to zero misses
# ---------------------------------------------------------------
"""Usage: check_flow.py LEVEL RESULTS PENDING

Reads the summary and the checks of the last layout stage that LEVEL reached
in RESULTS and fails on negative slack, a router DRC marker, an unconstrained
endpoint, a constraint that matches nothing, an unplaced or illegal instance,
an unconnected supply pin or an unrouted net, unless PENDING lists the miss
under the key flow_LEVEL_NAME. A missing or unreadable report fails too."""

import re
import sys
from pathlib import Path

STAGES = ["final", "10_eco", "9_route", "8_global_route", "7_cts", "6_place"]

# Counts that the final stage writes into final_checks.txt
CHECK_COUNTS = ["unconstrained_endpoints", "unmatched_constraints", "illegal_instances",
                "unconnected_supply_pins", "unrouted_nets"]


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(-?[0-9.]+|\S+)(\s+\S+)?\s*", line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        table[match.group(1)] = match.group(2)
    return table


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    level, results, pending_path = argv[1], Path(argv[2]), argv[3]
    pending = read_pending(pending_path) if Path(pending_path).exists() else set()
    reports = results / "reports"

    stage = next((name for name in STAGES if (reports / f"{name}_summary.txt").exists()), None)
    if stage is None:
        print(f"FAIL {level}: no stage summary in {reports}")
        return 1
    print(f"{level}: last stage reached is {stage}")

    # The final stage times each corner in a session of its own
    summaries = [reports / f"{stage}_summary.txt"]
    if stage == "final":
        summaries += [reports / f"final_{corner}_summary.txt" for corner in ("ss", "tt", "ff")]
    misses = []
    slacks = {}
    for path in summaries:
        if not path.exists():
            print(f"FAIL {level}: {path} is missing")
            return 1
        for key, value in read_table(path).items():
            if key.startswith(("setup_wns", "hold_wns")):
                slacks[f"{path.stem.replace('_summary', '')}:{key}"] = float(value)
    if not slacks:
        print(f"FAIL {level}: {stage}_summary.txt holds no slack")
        return 1
    for key, value in sorted(slacks.items()):
        kind = key.split(":")[1].split("_")[0]
        print(f"  {key:<28} {value:9.1f} ps")
        if value < 0:
            misses.append((f"flow_{level}_{kind}", f"{key} is {value} ps"))

    if stage in ("final", "10_eco", "9_route"):
        drc = reports / f"{stage}_drc.rpt"
        if not drc.exists():
            print(f"FAIL {level}: {drc} is missing")
            return 1
        markers = sum(1 for line in drc.read_text().splitlines() if re.match(r"\s*violation type", line))
        print(f"  {'router DRC markers':<28} {markers:9d}")
        if markers:
            misses.append((f"flow_{level}_drc", f"{markers} router DRC markers"))

    if stage == "final":
        checks = read_table(reports / "final_checks.txt")
        for name in CHECK_COUNTS:
            if name not in checks:
                print(f"FAIL {level}: final_checks.txt has no {name}")
                return 1
            count = int(checks[name])
            print(f"  {name:<24} {count:5d}")
            if count:
                misses.append((f"flow_{level}_{name}", f"{count} {name.replace('_', ' ')}"))

    failed = 0
    for key, text in misses:
        if key in pending:
            print(f"  pending {key}: {text}")
        else:
            print(f"FAIL {level}: {text} (not in {pending_path} as {key})")
            failed += 1
    if stage != "final" and f"flow_{level}_stage" not in pending:
        print(f"FAIL {level}: the flow stopped at {stage} (not in {pending_path} as flow_{level}_stage)")
        failed += 1
    print(f"{level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
