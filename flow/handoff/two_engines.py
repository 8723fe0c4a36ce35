"""Tabulates the two-engine links as timed from the models and from the netlists.

usage: two_engines.py FOLDER REPORT
"""

import sys


def read(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            link, check, slack, endpoint = line.rstrip("\n").split("\t")
            rows[(link, check)] = (float(slack), endpoint)
    return rows


def main():
    folder, report_path = sys.argv[1:3]
    lines = ["two engines, the first one's output stream registered into the second one's activation stream",
             "worst slack in ps; difference = models less netlists, so a positive difference is optimism", ""]
    worst = 0.0
    for corner in ("ss", "ff"):
        models = read(f"{folder}/pair_models_{corner}.tsv")
        netlists = read(f"{folder}/pair_netlists_{corner}.tsv")
        if set(models) != set(netlists):
            raise SystemExit("two_engines.py: the two views time different links")
        lines.append(f"{corner.upper():<4} {'link':<36} {'check':<6} {'models':>8} {'netlists':>9} {'diff':>7}  netlist endpoint")
        for key in models:
            model, netlist = models[key][0], netlists[key][0]
            worst = max(worst, model - netlist)
            lines.append(f"{'':<4} {key[0]:<36} {key[1]:<6} {model:>8.1f} {netlist:>9.1f} {model - netlist:>+7.1f}  {netlists[key][1]}")
        lines.append("")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"two engines: largest optimism of the models {worst:+.1f} ps, see {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
