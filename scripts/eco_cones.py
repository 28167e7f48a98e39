#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_cones.py : functional patch as edits of a routed netlist
# ---------------------------------------------------------------
"""Write the edits that carry a resynthesized scope into a routed netlist.

Usage: eco_cones.py --old SYNTH.v --new SYNTH.v --routed FINAL.v --scope u_apb. --lef F.lef ...
                    --prefix eco1_ --tcl EDITS.tcl --report REPORT.txt

A register of the scope has changed where the fan-in cone of its data input differs between the
old and the new synthesized netlist, compared by cell function (drive and threshold flavour
aside) back to registers, ports and macros. A register that only the new netlist holds is new.
The cones of changed and new registers are copied from the new netlist, their inputs joined to
the routed netlist's nets by register and port name, the data pins of those registers moved onto
them, and every gate of the routed netlist that then drives nothing is removed. New registers
take their scan twin and are put into the scan chain ahead of the scope's first register. The
edits are written as a Tcl script for the layout database. Exits 1 on anything it cannot map."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SYMMETRIC = re.compile(r"^(AOI?\d+|OAI?\d+|N?AND\d|N?OR\d|XN?OR\d)$")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"FAIL  {path}: no module")
        body = module.group(3)
        for kind, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|wire|inout)\b", statement):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"FAIL  {path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                if net:
                    pins[pin] = net.strip().lstrip("\\").strip()
            if master not in directions:
                raise SystemExit(f"FAIL  {path}: no LEF for {master} ({name})")
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name])) or self.cells[name].startswith(("npe_tile", "fakeram"))

    def registers(self):
        return {REGISTER_SUFFIX.sub("", name): name for name in self.cells if SEQUENTIAL.match(self.cells[name])}

    def outputs_of(self, name):
        master = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items() if self.directions[master].get(pin) == "OUTPUT"]

    def inputs_of(self, name):
        master = self.cells[name]
        return [(pin, net) for pin, net in sorted(self.pins[name].items())
                if self.directions[master].get(pin) != "OUTPUT"]


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def function(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", master)


def signature(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    if net in netlist.inputs:
        result = f"port:{net}"
    elif net not in netlist.drivers:
        result = f"open:{net}" if not re.match(r"\d+'b\d", net) else f"const:{net}"
    else:
        cell, pin = netlist.drivers[net]
        if netlist.is_register(cell):
            result = f"reg:{REGISTER_SUFFIX.sub('', cell)}/{pin}"
        else:
            kind = function(netlist.cells[cell])
            inputs = netlist.inputs_of(cell)
            if SYMMETRIC.match(kind):
                # AND-OR and OR-AND gates: inputs of a group, and groups, may be swapped
                groups = defaultdict(list)
                for p, n in inputs:
                    groups[p.rstrip("0123456789")].append(signature(netlist, n, memo))
                parts = sorted("(" + ",".join(sorted(group)) + ")" for group in groups.values())
            else:
                parts = [f"{p}={signature(netlist, n, memo)}" for p, n in inputs]
            result = f"{kind}.{pin}({','.join(parts)})"
    memo[net] = result
    return result


def cone(netlist, net, cells):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in netlist.inputs or net not in netlist.drivers:
            continue
        cell, _ = netlist.drivers[net]
        if netlist.is_register(cell) or cell in cells:
            continue
        cells.add(cell)
        stack.extend(n for _, n in netlist.inputs_of(cell))


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", help="file for the names that the frozen start loses or gains")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    old_registers = old.registers()
    new_registers = new.registers()
    routed_registers = routed.registers()

    # Changed and new registers of the scope
    old_memo, new_memo = {}, {}
    changed, added = [], []
    for base, name in sorted(new_registers.items()):
        if not base.startswith(args.scope):
            continue
        if base not in old_registers:
            added.append(base)
            continue
        if base not in routed_registers:
            raise SystemExit(f"FAIL  {base} is in both synthesized netlists but not in the routed one")
        if signature(new, new.pins[name]["D"], new_memo) != signature(old, old.pins[old_registers[base]]["D"], old_memo):
            changed.append(base)
    removed_registers = [base for base in old_registers if base.startswith(args.scope) and base not in new_registers]
    if removed_registers:
        raise SystemExit(f"FAIL  registers that the new netlist drops are not handled: {removed_registers}")
    if not changed and not added:
        raise SystemExit("FAIL  no register of the scope has changed")

    # Cones of the new netlist
    copied = set()
    for base in changed + added:
        cone(new, new.pins[new_registers[base]]["D"], copied)

    lines = ["# Generated by scripts/eco_cones.py; do not edit", "",
             "set block [ord::get_db_block]", "set db    [ord::get_db]", ""]
    net_map = {}
    made_nets = []

    def routed_net(net):
        """The routed netlist's net for a net at the edge of a copied cone."""
        if net in net_map:
            return net_map[net]
        if net in new.inputs:
            loads = [cell for cell, _ in routed.loads.get(net, [])]
            buffers = [cell for cell in loads if routed.cells[cell].startswith(("BUF", "HB")) and len(loads) == 1]
            if buffers:
                target = routed.pins[buffers[0]]["Y"]
            else:
                target = args.prefix + "port_" + re.sub(r"\W", "_", net)
                lines.append(f"set net [odb::dbNet_create $block {tcl_name(target)}]")
                lines.append(f"set buffer [odb::dbInst_create $block [$db findMaster {args.port_buffer}] "
                             f"{tcl_name(args.prefix + 'input_' + re.sub(chr(92) + 'W', '_', net))}]")
                lines.append(f"[$buffer findITerm A] connect [$block findNet {tcl_name(net)}]")
                lines.append("[$buffer findITerm Y] connect $net")
                made_nets.append(target)
            net_map[net] = target
            return target
        cell, pin = new.drivers[net]
        if new.is_register(cell):
            base = REGISTER_SUFFIX.sub("", cell)
            if base in added:
                target = args.prefix + "q_" + re.sub(r"\W", "_", base)
            elif base in routed_registers:
                target = routed.pins[routed_registers[base]].get(pin)
                if target is None:
                    raise SystemExit(f"FAIL  {routed_registers[base]} has no pin {pin}")
            else:
                raise SystemExit(f"FAIL  {cell} of the new netlist has no register in the routed one")
            net_map[net] = target
            return target
        raise SystemExit(f"FAIL  net {net} at the edge of a cone is neither a port nor a register output")

    # New nets for the copied cones and new registers
    lines.append("# Nets")
    for base in added:
        name = args.prefix + "q_" + re.sub(r"\W", "_", base)
        lines.append(f"odb::dbNet_create $block {tcl_name(name)}")
        made_nets.append(name)
    for cell in sorted(copied):
        for _, net in new.outputs_of(cell):
            name = args.prefix + re.sub(r"\W", "_", net)
            net_map[net] = name
            lines.append(f"odb::dbNet_create $block {tcl_name(name)}")
            made_nets.append(name)

    # Copied gates
    lines += ["", "# Gates of the new cones"]
    for cell in sorted(copied):
        instance = args.prefix + re.sub(r"\W", "_", cell)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {new.cells[cell]}] {tcl_name(instance)}]")
        for pin, net in sorted(new.pins[cell].items()):
            if net in net_map or net in new.inputs or net in new.drivers:
                lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(routed_net(net))}]")
            else:
                raise SystemExit(f"FAIL  pin {cell}/{pin} is on net {net}, which nothing drives")

    # New registers: the scan twin, on the clock, scan enable and chain of the scope's first register
    lines += ["", "# New registers"]
    anchor = routed_registers[min(base for base in routed_registers if base.startswith(args.scope))]
    chain_in = routed.pins[anchor]["SI"]
    for base in added:
        source = new_registers[base]
        twin = SCAN_TWIN.match(new.cells[source])
        if not twin:
            raise SystemExit(f"FAIL  {source} is a {new.cells[source]}, which has no scan twin here")
        master = f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}"
        output = args.prefix + "q_" + re.sub(r"\W", "_", base)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(source)}]")
        lines.append(f"[$inst findITerm CLK] connect [$block findNet {tcl_name(routed.pins[anchor]['CLK'])}]")
        lines.append(f"[$inst findITerm SE] connect [$block findNet {tcl_name(routed.pins[anchor]['SE'])}]")
        lines.append(f"[$inst findITerm SI] connect [$block findNet {tcl_name(chain_in)}]")
        lines.append(f"[$inst findITerm QN] connect [$block findNet {tcl_name(output)}]")
        lines.append(f"[$inst findITerm D] connect [$block findNet {tcl_name(routed_net(new.pins[source]['D']))}]")
        chain_in = output
    if added:
        lines.append(f"set pin [[$block findInst {tcl_name(anchor)}] findITerm SI]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [$block findNet {tcl_name(chain_in)}]")

    # Changed registers take the new cones
    lines += ["", "# Data inputs of the changed registers"]
    old_data = []
    for base in changed:
        register = routed_registers[base]
        old_data.append(routed.pins[register]["D"])
        target = routed_net(new.pins[new_registers[base]]["D"])
        lines.append(f"set pin [[$block findInst {tcl_name(register)}] findITerm D]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [$block findNet {tcl_name(target)}]")

    # Gates of the routed netlist that then drive nothing
    moved = {(routed_registers[base], "D") for base in changed}
    if added:
        moved.add((anchor, "SI"))
    loads = {net: [load for load in cells if load not in moved] for net, cells in routed.loads.items()}
    dead = set()
    stack = [net for net in old_data]
    if added:
        stack.append(routed.pins[anchor]["SI"])
    while stack:
        net = stack.pop()
        if net not in routed.drivers or net in routed.inputs:
            continue
        cell, _ = routed.drivers[net]
        if cell in dead or routed.is_register(cell):
            continue
        used = [load for _, out in routed.outputs_of(cell) for load in loads.get(out, []) if load[0] not in dead]
        used += [out for _, out in routed.outputs_of(cell) if out in routed.outputs]
        new_users = [out for _, out in routed.outputs_of(cell) if out in net_map.values() or out == chain_in]
        if used or new_users:
            continue
        dead.add(cell)
        stack.extend(n for _, n in routed.inputs_of(cell))
    lines += ["", "# Gates that drive nothing any more"]
    for cell in sorted(dead):
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(cell)}]")
    dead_nets = sorted({net for cell in dead for _, net in routed.outputs_of(cell)})
    for net in dead_nets:
        lines.append(f"set net [$block findNet {tcl_name(net)}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
        lines.append("    odb::dbNet_destroy $net")
        lines.append("}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"changed_registers {len(changed)}\n")
        out.write(f"added_registers   {len(added)}\n")
        out.write(f"copied_gates      {len(copied)}\n")
        out.write(f"removed_gates     {len(dead)}\n")
        out.write(f"new_nets          {len(made_nets)}\n")
        for base in changed:
            out.write(f"changed {base}\n")
        for base in added:
            out.write(f"added {base}\n")
        for cell in sorted(dead):
            out.write(f"removed {cell} {routed.cells[cell]}\n")
    if args.frozen:
        with open(args.frozen, "w") as out:
            for base in added:
                out.write(f"clock_tree {new_registers[base]}\n")
            for cell in sorted(dead):
                out.write(f"placement {cell}\n")
    print(f"eco_cones: {len(changed)} changed and {len(added)} new registers, {len(copied)} gates copied, "
          f"{len(dead)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
