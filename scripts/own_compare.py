#!/usr/bin/env python3

import argparse
import csv
import math
import statistics
import sys


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no endpoints")
    expected = {"endpoint", "clock", "slack", "arrival", "required", "launch", "startpoint"}
    if set(rows[0]) != expected:
        raise ValueError(f"{path} has the columns {sorted(rows[0])}")
    table = {}
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise ValueError(f"unparsed line {number} in {path}")
        for column in ("slack", "arrival", "required", "launch"):
            if row[column] != "missing":
                row[column] = float(row[column])
        table[row["endpoint"]] = row
    return table


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def correlation(args):
    signoff = read_table(args.signoff)
    estimate = read_table(args.estimate)
    differences = []
    data_paths = []
    launches = []
    missing = []
    for name, row in signoff.items():
        other = estimate.get(name)
        if other is None or "missing" in (other["arrival"], other["launch"], row["arrival"], row["launch"]):
            missing.append(name)
            continue
        if row["arrival"] <= 0 or row["arrival"] <= row["launch"]:
            raise ValueError(f"{name} has a data arrival of {row['arrival']} ps after a launch at {row['launch']} ps")
        differences.append(100.0 * (other["arrival"] - row["arrival"]) / row["arrival"])
        path = row["arrival"] - row["launch"]
        data_paths.append(100.0 * (other["arrival"] - other["launch"] - path) / path)
        launches.append(other["launch"] - row["launch"])

    if differences:
        print(f"correlation: {len(signoff)} endpoints, data arrival of the estimate against extraction, "
              f"mean {statistics.mean(differences):+.1f}%, worst {max(differences, key=abs):+.1f}%")
        print(f"correlation: data path after the startpoint, median {statistics.median(map(abs, data_paths)):.1f}%, "
              f"95th percentile {percentile([abs(d) for d in data_paths], 0.95):.1f}%, "
              f"launch at the startpoint {statistics.mean(launches):+.1f} ps on average")
    failed = False
    if missing:
        print(f"FAIL correlation_endpoints {len(missing)} endpoints without an estimate, "
              f"first {missing[0]} (0)")
        failed = True
    if not differences:
        return True
    for name, figure, limit in (
        ("correlation_median", statistics.median(abs(d) for d in differences), args.median),
        ("correlation_p95", percentile([abs(d) for d in differences], 0.95), args.p95),
    ):
        if figure <= limit:
            print(f"PASS {name} {figure:.1f}%")
        else:
            print(f"FAIL {name} {figure:.1f}% ({limit:g}%)")
            failed = True
    return failed


def stage_margins(args):
    signoff = read_table(args.signoff)
    failed = False
    for stage in args.stage:
        try:
            name, path, margin, limit = stage.split(":")
            margin, limit = float(margin), float(limit)
        except ValueError:
            raise ValueError(f"--stage wants NAME:TABLE:MARGIN:LIMIT, not {stage}")
        table = read_table(path)
        differences = []
        missing = 0
        for endpoint, row in signoff.items():
            other = table.get(endpoint)
            if other is None or other["slack"] == "missing" or row["slack"] == "missing":
                missing += 1
                continue
            differences.append(other["slack"] - margin - row["slack"])
        outside = missing + sum(abs(d) > limit for d in differences)
        worst = max(map(abs, differences)) if differences else math.inf
        middle = statistics.median(map(abs, differences)) if differences else math.inf
        print(f"stage_margins: {name}, {len(signoff)} endpoints, margin {margin:g} ps, "
              f"mean {statistics.mean(differences) if differences else 0:+.1f} ps, "
              f"{missing} not found")
        figure = f"max {worst:.1f} ps, median {middle:.1f} ps, {outside} of {len(signoff)} outside"
        if outside == 0:
            print(f"PASS stage_margins_{name} {figure}")
        else:
            print(f"FAIL stage_margins_{name} {figure} ({limit:g} ps)")
            failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("correlation")
    command.add_argument("signoff")
    command.add_argument("estimate")
    command.add_argument("--median", type=float, default=5.0)
    command.add_argument("--p95", type=float, default=10.0)
    command = commands.add_parser("stage_margins")
    command.add_argument("signoff")
    command.add_argument("--stage", action="append", required=True)
    args = parser.parse_args()
    try:
        failed = correlation(args) if args.command == "correlation" else stage_margins(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command} {error}")
        return 1
    print("CHECKS DONE")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
