#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ---------------------------------------------------------------
import argparse
import glob
import os
import re
import sys
import tomllib


# ===============================================================
# Readers
# ===============================================================

def tcl_list(text):
    """Split a Tcl list, keeping braced groups as nested Python lists."""
    items, word, depth, stack = [], "", 0, []
    current = items
    for char in text:
        if char == "{":
            if word:
                current.append(word)
                word = ""
            stack.append(current)
            current.append([])
            current = current[-1]
        elif char == "}":
            if word:
                current.append(word)
                word = ""
            current = stack.pop()
        elif char.isspace():
            if word:
                current.append(word)
                word = ""
        else:
            word += char
    if word:
        current.append(word)
    return items


class Settings(dict):
    """Plain 'set name value' lines of a flow settings file, read as a word or as a list."""

    def __init__(self, *paths):
        super().__init__()
        for path in paths:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
                    if match and not match.group(2).startswith("["):
                        self[match.group(1)] = match.group(2)

    def word(self, name):
        text = self[name]
        return text[1:-1] if text.startswith("{") and text.endswith("}") else text

    def number(self, name):
        return float(self.word(name))

    def items(self, name):
        value = tcl_list(self[name])
        return value[0] if len(value) == 1 and isinstance(value[0], list) else value


def read_lef_masters(paths):
    """Size and signal pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["pins"].pop(pin, None)
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages, special wires and net connections of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "placement_blockages": [], "layer_blockages": [], "special": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    design["rows"] = [(x0 / scale, y / scale, x1 / scale, (y + pitch) / scale) for x0, y, x1 in rows]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "box": None, "at": None, "orient": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.match(r"-?\d+$", value)]
                pin["box"] = tuple(value / scale for value in numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                pin["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                pin["orient"] = words[index + 5]
        design["pins"][unescape(words[1])] = pin

    for statement in section("BLOCKAGES").split(";"):
        words = statement.split()
        numbers = [int(value) for value in words if re.match(r"-?\d+$", value)]
        if "RECT" not in words or len(numbers) < 4:
            continue
        box = tuple(value / scale for value in numbers[-4:])
        if words[:2] == ["-", "PLACEMENT"]:
            design["placement_blockages"].append(box)
        elif words[:2] == ["-", "LAYER"]:
            design["layer_blockages"].append((words[2], box))

    for statement in section("SPECIALNETS").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width // 2
            box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                   max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
            design["special"].append((layer, tuple(value / scale for value in box)))

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][name] = [(unescape(owner), unescape(pin)) for owner, pin in terms]
    return design


# ===============================================================
# Checks
# ===============================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {label}{'  (' + detail + ')' if detail else ''}")
        if not passed:
            self.failures += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def core_box(design, masters):
    """Rows and the macros that cut them span the core."""
    boxes = list(design["rows"])
    boxes += [component_box(c, masters) for c in design["components"].values()
              if c["at"] and masters[c["master"]]["class"] == "BLOCK"]
    if not design["rows"]:
        raise ValueError("no rows in the DEF")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, masters):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    return used / core_area


def cell_area(design, masters):
    """Standard cells and taps, for the outline's cell_area at RTL freeze."""
    return sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in design["components"].values() if masters[c["master"]]["class"] != "BLOCK")


