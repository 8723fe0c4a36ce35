"""Compares the port checks of the timing models with those of the routed block.

usage: compare_arcs.py BLOCK.tsv MODEL.tsv LABEL REPORT

Both tables hold the worst slack of each check at each port, by the port's
edge and the clock or port at the other end, under the same constraints. The
difference is the model's slack less the block's, so a positive difference is
optimism. For the clock insertion it is the block's latest arrival less the
model's maximum, and the model's minimum less the block's earliest arrival.
Exits 1 if a difference lies outside the bounds or a check is timed on one
side only. Bounds of the block that end at a pin with no clock are listed
apart, because a model has no arc for them.
"""

import collections
import re
import sys

OPTIMISM = 2.0
PESSIMISM = -25.0


def read(path):
    rows = {}
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        if header != ["port", "direction", "edge", "check", "far_end", "slack"]:
            raise SystemExit(f"compare_arcs.py: {path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"compare_arcs.py: {path} line {number} has {len(fields)} fields")
            rows[tuple(fields[:5])] = float(fields[5])
    return rows


def difference(key, block, model):
    check = key[3]
    if check == "insertion max":
        return block - model
    return model - block


def main():
    block_path, model_path, label, report_path = sys.argv[1:5]
    block = read(block_path)
    model = read(model_path)
    unclocked = sorted((key, block.pop(key)) for key in list(block) if key[3].startswith("unclocked"))

    groups = collections.defaultdict(list)
    outside = []
    one_side = [f"{' '.join(key)}: block only" for key in sorted(set(block) - set(model))]
    one_side += [f"{' '.join(key)}: model only" for key in sorted(set(model) - set(block))]
    for key in sorted(set(block) & set(model)):
        port, direction, edge, check, far_end = key
        value = difference(key, block[key], model[key])
        group = (re.sub(r"\[\d+\]$", "", port), direction, check, far_end)
        groups[group].append((value, block[key], model[key], port))
        if not PESSIMISM <= value <= OPTIMISM:
            outside.append((value, port, edge, check, far_end, block[key], model[key]))

    lines = [
        f"timing models against the routed block, {label}, both under the same constraints",
        "slack in ps; difference = model less block (insertion: the side that makes the model optimistic)",
        f"bounds: at most {OPTIMISM:+.1f} ps optimistic and at most {-PESSIMISM:.1f} ps pessimistic",
        "",
        f"{'ports':<16} {'dir':<6} {'check':<15} {'far end':<11} {'n':>4} {'block':>9} {'model':>9} {'difference':>17}",
    ]
    for (name, direction, check, far_end), values in sorted(groups.items()):
        differences = [value[0] for value in values]
        lines.append(f"{name:<16} {direction:<6} {check:<15} {far_end:<11} {len(values):>4} "
                     f"{min(value[1] for value in values):>9.1f} {min(value[2] for value in values):>9.1f} "
                     f"{min(differences):>+8.1f}..{max(differences):<+8.1f}")
    lines += ["", f"outside the bounds: {len(outside)}"]
    for value, port, edge, check, far_end, ours, theirs in sorted(outside, reverse=True):
        lines.append(f"  {port} {edge} {check} {far_end}: block {ours:.1f}, model {theirs:.1f}, {value:+.1f}")
    lines += ["", f"timed on one side only: {len(one_side)}"] + [f"  {line}" for line in one_side]
    lines += ["", f"bounds of the block that end at a pin no clock reaches, which no model arc carries: {len(unclocked)}"]
    lines += [f"  {' '.join(key)}: block {slack:.1f}" for key, slack in unclocked]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")

    all_differences = [value[0] for values in groups.values() for value in values]
    if not all_differences:
        print(f"compare_arcs.py: {label}: no check is timed on both sides")
        return 1
    verdict = "PASS" if not outside and not one_side else "FAIL"
    print(f"views: {label} models against the block {verdict}, {len(all_differences)} checks, "
          f"difference {min(all_differences):+.1f} to {max(all_differences):+.1f} ps, "
          f"{len(outside)} outside the bounds, {len(one_side)} timed on one side only")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
