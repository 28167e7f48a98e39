#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_layers.py : wiring an ECO changed, by net and layer
# ---------------------------------------------------------------
"""Compare each net's wiring pieces in the start DEF and the ECO's DEF, and count by layer the
pieces that the ECO added and removed, a via counting on its cut layer and both metals. Prints a
table by net and the layers that changed, and fails if a changed layer lies outside those given.
"""

import argparse
import sys
from collections import Counter

import trim_nets


def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries, _ = net_entries(lines[start + 1:end])
    return lines, entries


def net_entries(lines):
    entries = {}
    order = []
    name = None
    for line in lines:
        if name is None:
            name = line.split()[1]
            entries[name] = []
            order.append(name)
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return entries, order


def pieces(entry):
    return trim_nets.split_pieces(entry)[1]


def layers_of(piece, widths, vias):
    return {shape[0] for shape in trim_nets.piece_shapes(piece, widths, vias)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--allowed", required=True, help="layers the ECO may change, comma-separated")
    args = parser.parse_args()

    start_lines, start = read_nets(args.start)
    final_lines, final = read_nets(args.final)
    scale = next(int(line.split()[3]) for line in start_lines[:200] if line.startswith("UNITS DISTANCE MICRONS"))
    widths, vias = trim_nets.read_tech(args.tech, scale)
    vias.update(trim_nets.read_def_vias(start_lines))
    vias.update(trim_nets.read_def_vias(final_lines))

    changed = Counter()
    rows = []
    for name in sorted(set(start) | set(final)):
        before = Counter(pieces(start[name])) if name in start else Counter()
        after = Counter(pieces(final[name])) if name in final else Counter()
        if before == after:
            continue
        added = after - before
        removed = before - after
        net_layers = Counter()
        for piece, count in list(added.items()) + list(removed.items()):
            for layer in layers_of(piece, widths, vias):
                net_layers[layer] += count
        changed.update(net_layers)
        kind = "new" if name not in start else "removed" if name not in final else "changed"
        rows.append((name, kind, sum(added.values()), sum(removed.values()), ",".join(sorted(net_layers))))

    print(f"{'net':24s} {'kind':8s} {'added':>6s} {'removed':>8s}  layers")
    for name, kind, added, removed, layers in rows:
        print(f"{name:24s} {kind:8s} {added:6d} {removed:8d}  {layers}")
    allowed = set(args.allowed.split(","))
    print(f"{len(rows)} nets changed; pieces by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(changed.items())))
    outside = sorted(set(changed) - allowed)
    if outside:
        print(f"FAIL  layers changed outside {args.allowed}: {' '.join(outside)}")
        return 1
    print(f"PASS  every change lies on {args.allowed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
