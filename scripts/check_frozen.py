#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_frozen.py : committed frozen exceptions against the ECO's edits
# ---------------------------------------------------------------
"""Usage: check_frozen.py CONFIG BUILT

Fails unless the [frozen] except list of the sign-off configuration CONFIG
holds exactly the names that the ECO's edits wrote to BUILT: the registers
that it adds to the clock tree and the cells of the start that it removes."""

import sys
import tomllib


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        with open(argv[1], "rb") as handle:
            committed = tomllib.load(handle).get("frozen", {}).get("except")
        with open(argv[2]) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 2
    if committed is None:
        print(f"FAIL  {argv[1]} has no [frozen] except list")
        return 2
    if not rows or any(len(row) != 2 for row in rows):
        print(f"FAIL  {argv[2]} is empty or has a line that is not 'ITEM NAME'")
        return 2
    built = {name for _, name in rows}
    extra = sorted(set(committed) - built)
    missing = sorted(built - set(committed))
    if extra or missing:
        print(f"FAIL  {len(committed)} names committed, {len(built)} from the edits; "
              f"{len(extra)} not edited (first {extra[:3]}), {len(missing)} not listed (first {missing[:3]})")
        return 1
    for item in sorted({item for item, _ in rows}):
        print(f"PASS  {item}: {sum(1 for row in rows if row[0] == item)} names as edited")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
