# ---------------------------------------------------------------
# ir_paths.py : static drop along the worst path, by layer
# ---------------------------------------------------------------
"""Usage: ir_paths.py IR_FOLDER NET SHAPES [--near UM]

Reads the sign-off run's segment currents (IR_FOLDER/NET.current.csv), its
sheet and cut resistances (IR_FOLDER/NET.tcl), the worst node that the run
reports (IR_FOLDER/../report.json) and the supply shapes of the layout
(SHAPES, written by flow/common/supply_shapes.tcl). Each segment's drop is its
current times its resistance. The path of least summed drop from the nodes at
the worst node's place (within UM of it in y, same x) to a feed point is split
by metal layer and via level. Any input that is missing or cannot be read
fails the script.
"""

import collections
import csv
import heapq
import json
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_resistances(script):
    text = open(script).read()
    found = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not found:
        fail(f"no resistances in {script}")
    words = found.group(1).replace('"', "").split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def read_sources(script):
    text = open(script).read()
    found = re.search(r"set ::so::sources \[list (.*)\]\nset ", text)
    if not found:
        fail(f"no feed points in {script}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1))
    if not boxes:
        fail(f"unreadable feed points in {script}")
    return [(layer, *[int(value) / 1000.0 for value in box]) for layer, *box in boxes]


def read_worst(report, net):
    checks = json.load(open(report))["checks"]
    for item in checks.get("ir", {}).get("items", []):
        if item["name"] == f"drop/{net}":
            found = re.search(r"([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
            if found:
                return float(found.group(1)), found.group(2), float(found.group(3)), float(found.group(4))
    fail(f"no drop/{net} item with a place in {report}")


def read_shapes(path):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for row in csv.reader(open(path)):
        if row[1] == "wire":
            wires[(row[0], row[2])].append(tuple(map(float, row[3:7])))
        elif row[1] == "via":
            vias[(row[0], row[2])].append((float(row[3]), float(row[4]), int(row[5])))
        else:
            fail(f"unparsed line in {path}: {row}")
    return wires, vias


def main():
    arguments = sys.argv[1:]
    near = 4.0
    if "--near" in arguments:
        index = arguments.index("--near")
        near = float(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 3:
        print(__doc__)
        sys.exit(2)
    folder, net, shapes_file = arguments
    try:
        resistances = read_resistances(f"{folder}/{net}.tcl")
        sources = read_sources(f"{folder}/{net}.tcl")
        drop_mv, instance, worst_x, worst_y = read_worst(f"{folder}/../report.json", net)
        wires, vias = read_shapes(shapes_file)
        current_file = open(f"{folder}/{net}.current.csv")
    except OSError as error:
        fail(str(error))

    known = {}

    def width(layer, x0, y0, x1, y1):
        # Segments on one line share their wire, so the answer is kept by line and 50 um stretch
        key = (layer, y0 == y1, y0 if y0 == y1 else x0, int(min(x0, x1) / 50), int(min(y0, y1) / 50))
        if key not in known:
            known[key] = find_width(layer, x0, y0, x1, y1)
        return known[key]

    def find_width(layer, x0, y0, x1, y1):
        widest = None
        for left, bottom, right, top in wires.get((net, layer), []):
            if left - 1e-3 <= min(x0, x1) and max(x0, x1) <= right + 1e-3 and \
               bottom - 1e-3 <= min(y0, y1) and max(y0, y1) <= top + 1e-3:
                size = min(right - left, top - bottom)
                widest = size if widest is None else max(widest, size)
        return widest

    def cuts(layer, x, y):
        best, distance = None, 2.0
        for via_x, via_y, count in vias.get((net, layer), []):
            if abs(via_x - x) + abs(via_y - y) < distance:
                best, distance = count, abs(via_x - x) + abs(via_y - y)
        return best

    # Segment drops; wires of instances (pin shapes) have no supply shape and take the narrowest width
    # of their layer among the layout's own wires
    narrowest = {}
    for (shape_net, layer), boxes in wires.items():
        if shape_net == net:
            narrowest[layer] = min(min(right - left, top - bottom) for left, bottom, right, top in boxes)
    graph = collections.defaultdict(list)
    reader = csv.reader(current_file)
    if next(reader, None) is None:
        fail(f"{net}.current.csv is empty")
    lines = 0
    for row in reader:
        if len(row) != 7:
            fail(f"unparsed line in {net}.current.csv: {row}")
        lines += 1
        layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], \
            float(row[4]), float(row[5]), float(row[6])
        if abs(x0 - worst_x) > 150 or abs(y0 - worst_y) > 150:
            continue
        if layer0 == layer1:
            size = width(layer0, x0, y0, x1, y1) or narrowest.get(layer0)
            if size is None:
                fail(f"no width for a {layer0} segment at ({x0}, {y0})")
            resistance = resistances[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / size
            kind = layer0
        else:
            lower = min(layer0, layer1, key=LAYERS.index)
            count = cuts(lower, x0, y0) or cuts(lower, x1, y1) or 1
            resistance = resistances["V" + lower[1:]] / count
            kind = "V" + lower[1:]
        node0, node1 = (layer0, x0, y0), (layer1, x1, y1)
        graph[node0].append((node1, current * resistance, kind))
        graph[node1].append((node0, current * resistance, kind))

    starts = [node for node in graph if abs(node[1] - worst_x) < 0.01 and abs(node[2] - worst_y) <= near]
    if not starts:
        # A standard cell draws its current from the rails under it
        starts = [node for node in graph if node[0] == "M1" and abs(node[1] - worst_x) <= 0.6
                  and abs(node[2] - worst_y) <= 0.6]
    if not starts:
        fail(f"no segment at ({worst_x}, {worst_y})")
    distance = {node: 0.0 for node in starts}
    previous = {}
    queue = [(0.0, node) for node in starts]
    while queue:
        total, node = heapq.heappop(queue)
        if total > distance[node]:
            continue
        for other, drop, kind in graph[node]:
            if total + drop < distance.get(other, float("inf")):
                distance[other] = total + drop
                previous[other] = (node, kind, drop)
                heapq.heappush(queue, (total + drop, other))

    # The nearest feed point by summed drop
    ends = [node for node in distance for layer, left, bottom, right, top in sources
            if node[0] == layer and left - 1e-3 <= node[1] <= right + 1e-3 and bottom - 1e-3 <= node[2] <= top + 1e-3]
    if not ends:
        fail("no feed point is reached from the worst node")
    end = min(ends, key=lambda node: distance[node])
    shares = collections.Counter()
    node = end
    while node in previous:
        node, kind, drop = previous[node]
        shares[kind] += drop
    path_mv = 1000 * sum(shares.values())

    print(f"{net}: {drop_mv} mV reported at {instance} ({worst_x}, {worst_y}); {lines} segments read")
    print(f"path to the feed point at ({end[1]}, {end[2]}): {path_mv:.2f} mV")
    print()
    print("=====  ========  =====")
    print("Level  Drop, mV  Share")
    print("=====  ========  =====")
    for kind, drop in sorted(shares.items(), key=lambda item: -item[1]):
        print(f"{kind:5s}  {1000 * drop:8.2f}  {100 * drop / sum(shares.values()):4.1f}%")
    print("=====  ========  =====")
    print(f"the path's sum is {100 * (path_mv - drop_mv) / drop_mv:+.0f}% from the reported drop")


if __name__ == "__main__":
    main()
