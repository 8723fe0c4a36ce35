"""Checks that the pins of a block's LEF abstract are those of its routed DEF.

usage: check_lef_pins.py LEF DEF [--supply-layers M8,M9]

Every pin must have the same name, direction, use and layers in both. A supply
pin may also have shapes in the LEF on the listed layers, where the abstract
exposes the block's own straps. Exits 1 on a mismatch.
"""

import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"direction": None, "use": None, "layers": set()}
                pins[words[1].replace("\\", "")] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                pin["layers"].add(words[1])
    return pins


def def_pins(path):
    pins = {}
    text = []
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    for entry in " ".join(text).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
        }
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--supply-layers", default="")
    arguments = parser.parse_args()
    extra = set(filter(None, arguments.supply_layers.split(",")))

    abstract = lef_pins(arguments.lef)
    routed = def_pins(arguments.def_file)
    problems = []
    for name in sorted(set(routed) - set(abstract)):
        problems.append(f"{name} is missing from the LEF")
    for name in sorted(set(abstract) - set(routed)):
        problems.append(f"{name} is in the LEF but not in the block")
    for name in sorted(set(abstract) & set(routed)):
        ours, theirs = abstract[name], routed[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                problems.append(f"{name}: {field} {ours[field]} in the LEF, {theirs[field]} in the block")
        layers = ours["layers"]
        if theirs["use"] in ("POWER", "GROUND"):
            layers = layers - (extra - theirs["layers"])
        if layers != theirs["layers"]:
            problems.append(f"{name}: layers {','.join(sorted(ours['layers']))} in the LEF, "
                            f"{','.join(sorted(theirs['layers']))} in the block")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    if problems:
        print(f"LEF PINS FAIL: {len(problems)} mismatches in {len(routed)} pins")
        return 1
    print(f"LEF PINS PASS: {len(routed)} pins, names, directions, uses and layers agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