def pin_edge(pin, die):
    x, y = pin["at"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else 0


def trace_chains(design, masters, count, report):
    """Follow scan_in[k] through scan flops, buffers, lockup latches and blocks to scan_out[k]."""
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "OUTPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(design["components"].get(owner, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def next_stop(net):
        """The next chain element behind a net, through the buffers and inverters (any cell of one input
        and one output) that repair put in."""
        frontier, seen = [net], {net}
        for _ in range(16):
            following = []
            for current in frontier:
                for owner, pin in loads.get(current, []):
                    if owner == "PIN":
                        if pin.startswith("scan_out["):
                            return ("PIN", pin)
                        continue
                    master = design["components"][owner]["master"]
                    if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D") \
                            or (masters[master]["class"] == "BLOCK" and pin.startswith("scan_in[")):
                        return (owner, pin)
                    pins = masters[master]["pins"]
                    outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
                    if len(pins) == 2 and len(outputs) == 1:
                        output = net_of.get((owner, outputs[0]))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return None

    chained = set()
    for index in range(count):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        flops = 0
        ended = None
        while net is not None:
            stop = next_stop(net)
            if stop is None:
                break
            owner, pin = stop
            if owner == "PIN":
                ended = pin
                break
            master = design["components"][owner]["master"]
            if master.startswith("SDF"):
                if owner in chained:
                    break
                chained.add(owner)
                flops += 1
                net = net_of.get((owner, "QN"))
            elif master.startswith("DLL"):
                net = net_of.get((owner, "Q"))
            else:
                net = net_of.get((owner, pin.replace("scan_in", "scan_out")))
        report.check(ended == f"scan_out[{index}]", f"chain {index} connected",
                     f"{flops} flops, ends at {ended or 'nothing'}")
    scan_flops = {name for name, c in design["components"].items()
                  if c["master"].startswith("SDF") and not name.startswith("spare_")}
    report.check(scan_flops <= chained, "every scan flop in a chain",
                 f"{len(scan_flops - chained)} of {len(scan_flops)} outside")


def check_tile(design, scan_design, masters, settings, limits, report):
    die = design["die"]
    core = core_box(design, masters)

    target = settings.number("utilization")
    scan_use = utilization(scan_design, masters)
    report.check(abs(scan_use - target) <= 0.03, "scan netlist utilization near the target",
                 f"{100 * scan_use:.1f} % against {100 * target:.0f} %, cells {cell_area(scan_design, masters):.0f} um2")
    placed_use = utilization(design, masters)
    spares = {name: c for name, c in design["components"].items() if name.startswith("spare_")}
    without = {"components": {name: c for name, c in design["components"].items() if name not in spares}}
    without.update({key: value for key, value in design.items() if key != "components"})
    report.check(placed_use <= target + 0.12, "placed utilization leaves room for the tree and routing",
                 f"{100 * placed_use:.1f} %, {100 * utilization(without, masters):.1f} % without "
                 f"{len(spares)} spare cells")

    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    report.check(len(macros) > 0, "macros present", f"{len(macros)}")
    bad = [name for name, c in macros.items() if c["orient"] not in ("N", "FN")]
    report.check(not bad, "macros at R0 or MY", ", ".join(bad[:4]))
    lanes = {}
    for name, component in macros.items():
        found = re.search(settings.word("lane_pattern"), name)
        box = component_box(component, masters)
        pin_x = box[2] if component["orient"] == "FN" else box[0]
        lanes.setdefault(found.group(1) if found else "?", []).append((pin_x, box))
    orients = {name: c["orient"] for name, c in macros.items()}
    shapes = set()
    for lane, members in lanes.items():
        names = [name for name in macros if (re.search(settings.word("lane_pattern"), name) or [None, "?"])[1] == lane]
        shapes.add((len({round(pin_x, 3) for pin_x, box in members}), len({orients[name] for name in names})))
    columns_ok = len(shapes) == 1 and all(edges == turns for edges, turns in shapes)
    report.check("?" not in lanes and columns_ok, "each lane's macros in one column for each orientation",
                 f"{len(lanes)} lanes, {', '.join(f'{edges} column(s)' for edges, turns in shapes)}")
    east = sorted(max(box[2] for pin_x, box in members) for members in lanes.values())
    report.check(all(edge < core[2] - settings.number("band_width") + 0.5 for edge in east),
                 "lane columns west of the spine band")

    pin_layer = settings.word("pin_layer")
    misplaced = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and (pin["at"] is None or pin_edge(pin, die) != "east" or pin["layer"] != pin_layer)]
    report.check(not misplaced, f"all pins on the east edge on {pin_layer}", ", ".join(misplaced[:4]))
    clock = design["pins"].get(settings.word("clock_port"))
    middle = (die[1] + die[3]) / 2
    report.check(clock is not None and clock["at"] and abs(clock["at"][1] - middle) <= 1.0,
                 "clock pin at the middle of the east edge",
                 f"y {clock['at'][1]:.2f} against {middle:.2f}" if clock and clock["at"] else "missing")


def check_cluster(design, masters, settings, limits, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.check(aspect <= settings.number("max_aspect"), "cluster aspect",
                 f"{width:.1f} x {height:.1f} um, {aspect:.3f}")

    tiles = {name: c for name, c in design["components"].items() if c["master"] == settings.word("tile_master")}
    report.check(len(tiles) == 4, "four tiles", f"{len(tiles)}")
    columns = {}
    for name, component in tiles.items():
        found = re.search(settings.word("tile_pattern"), name)
        if not found:
            report.check(False, f"tile {name} named by its corner")
            continue
        row, column = found.groups()
        expected = "N" if column == "w" else "FN"
        report.check(component["orient"] == expected, f"{name} orientation",
                     f"{component['orient']} against {expected}")
        columns.setdefault(column, {})[row] = component_box(component, masters)
    spine = []
    for column, rows in sorted(columns.items()):
        if set(rows) != {"s", "n"}:
            report.check(False, f"column {column} holds a south and a north tile")
            continue
        gap = rows["n"][1] - rows["s"][3]
        report.check(0 <= gap <= 12.0, f"channel of column {column}", f"{gap:.2f} um")
        spine.append(rows["s"][2] if column == "w" else rows["s"][0])
    if len(spine) != 2:
        report.check(False, "spine between the tile columns")
        return
    spine_west, spine_east = sorted(spine)
    spine_mid = (spine_west + spine_east) / 2

    keep_w, keep_h = (float(value) for value in settings.items("keepout_size"))
    centre_x = spine_mid - settings.number("keepout_west")
    centre_y = settings.number("keepout_rise") * height
    expected = (centre_x - keep_w / 2, centre_y - keep_h / 2, centre_x + keep_w / 2, centre_y + keep_h / 2)
    near = lambda box: all(abs(a - b) <= 0.5 for a, b in zip(box, expected))
    blockage = [box for box in design["placement_blockages"] if near(box)]
    report.check(bool(blockage), "keep-out placement blockage",
                 "at " + ", ".join(f"{value:.1f}" for value in expected))
    layers = {layer for layer, box in design["layer_blockages"] if near(box)}
    wanted = set(settings.items("keepout_layers"))
    report.check(wanted <= layers, "keep-out routing blockage on " + " ".join(sorted(wanted)),
                 "missing " + " ".join(sorted(wanted - layers)) if wanted - layers else "")
    inside = [name for name, c in design["components"].items()
              if c["at"] and overlaps(component_box(c, masters), expected)]
    report.check(not inside, "keep-out free of cells", ", ".join(inside[:4]))
    wires = [layer for layer, box in design["special"]
             if layer in wanted and overlaps(box, expected)]
    report.check(not wires, "keep-out free of supply wires below M8", f"{len(wires)} shapes")

    def matches(name, patterns):
        return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), re.sub(r"\[\d+\]$", "", name))
                   or re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)
    layers_allowed = set(settings.items("pin_layers"))
    for edge, key in (("south", "south_pins"), ("north", "north_pins")):
        names = [name for name in design["pins"] if matches(name, settings.items(key))]
        wrong = [name for name in names if design["pins"][name]["at"] is None
                 or pin_edge(design["pins"][name], die) != edge
                 or not spine_west <= design["pins"][name]["at"][0] <= spine_east
                 or design["pins"][name]["layer"] not in layers_allowed]
        report.check(names and not wrong, f"{edge} pins within the spine", f"{len(names)} pins" +
                     (", wrong: " + ", ".join(wrong[:4]) if wrong else ""))
    clock = design["pins"].get(settings.word("clock_port"))
    report.check(clock is not None and clock["at"] and pin_edge(clock, die) == "south"
                 and abs(clock["at"][0] - spine_mid) <= 1.0, "clock pin at the south centre")


