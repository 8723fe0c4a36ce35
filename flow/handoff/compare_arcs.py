"""Compares the port slacks of the timing model with those of the routed block.

usage: compare_arcs.py BLOCK.tsv MODEL.tsv CORNER REPORT
"""

import re
import sys


def read(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            port, direction, late, early = line.rstrip("\n").split("\t")
            if direction in ("input", "output"):
                rows[port] = (direction, late, early)
    return rows


def number(text):
    return None if text == "-" else float(text)


def main():
    block_path, model_path, corner, report_path = sys.argv[1:5]
    block = read(block_path)
    model = read(model_path)

    groups = {}
    unmatched = []
    largest = []
    for port in sorted(block):
        direction, block_late, block_early = block[port]
        if port not in model:
            unmatched.append(f"{port}: not in the model")
            continue
        _, model_late, model_early = model[port]
        group = groups.setdefault((re.sub(r"\[\d+\]$", "", port), direction), {"ports": 0, "late": [], "early": []})
        group["ports"] += 1
        for side, ours, theirs in (("late", block_late, model_late), ("early", block_early, model_early)):
            ours, theirs = number(ours), number(theirs)
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                unmatched.append(f"{port} {side}: block {ours}, model {theirs}")
                continue
            group[side].append((theirs - ours, ours, theirs))
            largest.append((abs(theirs - ours), port, side, ours, theirs))

    lines = [
        f"timing model sce_{corner} against the routed block at {corner.upper()}, both under work/compare_{corner}.sdc",
        "slack in ps; difference = model - block, so a positive difference means the model is optimistic",
        "late is setup at an input and the maximum delay at an output, early is hold and the minimum delay",
        "",
        f"{'ports':<16} {'dir':<6} {'n':>4}  {'late block':>10} {'model':>8} {'diff':>15}  {'early block':>11} {'model':>8} {'diff':>15}",
    ]
    worst = {"late": 0.0, "early": 0.0}
    for (name, direction), group in sorted(groups.items()):
        cells = []
        for side in ("late", "early"):
            values = group[side]
            if not values:
                cells += ["-", "-", "-"]
                continue
            differences = [value[0] for value in values]
            cells += [
                f"{min(value[1] for value in values):.1f}",
                f"{min(value[2] for value in values):.1f}",
                f"{min(differences):+.1f}..{max(differences):+.1f}",
            ]
            worst[side] = max(worst[side], max(abs(value) for value in differences))
        lines.append(f"{name:<16} {direction:<6} {group['ports']:>4}  {cells[0]:>10} {cells[1]:>8} {cells[2]:>15}  {cells[3]:>11} {cells[4]:>8} {cells[5]:>15}")

    lines += ["", "largest differences"]
    for difference, port, side, ours, theirs in sorted(largest, reverse=True)[:10]:
        lines.append(f"  {port} {side}: block {ours:.1f}, model {theirs:.1f}, {theirs - ours:+.1f}")
    if unmatched:
        lines += ["", "timed on one side only"] + [f"  {line}" for line in unmatched]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"views: sce_{corner}.lib against the block, largest difference {worst['late']:.1f} ps late, "
          f"{worst['early']:.1f} ps early, {len(unmatched)} ports timed on one side only")


if __name__ == "__main__":
    main()
