#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_sim.py : verdict on a scan shift or four-state netlist run
# ---------------------------------------------------------------
"""Usage: check_sim.py shift LEVEL LOG NETLIST [BLOCK]
       check_sim.py four-state LEVEL LOG

shift: every chain of LEVEL is reported once and passes, the lengths add up
to the scan flops of NETLIST (with BLOCK's counted once for each instance of
it), and the bench ended with SCAN PASS.

four-state: every control output of LEVEL is reported, was sampled, was
never X or Z, and the bench ended with FOUR-STATE PASS.

Both need the closing line that the make rule appends with the simulator's
exit status and run time. A missing line, a line of the bench's own that does
not parse, an error report of the simulator or a nonzero exit fails."""

import re
import sys
from pathlib import Path

CHAINS = {"tile": 4, "cluster": 18}
BLOCKS = {"cluster": "npe_tile"}

# Control outputs by level. Response fields count while their valid is 1.
CONTROLS = {
    "tile": ["event_ready", "spike_valid", "cfg_rsp_valid", "step_ready", "step_done",
             "cfg_rsp_error", "cfg_rsp_tag"],
    "cluster": ["ingress_ready", "egress_valid", "step_ack", "apb_pready", "apb_pslverr"],
}

CHAIN_LINE = re.compile(r"chain (\d+) length (\d+|unknown) (PASS|FAIL)( .*)?")
OUTPUT_LINE = re.compile(r"output (\w+) (control|data|qualified_by_\w+) samples (\d+) unknown (\d+) "
                         r"nonzero (\d+) (PASS|FAIL|INFO)( first unknown at ([0-9.]+) ns)?")
CLOSING_LINE = re.compile(r"simulator exit (\d+) after (\d+) s")
CYCLES_LINE = re.compile(r"(shift|run) cycles (\d+)")
# Spare scan flops stand outside every chain
SCAN_CELL = re.compile(r"^\s*SDF[HL]x\w+\s+(?!spare_)\S+\s*\(", re.M)


class Failed(Exception):
    pass


def read_log(path):
    """The bench's own lines by kind, the simulator's error reports and the closing line."""
    if not path.exists():
        raise Failed(f"{path} is missing")
    found = {"chain": [], "output": [], "verdict": [], "cycles": [], "closing": [], "error": [], "bench": []}
    for line in path.read_text(errors="replace").splitlines():
        text = line.strip()
        if text.startswith("chain "):
            match = CHAIN_LINE.fullmatch(text)
            if not match:
                raise Failed(f"unparsed line: {text!r}")
            found["chain"].append(match)
        elif text.startswith("output "):
            match = OUTPUT_LINE.fullmatch(text)
            if not match:
                raise Failed(f"unparsed line: {text!r}")
            found["output"].append(match)
        elif text in ("SCAN PASS", "SCAN FAIL", "FOUR-STATE PASS", "FOUR-STATE FAIL"):
            found["verdict"].append(text)
        elif CYCLES_LINE.fullmatch(text):
            found["cycles"].append(int(CYCLES_LINE.fullmatch(text).group(2)))
        elif text.startswith("simulator exit"):
            match = CLOSING_LINE.fullmatch(text)
            if not match:
                raise Failed(f"unparsed line: {text!r}")
            found["closing"].append((int(match.group(1)), int(match.group(2))))
        elif re.match(r"(ERROR|FATAL|Error|Fatal)\b", text) or re.search(r"\berror:", text):
            found["error"].append(text)
        elif re.match(r"(STATUS|ID) read|ingress_ready rose", text):
            found["bench"].append(text)
    if len(found["closing"]) != 1:
        raise Failed("no closing line with the simulator's exit and run time")
    return found


def count_scan_flops(path):
    if not path.exists():
        raise Failed(f"{path} is missing")
    return len(SCAN_CELL.findall(path.read_text()))


def count_instances(path, module):
    return len(re.findall(rf"^\s*{module}\s+\S+\s*\(", path.read_text(), re.M))


# ===============================================================
# Shift
# ===============================================================