def check_layers(design, settings, limits, report):
    top = limits.get("routing", {}).get("top_layer")
    top_supply = limits.get("routing", {}).get("top_supply_layer")
    signal_top = settings.word("signal_layers").split("-")[1]
    clock_top = settings.word("clock_layers").split("-")[1]
    report.check(top is not None and layer_number(signal_top) <= layer_number(top)
                 and layer_number(clock_top) <= layer_number(top),
                 "flow's routing layers within the limit", f"signals to {signal_top}, clocks to {clock_top}, limit {top}")
    pins = [name for name, pin in design["pins"].items()
            if pin["layer"] and layer_number(pin["layer"]) > layer_number(top or "M0")
            and pin["use"] == "SIGNAL"]
    report.check(not pins, "signal pins within the top layer", ", ".join(pins[:4]))
    supply = {layer for layer, box in design["special"]}
    high = [layer for layer in supply if layer_number(layer) > layer_number(top_supply or "M0")]
    report.check(not high, "supply wires within the top supply layer", " ".join(sorted(high)))


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["tile", "cluster"])
    parser.add_argument("--results", help="the level's layout folder (default build/LEVEL)")
    parser.add_argument("--placed", help="placed DEF (default RESULTS/6_place.def)")
    parser.add_argument("--scan", help="DEF of the scan netlist before placement (default RESULTS/3_scan_swap.def)")
    parser.add_argument("--views", default="build/tile", help="folder of the tile's LEF, for the cluster")
    args = parser.parse_args()

    results = args.results or f"build/{args.level}"
    placed_path = args.placed or os.path.join(results, "6_place.def")
    scan_path = args.scan or os.path.join(results, "3_scan_swap.def")
    report = Report()
    try:
        settings = Settings("flow/common/cluster_shape.tcl", f"flow/{args.level}/settings.tcl")
        with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
        if args.level == "cluster":
            lefs.append(os.path.join(args.views, "npe_tile.lef"))
        masters = read_lef_masters(lefs)
        design = read_def(placed_path)
        missing = {c["master"] for c in design["components"].values()} - set(masters)
        if missing:
            raise ValueError("masters without a LEF: " + " ".join(sorted(missing)))
        unplaced = [name for name, c in design["components"].items() if c["at"] is None]
        report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")

        if args.level == "tile":
            scan_design = read_def(scan_path)
            check_tile(design, scan_design, masters, settings, limits, report)
        else:
            check_cluster(design, masters, settings, limits, report)
        chains = sorted(int(spec[0]) for spec in settings.items("scan_chains"))
        if args.level == "cluster":
            chains = list(range(max(chains) + 1))
        report.check(chains == list(range(len(chains))), "chain indexes run from 0", f"{len(chains)} chains")
        trace_chains(design, masters, len(chains), report)
        check_layers(design, settings, limits, report)
    except (OSError, KeyError, ValueError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR  {args.level}: cannot check: {error!r}")
        return 2

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
