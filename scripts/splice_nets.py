#!/usr/bin/env python3
# ---------------------------------------------------------------
# splice_nets.py : routed nets of an ECO into its patched DEF
# ---------------------------------------------------------------
"""Copy the wiring of the listed nets from the routing session's DEF into the ECO's DEF.

Each listed net takes its whole wiring from the routing session, with the same pins: a new net
as the session routed it, and a net of the start as the session completed it from the wiring it
kept. Pieces that match the frozen pattern must be the same before and after. Every other line of
the ECO's DEF is kept as it is. The via definitions come from the routing session, which holds
those of the ECO's DEF and any that the router made. A listed net that is missing, unrouted,
connected otherwise or changed on a frozen layer stops the script.
"""

import argparse
import re
import sys

import trim_nets

BRANCH = "eco_branch_"
NET_START = re.compile(r"^\s*- (\S+)")


def sections(lines):
    """Line ranges of the VIAS and NETS sections."""
    found = {}
    for index, line in enumerate(lines):
        for name in ("VIAS", "NETS"):
            if line.startswith(name + " "):
                found[name + "_start"] = index
            elif line.startswith("END " + name):
                found[name + "_end"] = index
    for key in ("VIAS_start", "VIAS_end", "NETS_start", "NETS_end"):
        if key not in found:
            sys.exit(f"splice_nets: no {key.replace('_', ' ')} line")
    return found


def net_entries(lines, start, end):
    """Each net's lines, by name, in the order of the file."""
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if name is None:
            if not match:
                sys.exit(f"splice_nets: cannot read the NETS line: {line.rstrip()}")
            name = match.group(1)
            entries[name] = []
            order.append(name)
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"splice_nets: net {name} has no end")
    return entries, order


def connections(entry):
    """The net's pins, as its first line lists them."""
    head = " ".join(line.strip() for line in entry).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_segment(piece):
    """A wire segment as layer, axis ('x' for one along x), the fixed coordinate, and its span."""
    match = trim_nets.SEGMENT.match(piece)
    if not match or "TAPER" in piece:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if y1 == y2:
        return (layer, "x", y1, min(x1, x2), max(x1, x2))
    if x1 == x2:
        return (layer, "y", x1, min(y1, y2), max(y1, y2))
    return None


def write_segment(segment):
    layer, axis, fixed, low, high = segment
    if axis == "x":
        return f"{layer} ( {low} {fixed} ) ( {high} * )"
    return f"{layer} ( {fixed} {low} ) ( * {high} )"


def clip(segment, kept):
    """The parts of a segment that no kept segment of the same layer and line covers."""
    parts = [segment]
    for other in kept:
        if other[:3] != segment[:3]:
            continue
        remaining = []
        for part in parts:
            low, high = part[3], part[4]
            if other[4] <= low or other[3] >= high:
                remaining.append(part)
                continue
            if low < other[3]:
                remaining.append(part[:3] + (low, other[3]))
            if other[4] < high:
                remaining.append(part[:3] + (other[4], high))
        parts = remaining
    return parts


def wiring(entry):
    """The net's wiring pieces, each without its ROUTED or NEW keyword."""
    text = " ".join(line.strip() for line in entry).rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in text:
        return []
    return [piece.strip() for piece in text.split("+ ROUTED", 1)[1].split(" NEW ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF with the edits and the kept wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--frozen", required=True, help="pattern of the wiring pieces on frozen layers")
    parser.add_argument("--pins", help="the ECO's pins, to check that each net is one piece of metal")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("splice_nets: the net list is empty")
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    patched_at = sections(patched)
    routed_at = sections(routed)
    patched_nets, order = net_entries(patched, patched_at["NETS_start"], patched_at["NETS_end"])
    routed_nets, _ = net_entries(routed, routed_at["NETS_start"], routed_at["NETS_end"])

    frozen = re.compile(args.frozen)
    pins = trim_nets.read_pins(args.pins) if args.pins else None
    scale = next(int(line.split()[3]) for line in patched if line.startswith("UNITS DISTANCE MICRONS"))
    widths, vias = trim_nets.read_tech(args.tech, scale)
    vias.update(trim_nets.read_def_vias(routed))
    for name in names:
        target = name[len(BRANCH):] if name.startswith(BRANCH) else name
        if target not in patched_nets or name not in routed_nets:
            sys.exit(f"splice_nets: net {name} is missing from a DEF")
        routed = wiring(routed_nets[name])
        if not routed:
            sys.exit(f"splice_nets: net {name} has no wiring in the routing session")
        if any(frozen.search(piece) for piece in routed):
            sys.exit(f"splice_nets: the session routed net {name} on a frozen layer")
        if name == target:
            if connections(patched_nets[name]) != connections(routed_nets[name]):
                sys.exit(f"splice_nets: net {name} is connected differently in the two DEFs")
            pieces = routed
        else:
            # A branch reaches its net's kept wiring through the block pin of the session
            branch_pins = {pin for pin in connections(routed_nets[name]) if pin[0] != "PIN"}
            if not branch_pins <= set(connections(patched_nets[target])):
                sys.exit(f"splice_nets: branch {name} has pins that net {target} lacks")
            # The router runs a branch along the pin it lands on: the parts of its segments that lie
            # on a kept segment of the same line go
            kept = wiring(patched_nets[target])
            kept_segments = [segment for segment in map(read_segment, kept) if segment]
            clipped = []
            for piece in routed:
                segment = read_segment(piece)
                if not segment:
                    clipped.append(piece)
                    continue
                clipped += [write_segment(part) for part in clip(segment, kept_segments)]
            pieces = kept + clipped
        if pins:
            try:
                parts = trim_nets.components(pieces, pins[target], widths, vias)
            except (KeyError, ValueError) as error:
                sys.exit(f"splice_nets: net {target}: {error}")
            if parts != 1:
                sys.exit(f"splice_nets: net {target} falls into {parts} parts")
        head = " ".join(line.strip() for line in patched_nets[target]).split("+ ROUTED")[0].strip().rstrip(";").strip()
        patched_nets[target] = ["    " + head + "\n      + ROUTED " + "\n      NEW ".join(pieces) + " ;\n"]

    # Vias: those of the ECO's DEF, and any that the router made
    known = patched[patched_at["VIAS_start"] + 1:patched_at["VIAS_end"]]
    via_names = {line.split()[1] for line in known if line.strip().startswith("-")}
    added = [line for line in routed[routed_at["VIAS_start"] + 1:routed_at["VIAS_end"]]
             if line.strip().startswith("-") and line.split()[1] not in via_names]
    out = patched[:patched_at["VIAS_start"]]
    out.append(f"VIAS {len(via_names) + len(added)} ;\n")
    out += known + added
    out += patched[patched_at["VIAS_end"]:patched_at["NETS_start"] + 1]
    for name in order:
        out += patched_nets[name]
    out += patched[patched_at["NETS_end"]:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_nets: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
