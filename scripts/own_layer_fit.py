"""Capacitance a micron of each routing layer by a fit across layers.

A report, not a check. It reads the net table of own_extract.tcl (each
signal net's OpenRCX capacitance, pins excluded, and its routed length on
every layer) and fits cap = sum over layers of c_layer * length_layer by
least squares over the signal nets at least --min-length um long. It prints
each layer's coefficient with its 95% confidence interval, the fit's figure
against the per-net method of own_layer_rc.tcl where that method measures
the layer (--per-net LAYER=fF/um), and the wire the fit rests on. It also
groups every signal net by routed length and prints each group's OpenRCX
resistance and capacitance a micron (summed over summed length), the basis of
the unassigned wire's resistance in the flow's table. The standard library
only, so the normal equations are solved directly.

Usage: own_layer_fit.py NETS.tsv [--min-length UM] [--per-net M2=0.1564 ...]
"""

import argparse
import csv
import math
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
GROUP_BOUNDS = [(0, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, math.inf), (0, math.inf), (40, math.inf)]


def solve(matrix, vector):
    """Gauss-Jordan elimination with partial pivoting; returns x and the inverse."""
    size = len(matrix)
    work = [row[:] + [vector[i]] + [1.0 if j == i else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        if abs(work[pivot][column]) < 1e-12:
            raise ValueError(f"layer {LAYERS[column]} has no wire to fit")
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0.0:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [work[i][size] for i in range(size)], [work[i][size + 1:] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("--min-length", type=float, default=0.0)
    parser.add_argument("--per-net", action="append", default=[])
    args = parser.parse_args()
    per_net = {}
    for item in args.per_net:
        name, _, value = item.partition("=")
        per_net[name] = float(value)

    rows = []
    # signal nets by routed length on all layers: low, high, nets, R, C, length
    groups = [[low, high, 0, 0.0, 0.0, 0.0] for low, high in GROUP_BOUNDS]
    with open(args.nets) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in ["net", "use", "cap", "res"] + LAYERS if name not in (reader.fieldnames or [])]
        if missing:
            print(f"FAIL layer_fit: {args.nets} lacks the columns {missing}")
            return 1
        for row in reader:
            if row["use"] != "signal":
                continue
            lengths = [float(row[name]) for name in LAYERS]
            total = sum(float(row[name]) for name in reader.fieldnames[4:])
            for group in groups:
                if total > 0 and group[0] <= total < group[1]:
                    group[2] += 1
                    group[3] += float(row["res"])
                    group[4] += float(row["cap"])
                    group[5] += total
            if sum(lengths) <= 0 or sum(lengths) < args.min_length:
                continue
            rows.append((lengths, float(row["cap"])))
    if len(rows) <= len(LAYERS):
        print(f"FAIL layer_fit: {len(rows)} nets, too few to fit")
        return 1

    normal = [[sum(r[0][i] * r[0][j] for r in rows) for j in range(len(LAYERS))] for i in range(len(LAYERS))]
    right = [sum(r[0][i] * r[1] for r in rows) for i in range(len(LAYERS))]
    try:
        coefficients, inverse = solve(normal, right)
    except ValueError as error:
        print(f"FAIL layer_fit: {error}")
        return 1
    residual = sum((r[1] - sum(c * x for c, x in zip(coefficients, r[0]))) ** 2 for r in rows)
    variance = residual / (len(rows) - len(LAYERS))
    print(f"layer_fit: {len(rows)} signal nets of at least {args.min_length:g} um")
    for i, name in enumerate(LAYERS):
        wire = sum(r[0][i] for r in rows)
        nets = sum(1 for r in rows if r[0][i] > 0)
        half_width = 1.96 * math.sqrt(variance * inverse[i][i])
        line = (f"layer_fit: {name} {coefficients[i]:.4f} fF/um, 95% interval "
                f"{100 * half_width / coefficients[i]:.1f}%, {wire:.0f} um on {nets} nets")
        if name in per_net:
            line += f", per-net method {per_net[name]:.4f} ({100 * (coefficients[i] / per_net[name] - 1):+.1f}%)"
        print(line)
    for low, high, nets, resistance, capacitance, length in groups:
        name = f"{low:g} um and above" if high == math.inf else f"{low:g} to {high:g} um"
        if nets == 0:
            print(f"layer_fit: signal nets of {name}: none")
            continue
        print(f"layer_fit: signal nets of {name}: {nets} nets, {length:.0f} um, "
              f"{resistance / length:.1f} ohm/um, {capacitance / length:.4f} fF/um")
    print("CHECKS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
