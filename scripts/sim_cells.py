#!/usr/bin/env python3
# ---------------------------------------------------------------
# sim_cells.py : four-state cell models for netlist simulation
# ---------------------------------------------------------------
"""Usage: sim_cells.py --models RAW.v --out CELLS.v LIBERTY...

RAW.v holds the synthesis tool's delay-free models of the kit's cells. The
combinational ones are kept as they are. Registers and latches are rewritten
so that a clock or enable at X or Z leaves the state unknown unless it would
not change, and clock gates, which RAW.v lacks, are written from the Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);\s*$(.*?)^endmodule\s*$", re.S | re.M)
EDGE = re.compile(r"^\s*always @\((posedge|negedge) (\w+)\)\s*\n\s*(\w+) <= (.+?);\s*$", re.M)
LATCH = re.compile(r"^\s*always @\*\s*\n\s*if \((!?)(\w+)\) (\w+) = (.+?);\s*$", re.M)

# ===============================================================
# Templates
# ===============================================================

# A clean edge loads the next state. Any other move of the clock towards its active level
# (0 to X, X to 1 for a rising edge) keeps the state only where the next state equals it.
EDGE_BODY = """\
  reg {clock}_last;
  wire {state}_next = {expression};
  always @({clock}) begin
    if ({clock}_last === 1'b{idle} && {clock} === 1'b{active})
      {state} <= {state}_next;
    else if ({clock}_last !== 1'b{active} && {clock} !== 1'b{idle} && {clock}_last !== {clock})
      {state} <= ({state} === {state}_next) ? {state} : 1'bx;
    {clock}_last = {clock};
  end
"""

# Non-blocking, so that a register clocked by the closing edge still sees the old value
LATCH_BODY = """\
  wire {state}_next = {expression};
  always @({clock} or {state}_next) begin
    if ({clock} === 1'b{active})
      {state} <= {state}_next;
    else if ({clock} !== 1'b{idle})
      {state} <= ({state} === {state}_next) ? {state} : 1'bx;
  end
"""

CLOCK_GATE = """\
module {name}(GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable_latched;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latched <= ENA | SE;
    else if (CLK !== 1'b1)
      enable_latched <= (enable_latched === (ENA | SE)) ? enable_latched : 1'bx;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def rewrite_register(body):
    """The body with its register or latch in four-state form, or None where it has another form."""
    edges = EDGE.findall(body)
    latches = LATCH.findall(body)
    if len(edges) + len(latches) != 1 or body.count("always") != 1:
        return None
    if edges:
        edge, clock, state, expression = edges[0]
        active, idle = ("1", "0") if edge == "posedge" else ("0", "1")
        text = EDGE_BODY.format(clock=clock, state=state, expression=expression, active=active, idle=idle)
        return EDGE.sub(lambda _: text.rstrip("\n"), body)
    inverted, clock, state, expression = latches[0]
    active, idle = ("0", "1") if inverted else ("1", "0")
    text = LATCH_BODY.format(clock=clock, state=state, expression=expression, active=active, idle=idle)
    return LATCH.sub(lambda _: text.rstrip("\n"), body)


# ===============================================================
# Liberty clock gates
# ===============================================================

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def clock_gates(paths):
    """Names of the cells with a positive-edge, pre-control integrated clock gate, and of the others."""
    plain, other = set(), set()
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            match = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text[start:end])
            if not match:
                continue
            if match.group(1) == "latch_posedge_precontrol":
                plain.add(name)
            else:
                other.add(name)
    return plain, other


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("liberty", nargs="+", type=Path)
    args = parser.parse_args()

    text = args.models.read_text()
    modules = MODULE.findall(text)
    if not modules:
        print(f"sim_cells: no module in {args.models}", file=sys.stderr)
        return 1

    output = ["// four-state cell models, written by scripts/sim_cells.py\n"]
    counts = {"combinational": 0, "register": 0, "clock gate": 0}
    left_out = []
    names = set()
    for name, ports, body in modules:
        if "reg " in body:
            body = rewrite_register(body)
            if body is None:
                left_out.append(name)
                continue
            counts["register"] += 1
        else:
            counts["combinational"] += 1
        names.add(name)
        output.append(f"module {name}({ports});{body}endmodule\n")

    gates, other_gates = clock_gates(args.liberty)
    for name in sorted(gates - names):
        output.append(CLOCK_GATE.format(name=name))
        counts["clock gate"] += 1
    left_out += sorted(other_gates - names)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(output))
    print("sim_cells: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    if left_out:
        print(f"sim_cells: no model for {len(left_out)} cells: {' '.join(left_out)}")
    if counts["register"] == 0 or counts["clock gate"] == 0:
        print("sim_cells: no register or no clock gate modelled", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
