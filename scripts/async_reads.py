#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")

# cells whose output bit i depends on input bit i of each data port only
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$mux", "$bwmux",
           "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_MUX_",
           "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_"}
SELECTS = {"S"}
STATE = re.compile(r"dff|DFF|dlatch|DLATCH")
ASYNC = re.compile(r"adff|aldff|dffsr|ALDFF|DFFSR|^\$_DFFE?_[NP][NP][01]")
DATA_PORTS = ("D", "EN", "E", "SRST")


# exit 2 when the check cannot run, so that a broken run never reads as a finding
def stop(message):
    print(f"async-reads: {message}", file=sys.stderr)
    sys.exit(2)


def rtl_files(folder):
    names = json.load(open(ROOT / "design.json"))["files"]
    if folder:
        return [str(Path(folder) / Path(name).name) for name in names]
    return [str(ROOT / name) for name in names]


def elaborate(files, out):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = [f"{flow_home}/platforms/asap7/verilog/{macro}.v" for macro in MACROS]
    for path in files + models:
        if not Path(path).is_file():
            stop(f"{path} not found")
    if shutil.which("yosys") is None:
        stop("yosys not found")
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
    netlist = out / "rtl.json"
    script = (f"read_slang -D SYNTHESIS --ignore-assertions --top sce {blackboxes} {' '.join(files + models)}; "
              f"hierarchy -top sce; proc; flatten; memory; opt_clean; write_json {netlist}")
    with open(out / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"yosys failed, see {out / 'yosys.log'}")
    return json.load(open(netlist))["modules"]["sce"]


def is_state(cell):
    return bool(STATE.search(cell["type"])) or not cell["type"].startswith("$")


def is_async(cell):
    return cell["type"].startswith("$") and bool(ASYNC.search(cell["type"]))


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
            best = names.get(bit)
            if best is None or (best[0] and not hidden) or (best[0] == hidden and len(label) < len(best[1])):
                names[bit] = (hidden, label)
    return {bit: label for bit, (_, label) in names.items()}


def main():
    parser = argparse.ArgumentParser(description="flip-flops that sample an asynchronously set stage")
    parser.add_argument("--rtl", help="take the design's file names from this folder")
    parser.add_argument("--out", default=str(ROOT / "build" / "async-reads"))
    parser.add_argument("--flag", default="u_cfg.u_core_reset_flag",
                        help="instance whose asynchronously set flip-flops are checked")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = elaborate(rtl_files(args.rtl), out)
    cells = module["cells"]
    names = bit_names(module)

    # drivers of every bit
    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    driver[bit] = (cell_name, port, index)

    # the flag's own flip-flops
    sources = set()
    for cell_name, cell in cells.items():
        if not is_async(cell):
            continue
        for bit in cell["connections"]["Q"]:
            if names.get(bit, "").startswith(args.flag + "."):
                sources.add(bit)
    if not sources:
        stop(f"no asynchronously set flip-flop found in {args.flag}")

    # what a bit's combinational cone reaches: the flag, and other state
    memo = {}

    def cone(bit):
        if isinstance(bit, str):
            return (False, False)
        if bit in memo:
            return memo[bit]
        if bit in sources:
            return (True, False)
        if bit not in driver:
            return (False, False)
        cell_name, port, index = driver[bit]
        cell = cells[cell_name]
        if is_state(cell):
            return (False, True)
        memo[bit] = (False, False)
        inputs = []
        width = len(cell["connections"][port])
        for in_port, bits in cell["connections"].items():
            if cell["port_directions"].get(in_port) != "input":
                continue
            if cell["type"] in BITWISE and in_port not in SELECTS and len(bits) == width:
                inputs.append(bits[index])
            elif cell["type"] == "$pmux" and in_port == "B":
                inputs.extend(bits[index::width])
            elif cell["type"] == "$pmux" and in_port == "A":
                inputs.append(bits[index])
            else:
                inputs.extend(bits)
        flag = False
        other = False
        for source in inputs:
            source_flag, source_other = cone(source)
            flag |= source_flag
            other |= source_other
        memo[bit] = (flag, other)
        return memo[bit]

    sys.setrecursionlimit(100000)
    stages = []
    readers = []
    for cell_name, cell in cells.items():
        if not is_state(cell) or not cell["type"].startswith("$"):
            continue
        q_bits = cell["connections"].get("Q", [])
        shared = [bit for port in DATA_PORTS if port != "D" for bit in cell["connections"].get(port, [])]
        for index, q_bit in enumerate(q_bits):
            if q_bit in sources:
                continue
            cone_bits = shared + [cell["connections"]["D"][index]] if "D" in cell["connections"] else shared
            flag = False
            other = False
            for bit in cone_bits:
                bit_flag, bit_other = cone(bit)
                flag |= bit_flag
                other |= bit_other
            if not flag:
                continue
            label = names.get(q_bit, f"{cell_name}[{index}]")
            (readers if other or not label.endswith("stage1") else stages).append(label)

    print(f"async-reads: {len(sources)} asynchronously set flip-flops in {args.flag}")
    for label in sorted(stages):
        print(f"synchronizer first stage: {label}")
    registers = {}
    for label in readers:
        base = re.sub(r"\[\d+\]$", "", label)
        registers[base] = registers.get(base, 0) + 1
    for base in sorted(registers):
        count = registers[base]
        print(f"reads the flag directly: {base} ({count} flip-flop{'' if count == 1 else 's'})")
    if readers:
        print(f"async-reads: FAIL, {len(readers)} flip-flops in {len(registers)} registers sample the flag between clock edges")
        return 1
    if not stages:
        print("async-reads: FAIL, no synchronizer reads the flag")
        return 1
    print("async-reads: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
