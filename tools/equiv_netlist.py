# ---------------------------------------------------------------
# equiv_netlist.py : netlist copy for the equivalence check
# ---------------------------------------------------------------
import argparse
import re
import sys

INSTANCE   = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def drop_outputs(text, ports):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    opening = header.index("(") + 1
    names = [name.strip() for name in header[opening:-2].split(",")]
    missing = sorted(set(ports) - set(names))
    if missing:
        fail(f"no port {' '.join(missing)} in the module header")
    kept = [name for name in names if name not in ports]
    header = header[:opening] + ",\n    ".join(kept) + ");"

    # The port's driver stays, on a net that nothing reads
    for port in ports:
        pattern = rf"^(\s*)output((?:\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;)"
        body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"{port} is not declared as an output")
    return header + body


def swap_pins(text, cell, first, second):
    target = next((found for found in INSTANCE.finditer(text) if found.group(1) == cell), None)
    if target is None:
        fail(f"no instance of {cell}")
    pins = dict(CONNECTION.findall(target.group(3)))
    for name in (first, second):
        if name not in pins or "{" in pins[name]:
            fail(f"{target.group(2)} has no single-bit pin {name}")

    print(f"equiv_netlist: {target.group(2)}: {first} on {pins[second].strip()}, {second} on {pins[first].strip()}")
    connections = CONNECTION.sub(
        lambda pin: f".{pin.group(1)}({pins[second] if pin.group(1) == first else pins[first]})"
                    if pin.group(1) in (first, second) else pin.group(0),
        target.group(3))
    return text[:target.start(3)] + connections + text[target.end(3):]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--out", required=True)
parser.add_argument("--drop", action="append", default=[], metavar="PORT")
parser.add_argument("--swap", nargs=3, metavar=("CELL", "PIN", "PIN"))
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

if arguments.drop:
    text = drop_outputs(text, arguments.drop)
if arguments.swap:
    text = swap_pins(text, *arguments.swap)

with open(arguments.out, "w") as copy:
    copy.write(text)
