"""Standard cells by unit from the Yosys statistics of the hierarchical synthesis.

usage: python3 flow/cells_by_unit.py reports/asap7/sce/hier/synth_stat.txt [flat synth_stat.txt]
"""

import re
import sys

# the specification's estimates for all copies of a unit: eight lanes, two requantizers
ESTIMATES = [
    ("sce_lane", "lanes", 8 * 3600),
    ("sce_fetch", "fetch", 5000),
    ("sce_sequencer", "sequencer", 2000),
    ("sce_act_unpack", "activation unpacker", 1800),
    ("sce_wgt_unpack", "weight unpacker", 1000),
    ("sce_requant", "requantizers", 2 * 1600),
    ("sce_out_pack", "output packer", 3000),
    ("sce_cfg", "control", 2000),
    ("wrappers", "wrappers", 400),
    ("sce", "top level", 0),
]
WRAPPERS = ("sce_sram_256x64", "sce_sram_256x32", "sce_sram_256x128", "sce_clock_gate", "sce_sync", "sce_reset_sync")


def modules(path):
    """{module instance name: standard cells}, macros left out."""
    found, name = {}, None
    with open(path) as stat:
        for line in stat:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"=== (\S+) ===", line)
            if header:
                name = header.group(1)
                found[name] = 0
                continue
            row = re.match(r"\s+(\d+)\s+[\d.]+(?:E[+-]\d+)?\s+(\w+)$", line)
            if name and row and row.group(2) != "cells" and not row.group(2).startswith("fakeram"):
                found[name] += int(row.group(1))
    if not found:
        sys.exit(f"no module statistics in {path}")
    return found


def main():
    counts, instances = {}, {}
    for name, cells in modules(sys.argv[1]).items():
        base = name.split("$")[0].lstrip("\\")
        unit = "wrappers" if base in WRAPPERS else base
        if unit not in (entry[0] for entry in ESTIMATES):
            sys.exit(f"module {name} belongs to no unit of the estimate")
        counts[unit] = counts.get(unit, 0) + cells
        instances[unit] = instances.get(unit, 0) + 1
    print(f"{'unit':<22}{'instances':>10}{'estimate':>10}{'measured':>10}{'ratio':>8}")
    total_estimate = total = 0
    for unit, label, estimate in ESTIMATES:
        measured = counts.get(unit, 0)
        total_estimate += estimate
        total += measured
        ratio = f"{measured / estimate:.2f}" if estimate else "-"
        print(f"{label:<22}{instances.get(unit, 0):>10}{estimate:>10}{measured:>10}{ratio:>8}")
    print(f"{'total':<22}{'':>10}{total_estimate:>10}{total:>10}{total / total_estimate:>8.2f}")
    if len(sys.argv) > 2:
        flat = sum(modules(sys.argv[2]).values())
        print(f"flat synthesis, standard cells: {flat}")


if __name__ == "__main__":
    main()
