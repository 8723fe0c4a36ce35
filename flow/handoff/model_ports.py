"""Summarizes the port arcs of a timing model by port group.

usage: model_ports.py MODEL.lib REPORT [LOAD_FF]

Inputs get their worst setup and hold constraint, outputs their clock to
output delay at LOAD_FF (4 fF, the constraints' load), clock pins their
insertion delay.
"""

import re
import sys


def blocks(text, keyword):
    """Yields (name, body) of every KEYWORD("name") { ... } group."""
    for match in re.finditer(keyword + r'\("([^"]*)"\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_value(body, name, load):
    match = re.search(name + r'\(\w+\)\s*\{(.*?)\}', body, re.S)
    if not match:
        return None
    index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    values = numbers(re.search(r'values\("([^"]*)"\)', match.group(1)).group(1))
    if not index:
        return values[0]
    points = numbers(index.group(1))
    if load <= points[0]:
        low = 0
    else:
        low = max(i for i, point in enumerate(points[:-1]) if point <= load)
    share = (load - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def main():
    model, report_path = sys.argv[1:3]
    load = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
    text = open(model).read()
    groups = {}
    for pin, body in blocks(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        group = re.sub(r"\[\d+\]$", "", pin)
        for _, arc in blocks(body.replace("timing()", 'timing("")'), "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            related = related.group(1) if related else pin
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                values = [table_value(arc, name, load) for name in ("rise_constraint", "fall_constraint")]
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                values = [table_value(arc, name, load) for name in ("cell_rise", "cell_fall")]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [table_value(arc, name, load) for name in ("cell_rise",)]
            else:
                values = []
            values = [value for value in values if value is not None]
            if not values:
                continue
            key = (group, direction, related, kind)
            entry = groups.setdefault(key, {"pins": set(), "values": []})
            entry["pins"].add(pin)
            entry["values"] += values

    lines = [f"port arcs of {model.rsplit('/', 1)[-1]} (ps), outputs at {load:g} fF, worst over the bits and edges",
             "", f"{'ports':<16} {'dir':<7} {'clock':<10} {'arc':<20} {'n':>4} {'min':>9} {'max':>9}"]
    for (group, direction, related, kind), entry in sorted(groups.items()):
        values = entry["values"]
        lines.append(f"{group:<16} {direction:<7} {related:<10} {kind:<20} {len(entry['pins']):>4} "
                     f"{min(values):>9.1f} {max(values):>9.1f}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
