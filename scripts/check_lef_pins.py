"""Checks that the pins of a block's LEF abstract are those of its routed DEF.

usage: check_lef_pins.py LEF DEF

Every pin, signal and supply alike, must have the same name, direction, use,
layers and shapes in both. Exits 1 on a mismatch.
"""

import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"direction": None, "use": None, "layers": set(), "shapes": set()}
                pins[words[1].replace("\\", "")] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif pin is not None and words[0] == "RECT":
                corners = [round(float(value) * 1000) for value in words[1:5]]
                pin["shapes"].add((layer, *corners))
    return pins


def def_pins(path):
    pins = {}
    text = []
    units = None
    origin = None
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                origin = (min(numbers[0::2]), min(numbers[1::2]))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or origin is None:
        raise SystemExit(f"check_lef_pins.py: {path} has no UNITS or DIEAREA line")

    def nanometres(value):
        return round(value * 1000 / units)

    for entry in " ".join(text).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT\b", entry):
            rectangles = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not rectangles:
                continue
            if not placement or placement.group(3) != "N":
                raise SystemExit(f"check_lef_pins.py: pin {match.group(1)} is not placed with orientation N")
            x, y = int(placement.group(1)) - origin[0], int(placement.group(2)) - origin[1]
            for layer, x0, y0, x1, y1 in rectangles:
                shapes.add((layer, nanometres(x + int(x0)), nanometres(y + int(y0)),
                            nanometres(x + int(x1)), nanometres(y + int(y1))))
        pins[match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": {shape[0] for shape in shapes},
            "shapes": shapes,
        }
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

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
        if ours["layers"] != theirs["layers"]:
            problems.append(f"{name}: layers {','.join(sorted(ours['layers']))} in the LEF, "
                            f"{','.join(sorted(theirs['layers']))} in the block")
        elif ours["shapes"] != theirs["shapes"]:
            problems.append(f"{name}: {len(ours['shapes'] - theirs['shapes'])} shapes in the LEF are not in the "
                            f"block, {len(theirs['shapes'] - ours['shapes'])} of the block not in the LEF")

    supply = sorted(name for name, pin in routed.items() if pin["use"] in ("POWER", "GROUND"))
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    if problems:
        print(f"LEF PINS FAIL: {len(problems)} mismatches in {len(routed)} pins")
        return 1
    shapes = sum(len(routed[name]["shapes"]) for name in supply)
    print(f"LEF PINS PASS: {len(routed)} pins ({', '.join(supply)} among them, {shapes} supply shapes on "
          f"{','.join(sorted({layer for name in supply for layer in routed[name]['layers']}))}), "
          "names, directions, uses, layers and shapes agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
