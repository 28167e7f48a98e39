#!/usr/bin/env python3
# ---------------------------------------------------------------
# flat_late_branch.py : cluster SPEF with one tile's clock branch delayed
# ---------------------------------------------------------------
"""Usage: flat_late_branch.py SPEF OUT [--pin u_tile_se:clk] [--factor 200]

Copies a cluster SPEF to OUT with the resistance of the net that drives the
tile clock pin multiplied by the factor. With the tile's clock input of about
14 fF, 200 times the routed 81 ohm delays that tile's whole tree by some
200 ps, so that spine-to-tile paths miss hold and the hierarchy's skew passes
its limit."""

import argparse
import re
import sys
from pathlib import Path


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", default="u_tile_se:clk")
    parser.add_argument("--factor", type=float, default=200.0)
    args = parser.parse_args(argv[1:])

    instance, pin = args.pin.split(":")
    lines = args.spef.read_text().splitlines(keepends=True)

    # Instance names stand in the name map by number
    names = {}
    for line in lines:
        match = re.match(r"(\*\d+) (\S+)$", line.strip())
        if match:
            names[match.group(2)] = match.group(1)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    target = f"*I {names.get(instance, instance)}:{pin} "

    # The net whose connections hold the pin, and its resistors
    start = None
    changed = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith(target) and start is not None:
            section = False
            for row in range(start, len(lines)):
                text = lines[row]
                if text.startswith("*RES"):
                    section = True
                elif text.startswith("*END"):
                    break
                elif section and text.strip():
                    fields = text.split()
                    fields[-1] = f"{float(fields[-1]) * args.factor:g}"
                    lines[row] = " ".join(fields) + "\n"
                    changed += 1
            break
    if not changed:
        print(f"flat_late_branch: no resistor on the net of {args.pin} in {args.spef}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"flat_late_branch: {changed} resistors of the net of {args.pin} scaled by {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
