"""Compares an estimate's wire capacitance and path delays with extraction:
the estimate's net capacitance over the extracted one, by the net's routed
length, for signal and clock nets, and for the worst path to each listed
endpoint whose pins are the same in both, the estimate's extra delay split
into cell arcs (input to output of one instance) and wire arcs (driver to
load). A line that does not parse stops the report.

usage: own_estimate_bias.py NAME NETS_TSV EXTRACTED_CAPS EXTRACTED_PATHS ESTIMATED_CAPS ESTIMATED_PATHS
"""
import collections
import statistics
import sys

BINS = [(0, 1), (1, 2), (2, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, None)]


def caps(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            table[fields[0]] = float(fields[1])
    if not table:
        sys.exit(f"{path}: no nets")
    return table


def paths(path):
    table = collections.OrderedDict()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("driver", "load"):
                sys.exit(f"{path}:{number}: unparsed line")
            table.setdefault(fields[0], []).append((fields[1], float(fields[2])))
    if not table:
        sys.exit(f"{path}: no paths")
    return table


def lengths(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "use", "cap", "res"]:
            sys.exit(f"{path}: unexpected header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: unparsed line")
            table[fields[0]] = (fields[1], sum(float(value) for value in fields[4:]))
    return table


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main(name, nets_file, extracted_caps, extracted_paths, estimated_caps, estimated_paths):
    routed = lengths(nets_file)
    extracted = caps(extracted_caps)
    estimated = caps(estimated_caps)
    print(f"estimate_bias: {name} against extraction")
    print(f"{'use':7s} {'length (um)':12s} {'nets':>6s} {'ratio':>6s} {'extra fF/net':>12s} {'extracted fF/net':>16s}")
    for use in ("signal", "clock"):
        for low, high in BINS:
            count = total_estimated = total_extracted = 0
            for net, (kind, length) in routed.items():
                if kind != use or length < low or (high is not None and length >= high):
                    continue
                if net not in extracted or net not in estimated:
                    continue
                count += 1
                total_estimated += estimated[net]
                total_extracted += extracted[net]
            if count == 0 or total_extracted == 0:
                continue
            span = f"{low}-{high}" if high is not None else f"{low} and up"
            print(f"{use:7s} {span:12s} {count:6d} {total_estimated / total_extracted:6.3f} "
                  f"{(total_estimated - total_extracted) / count:12.3f} {total_extracted / count:16.3f}")
    sign_off = paths(extracted_paths)
    stage = paths(estimated_paths)
    cells, wires, totals = [], [], []
    for endpoint, points in sign_off.items():
        other = stage.get(endpoint)
        if other is None or [pin for pin, _ in other] != [pin for pin, _ in points]:
            continue
        cell = wire = 0.0
        for index in range(1, len(points)):
            extra = (other[index][1] - other[index - 1][1]) - (points[index][1] - points[index - 1][1])
            if instance(points[index][0]) == instance(points[index - 1][0]):
                cell += extra
            else:
                wire += extra
        cells.append(cell)
        wires.append(wire)
        totals.append(cell + wire)
    if not totals:
        sys.exit("no endpoint has the same path in both")
    print(f"estimate_bias: {len(totals)} of {len(sign_off)} paths alike; extra data-path delay mean "
          f"{statistics.mean(totals):+.1f} ps (cell arcs {statistics.mean(cells):+.1f}, wire arcs "
          f"{statistics.mean(wires):+.1f}), median {statistics.median(totals):+.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    main(*sys.argv[1:])
