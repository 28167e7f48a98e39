#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_sources.py : committed feed points against the built grid
# ---------------------------------------------------------------
"""Usage: check_sources.py CONFIG BUILT

Fails unless the [power] sources of the sign-off configuration CONFIG equal,
rail by rail, those that the power-grid stage wrote to BUILT."""

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("sources")
    if not table:
        raise ValueError(f"{path} has no [power] sources")
    return {net: [tuple(point) for point in points] for net, points in table.items()}


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        committed, built = sources(argv[1]), sources(argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 2
    failed = 0
    for net in sorted(set(committed) | set(built)):
        have, want = committed.get(net, []), built.get(net, [])
        if have == want:
            print(f"PASS  {net}: {len(have)} feed points as built")
            continue
        failed += 1
        extra = sorted(set(have) - set(want))
        missing = sorted(set(want) - set(have))
        print(f"FAIL  {net}: {len(have)} feed points committed, {len(want)} built; "
              f"{len(extra)} not on the grid (first {extra[:2]}), {len(missing)} missing (first {missing[:2]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
