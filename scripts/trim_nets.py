#!/usr/bin/env python3
# ---------------------------------------------------------------
# trim_nets.py : cut an ECO's lost pins out of their nets' wiring
# ---------------------------------------------------------------
"""Remove, from each listed net of a DEF, the wiring that served only the pins the net has lost.

The pins file has one line a pin: net, pin, status (kept, lost or gained) and the pin's box in
database units. A net whose wiring lies on the layers given loses all of it, to be routed again
whole within them. In any other net a branch is taken away from each lost pin back to the first
shape that still joins two others or touches a kept pin. Only pieces on the layers given may go:
a branch that climbs to another layer is cut below it, and the rest stays in the net as a stub.
Every other net and line of the DEF is kept as it is. A piece that cannot be read stops the script.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(rf"^(\w+)\s+(?:TAPER\s+)?{POINT}\s+{POINT}\s*$")
VIA = re.compile(rf"^(\w+)\s+(?:TAPER\s+)?{POINT}\s+(\w+)\s*$")
PATCH = re.compile(rf"^(\w+)\s+(?:TAPER\s+)?{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$")
NET_START = re.compile(r"^\s*- (\S+)")


def read_tech(path, scale):
    """Routing layer widths and via shapes of the technology LEF, in database units."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
                widths[layer] = round(float(words[1]) * scale)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def read_def_vias(lines):
    """Vias that the DEF defines by rectangles."""
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside and line.strip().startswith("-"):
            name = line.split()[1]
            rects = re.findall(r"\+ RECT (\w+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if rects:
                vias[name] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
    return vias


def split_pieces(entry):
    """The net's head (connections) and its wiring pieces, each the text of one piece."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in text:
        return text, []
    head, wiring = text.split("+ ROUTED", 1)
    pieces = [piece.strip() for piece in wiring.split(" NEW ")]
    return head.strip(), pieces


def piece_shapes(piece, widths, vias):
    """Rectangles of one piece, by layer."""
    match = PATCH.match(piece)
    if match:
        layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
        x, y = int(x), int(y)
        return [(layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))]
    match = SEGMENT.match(piece)
    if match:
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = widths[layer] // 2
        return [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
    match = VIA.match(piece)
    if match:
        layer, x, y, name = match.groups()
        if name not in vias:
            raise ValueError(f"unknown via {name}")
        x, y = int(x), int(y)
        return [(rect_layer, x + a, y + b, x + c, y + d) for rect_layer, a, b, c, d in vias[name]]
    raise ValueError(f"cannot read the piece '{piece}'")


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def trim(pieces, pins, widths, vias, layers):
    """Indices of the pieces to remove."""
    shapes = [piece_shapes(piece, widths, vias) for piece in pieces]
    neighbours = defaultdict(set)
    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if any(touches(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)

    # A piece reaches a pin by its M1 shape on the pin's box, or, for the kit's pins that also have an
    # M2 shape, by a via whose M2 shape lies on that box. A wire that only passes over a pin on M2
    # does not reach it.
    def on_pin(index, status):
        for box in pins[status]:
            for shape in shapes[index]:
                if shape[0] == "M1" and touches(shape, ("M1",) + box):
                    return True
                if shape[0] == "M2" and len(shapes[index]) > 1 and box[0] <= shape[1] and box[1] <= shape[2] \
                        and shape[3] <= box[2] and shape[4] <= box[3]:
                    return True
        return False

    def removable(index):
        return all(shape[0] in layers for shape in shapes[index])

    # A piece that meets a piece of another layer stays with it, so that the stub keeps its metal
    # beyond the via's own enclosure and meets the minimum area. Pieces on the lost pin always go.
    def anchored(index):
        return any(not removable(other) for other in neighbours[index])

    seeds = [index for index in range(len(shapes)) if on_pin(index, "lost") and not on_pin(index, "kept")]
    removed = set()
    queue = list(seeds)
    while queue:
        index = queue.pop()
        if index in removed or not removable(index) or (anchored(index) and index not in seeds):
            continue
        removed.add(index)
        for other in neighbours[index]:
            if other in removed or on_pin(other, "kept"):
                continue
            if len(neighbours[other] - removed) <= 1:
                queue.append(other)
    return removed


def components(pieces, pins, widths, vias):
    """Number of separate parts of metal that a net's pieces and its kept and gained pins make."""
    shapes = [piece_shapes(piece, widths, vias) for piece in pieces]
    boxes = [[(layer,) + box for layer in ("M1", "M2")] for box in pins["kept"] + pins["gained"]]
    items = shapes + boxes
    parent = list(range(len(items)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if i >= len(shapes) and j >= len(shapes):
                continue
            if any(touches(a, b) for a in items[i] for b in items[j]):
                parent[find(i)] = find(j)
    return len({find(index) for index in range(len(items))})


def read_pins(path):
    """Pins by net and status, each a box in database units."""
    pins = defaultdict(lambda: {"kept": [], "lost": [], "gained": []})
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "net":
                continue
            if len(words) != 7 or words[2] not in ("kept", "lost", "gained"):
                sys.exit(f"cannot read the pin line: {line.rstrip()}")
            pins[words[0]][words[2]].append(tuple(int(value) for value in words[3:7]))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="net, pin, status and box a line")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, help="layers whose pieces may go, comma-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    scale = next((int(line.split()[3]) for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if scale is None:
        sys.exit("trim_nets: no UNITS line")
    widths, vias = read_tech(args.tech, scale)
    vias.update(read_def_vias(lines))
    layers = set(args.layers.split(","))

    pins = read_pins(args.pins)
    changed = set(pins)
    out = []
    report = ["net\tway\tpieces\tremoved\tremoved_layers"]
    index = 0
    inside = False
    found = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        match = NET_START.match(line) if inside else None
        if match and match.group(1) in changed:
            entry = [line]
            while not entry[-1].rstrip().endswith(";"):
                index += 1
                entry.append(lines[index])
            name = match.group(1)
            found.add(name)
            head, pieces = split_pieces(entry)
            try:
                inside_layers = all(shape[0] in layers for piece in pieces
                                    for shape in piece_shapes(piece, widths, vias))
                if inside_layers:
                    removed = set(range(len(pieces)))
                elif pins[name]["lost"]:
                    removed = trim(pieces, pins[name], widths, vias, layers)
                    if not removed:
                        sys.exit(f"trim_nets: net {name} keeps every piece, though it lost a pin")
                else:
                    removed = set()
            except (KeyError, ValueError) as error:
                sys.exit(f"trim_nets: net {name}: {error}")
            kept = [piece for number, piece in enumerate(pieces) if number not in removed]
            gone_layers = sorted({piece.split()[0] for number, piece in enumerate(pieces) if number in removed})
            way = "new" if not pieces else "whole" if inside_layers else "branch"
            report.append(f"{name}\t{way}\t{len(pieces)}\t{len(removed)}\t{','.join(gone_layers)}")
            text = "    " + head
            if kept:
                text += "\n      + ROUTED " + "\n      NEW ".join(kept)
            out.append(text + " ;\n")
        else:
            out.append(line)
        index += 1
    missing = changed - found
    if missing:
        sys.exit(f"trim_nets: nets not in the DEF: {' '.join(sorted(missing))}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"trim_nets: {len(found)} nets trimmed into {args.out}")


if __name__ == "__main__":
    main()
