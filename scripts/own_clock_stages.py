"""Sums up the clock paths that own_clock_stages.tcl traced: the delay of each
stage (the arrival at a driver's output less that at the driver above it),
grouped by the stage's place in the tree and its cell, and the insertion of
each path shape. A line that does not parse stops the summary.

usage: own_clock_stages.py PATHS_FILE
"""
import collections
import re
import sys

TRUNK = re.compile(r"clkbuf_trunk_\d+/")


def cell(master):
    return master.split("_ASAP7")[0]


def main(path):
    stages = collections.defaultdict(list)
    shapes = collections.defaultdict(list)
    lines = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = [part.split(",") for part in line.strip().split(" | ")]
            if len(fields) < 3 or fields[0] != ["port", "-", "0"] or fields[-1][0] != "sink" \
                    or any(len(field) != 4 for field in fields[1:-1]):
                sys.exit(f"{path}:{number}: unparsed line")
            drivers = [(cell(field[0]), field[1], float(field[2])) for field in fields[1:-1]]
            sink = float(fields[-1][2])
            lines += 1
            previous = 0.0
            trunk = [name for _, name, _ in drivers if TRUNK.match(name)]
            levels = []
            for index, (master, name, arrival) in enumerate(drivers):
                delay = arrival - previous
                if TRUNK.match(name):
                    if name == trunk[-1]:
                        stages["pin and trunk"].append(arrival)
                        previous = arrival
                    continue
                if index == 0:
                    label = f"pin and first {master}"
                elif index == len(drivers) - 1:
                    label = f"leaf {master}"
                else:
                    label = f"level {master}"
                    levels.append(master)
                stages[label].append(delay)
                previous = arrival
            stages["sink wire"].append(sink - previous)
            leaf = drivers[-1][0]
            shape = f"{len(levels)} levels, leaf {leaf}"
            shapes[shape].append(sink)
    if lines == 0:
        sys.exit(f"{path}: no paths")
    print(f"clock_stages: {lines} paths in {path}")
    print(f"{'stage':32s} {'min':>7s} {'median':>7s} {'max':>7s} {'count':>6s}")
    for label, values in stages.items():
        values.sort()
        print(f"{label:32s} {values[0]:7.1f} {values[len(values) // 2]:7.1f} {values[-1]:7.1f} {len(values):6d}")
    for shape, values in sorted(shapes.items()):
        print(f"insertion, {shape:21s} {min(values):7.1f} {'':7s} {max(values):7.1f} {len(values):6d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