def check_shift(level, log, netlist, block):
    found = read_log(log)
    misses = []
    chains = {}
    for match in found["chain"]:
        index = int(match.group(1))
        if index in chains:
            misses.append(f"chain {index} reported twice")
        chains[index] = match

    print(f"{level} scan shift, {log}")
    print(f"  {'chain':>5}  {'length':>7}  result")
    total = 0
    for index in range(CHAINS[level]):
        match = chains.get(index)
        if match is None:
            misses.append(f"chain {index} not reported")
            print(f"  {index:>5}  {'-':>7}  missing")
            continue
        length, result, detail = match.group(2), match.group(3), (match.group(4) or "").strip()
        print(f"  {index:>5}  {length:>7}  {result} {detail}")
        if result != "PASS" or length == "unknown":
            misses.append(f"chain {index} failed: {detail}")
        else:
            total += int(length)
    extra = sorted(set(chains) - set(range(CHAINS[level])))
    if extra:
        misses.append(f"chains {extra} are not chains of the {level}")

    flops = count_scan_flops(netlist)
    if block is not None:
        instances = count_instances(netlist, BLOCKS[level])
        block_flops = count_scan_flops(block)
        print(f"  scan flops: {flops} in {netlist.name}, {instances} x {block_flops} in {block}")
        flops += instances * block_flops
    else:
        print(f"  scan flops: {flops} in {netlist}")
    print(f"  chain lengths add up to {total} of {flops} scan flops")
    if total != flops:
        misses.append(f"chains hold {total} of {flops} scan flops")
    if flops == 0:
        misses.append("the netlist holds no scan flop")
    return finish(level, "scan shift", found, "SCAN PASS", misses)


# ===============================================================
# Four states
# ===============================================================

def check_four_state(level, log):
    found = read_log(log)
    misses = []
    outputs = {}
    for match in found["output"]:
        outputs.setdefault(match.group(1), []).append(match)

    print(f"{level} four-state reset, {log}")
    print(f"  {'output':<14} {'kind':<28} {'samples':>7} {'unknown':>7} {'nonzero':>7}  result")
    for name in sorted(outputs, key=lambda name: (name not in CONTROLS[level], name)):
        for match in outputs[name]:
            kind, samples, unknown, nonzero, result = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                       int(match.group(5)), match.group(6))
            note = f" (first at {match.group(8)} ns)" if match.group(8) else ""
            print(f"  {name:<14} {kind:<28} {samples:>7} {unknown:>7} {nonzero:>7}  {result}{note}")
            judged = kind != "data"
            if judged and (samples == 0 or unknown != 0 or result != "PASS"):
                misses.append(f"{name} unknown in {unknown} of {samples} samples")
            if not judged and result != "INFO":
                misses.append(f"{name} is data and got {result}")
    for name in CONTROLS[level]:
        if not any(match.group(2) != "data" for match in outputs.get(name, [])):
            misses.append(f"control output {name} not reported")
    for line in found["bench"]:
        print(f"  {line}")
    return finish(level, "four-state reset", found, "FOUR-STATE PASS", misses)


# ===============================================================
# Verdict
# ===============================================================

def finish(level, check, found, passing, misses):
    status, seconds = found["closing"][0]
    cycles = found["cycles"][0] if found["cycles"] else None
    if status != 0:
        misses.append(f"simulator exit {status}")
    if found["verdict"] != [passing]:
        misses.append(f"bench verdict {found['verdict'] or 'missing'}")
    if cycles is None:
        misses.append("no cycle count")
    for line in found["error"][:10]:
        misses.append(f"simulator: {line}")
    print(f"  {cycles} cycles, {seconds} s")
    for miss in misses:
        print(f"  MISS {miss}")
    print(f"{'PASS' if not misses else 'FAIL'} {level} {check}")
    return 0 if not misses else 1


def main(argv):
    try:
        if len(argv) in (5, 6) and argv[1] == "shift" and argv[2] in CHAINS:
            block = Path(argv[5]) if len(argv) == 6 else None
            if (block is None) != (argv[2] not in BLOCKS):
                print(__doc__)
                return 2
            return check_shift(argv[2], Path(argv[3]), Path(argv[4]), block)
        if len(argv) == 4 and argv[1] == "four-state" and argv[2] in CONTROLS:
            return check_four_state(argv[2], Path(argv[3]))
        print(__doc__)
        return 2
    except Failed as error:
        print(f"FAIL {argv[2]}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
