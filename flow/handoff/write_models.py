"""Writes the early and late timing models of the block from its characterization.

usage: write_models.py TABLE CORNER MODE FOLDER [--bad same-tables|underated-checks]

The late model has the block's late delays, the early model its early delays,
each divided by the 5% derate that the chip puts on the models' delay arcs.
Both carry the same setup, hold, recovery and removal figures, which keep the
block's derate because a chip does not derate checks. The clock insertion is
the block's own, derate included. An input's capacitance is that of its wire
and receivers in the late model and of the receivers alone in the early one,
because the chip's driver sees the wire through its resistance. The bad
models exist only for make handoff-bad.
"""

import argparse
import collections
import os
import re
import sys

CHIP_DERATE = {"early": 0.95, "late": 1.05}
CORNERS = {"ss": (0.63, 100), "tt": (0.7, 25), "ff": (0.77, 0)}
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising", "removal": "removal_rising"}


def read_table(path):
    table = {"checks": collections.defaultdict(dict), "delays": collections.defaultdict(dict),
             "underated": {}, "insertion": collections.defaultdict(dict), "ports": {}, "capacitance": {}}
    with open(path) as source:
        next(source)
        for line in source:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "check":
                port, edge, check, clock = fields[1:5]
                point = tuple(float(value) for value in fields[5:7])
                values = table["checks"][(port, check, clock)]
                values[(edge, point)] = max(float(fields[8]), values.get((edge, point), float("-inf")))
            elif kind == "delay":
                port, edge, side, launch = fields[1:5]
                point = (float(fields[5]), float(fields[7]))
                if fields[10] != "0":
                    raise SystemExit(f"write_models.py: {port} is reached from {launch} under a path delay bound, "
                                     "which a model arc cannot carry")
                table["delays"][(port, side, launch)][(edge, point)] = (float(fields[8]), float(fields[9]))
            elif kind == "underated":
                port, edge, check, clock = fields[1:5]
                key = (port, check, clock, edge)
                table["underated"][key] = max(float(fields[8]), table["underated"].get(key, float("-inf")))
            elif kind == "insertion":
                table["insertion"][fields[1]][float(fields[2])] = (float(fields[3]), float(fields[4]))
            elif kind == "port":
                table["ports"][fields[1]] = fields[2]
            elif kind == "capacitance":
                table["capacitance"][fields[1]] = {"late": float(fields[2]), "early": float(fields[3])}
            elif kind == "area":
                table["area"] = float(fields[1])
            else:
                raise SystemExit(f"write_models.py: unknown row '{kind}' in {path}")
    return table


def axis(values):
    return ", ".join(f"{value:g}" for value in values)


def table_group(name, template, rows, columns, value):
    body = ['    "' + ", ".join(f"{value(row, column):.3f}" for column in columns) + '"' for row in rows]
    body = [line + ", \\" for line in body[:-1]] + [body[-1] + " \\"]
    return [f"{name} ({template}) {{", "  values ( \\"] + body + ["  );", "}"]


def indent(lines, depth):
    return ["  " * depth + line for line in lines]


def bus_name(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def pin_groups(table, side, grid, bad):
    """Timing groups of each pin, by pin name."""
    clock_transitions, input_transitions, loads = grid
    groups = collections.defaultdict(list)
    for (port, check, clock), values in sorted(table["checks"].items()):
        if check not in CHECK_TYPES:
            raise SystemExit(f"write_models.py: {port} has a {check} check, which the model cannot carry")
        lines = [f'related_pin : "{clock}";', f"timing_type : {CHECK_TYPES[check]};"]
        for edge in ("rise", "fall"):
            if not any(key[0] == edge for key in values):
                continue
            shift = 0.0
            if bad == "underated-checks":
                first = (clock_transitions[0], input_transitions[0])
                shift = table["underated"][(port, check, clock, edge)] - values[(edge, first)]
            missing = [(ct, it) for ct in clock_transitions for it in input_transitions if (edge, (ct, it)) not in values]
            if missing:
                raise SystemExit(f"write_models.py: {port} {check} {edge} lacks the points {missing}")
            lines += table_group(f"{edge}_constraint", "check_template", clock_transitions, input_transitions,
                                 lambda ct, it: values[(edge, (ct, it))] + shift)
        groups[port].append(["timing () {"] + indent(lines, 1) + ["}"])

    delay_side = {"early": "min", "late": "max"}[side]
    derate = CHIP_DERATE[side]
    if bad == "same-tables":
        delay_side, derate = "max", CHIP_DERATE["late"]
    outputs = sorted({key[0] for key in table["delays"]})
    for port in outputs:
        launches = sorted({key[2] for key in table["delays"] if key[0] == port})
        for launch in launches:
            if table["ports"].get(launch) != "input" or launch not in table["insertion"]:
                raise SystemExit(f"write_models.py: {port} is reached from {launch}, which is no clock pin")
            values = table["delays"].get((port, delay_side, launch), {})
            lines = [f'related_pin : "{launch}";', "timing_type : rising_edge;", "timing_sense : non_unate;"]
            for edge in ("rise", "fall"):
                if not any(key[0] == edge for key in values):
                    continue
                lines += table_group(f"cell_{edge}", "delay_template", clock_transitions, loads,
                                     lambda ct, load: values[(edge, (ct, load))][0] / derate)
            for edge in ("rise", "fall"):
                if not any(key[0] == edge for key in values):
                    continue
                lines += table_group(f"{edge}_transition", "delay_template", clock_transitions, loads,
                                     lambda ct, load: values[(edge, (ct, load))][1])
            groups[port].append(["timing () {"] + indent(lines, 1) + ["}"])

    for clock, points in table["insertion"].items():
        for kind, index in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            lines = [f"timing_type : {kind};", "timing_sense : positive_unate;"]
            lines += table_group("cell_rise", "insertion_template", [0], clock_transitions,
                                 lambda _, ct: points[ct][index])
            groups[clock].append(["timing () {"] + indent(lines, 1) + ["}"])
    return groups


def write_library(table, corner, mode, side, folder, bad):
    clock_transitions = sorted({point[0] for values in table["checks"].values() for _, point in values})
    input_transitions = sorted({point[1] for values in table["checks"].values() for _, point in values})
    loads = sorted({point[1] for values in table["delays"].values() for _, point in values})
    grid = (clock_transitions, input_transitions, loads)
    groups = pin_groups(table, side, grid, bad)
    prefix = "sce" if mode == "func" else f"sce_{mode}"
    library = f"{prefix}_{corner}_{side}"
    voltage, temperature = CORNERS[corner]

    lines = [f"/* timing model of the routed block sce, {mode} mode, {corner.upper()}, {side} delays, "
             "written by write_models.py from the block's characterization */",
             f"library ({library}) {{"]
    header = [
        "delay_model : table_lookup;",
        'time_unit : "1ps";', "capacitive_load_unit (1, ff);", 'voltage_unit : "1V";', 'current_unit : "1mA";',
        'pulling_resistance_unit : "1kohm";', 'leakage_power_unit : "1pW";',
        "nom_process : 1;", f"nom_voltage : {voltage};", f"nom_temperature : {temperature};",
        "input_threshold_pct_rise : 50;", "input_threshold_pct_fall : 50;",
        "output_threshold_pct_rise : 50;", "output_threshold_pct_fall : 50;",
        "slew_lower_threshold_pct_rise : 10;", "slew_lower_threshold_pct_fall : 10;",
        "slew_upper_threshold_pct_rise : 90;", "slew_upper_threshold_pct_fall : 90;",
        "slew_derate_from_library : 1;",
        f"default_max_transition : {input_transitions[-1]:g};",
        "lu_table_template (check_template) {",
        "  variable_1 : related_pin_transition;", "  variable_2 : constrained_pin_transition;",
        f'  index_1 ("{axis(clock_transitions)}");', f'  index_2 ("{axis(input_transitions)}");', "}",
        "lu_table_template (delay_template) {",
        "  variable_1 : input_net_transition;", "  variable_2 : total_output_net_capacitance;",
        f'  index_1 ("{axis(clock_transitions)}");', f'  index_2 ("{axis(loads)}");', "}",
        "lu_table_template (insertion_template) {",
        "  variable_1 : input_net_transition;", f'  index_1 ("{axis(clock_transitions)}");', "}",
    ]

    buses = collections.defaultdict(dict)
    singles = []
    for port, direction in table["ports"].items():
        name, bit = bus_name(port)
        if bit is None:
            singles.append(port)
        else:
            buses[name][bit] = port
    for width in sorted({max(bits) + 1 for bits in buses.values()}):
        header += [f"type (bus_{width}) {{", "  base_type : array;", "  data_type : bit;", f"  bit_width : {width};",
                   f"  bit_from : {width - 1};", "  bit_to : 0;", "  downto : true;", "}"]

    def pin(port, in_bus):
        direction = table["ports"][port]
        body = [] if in_bus else [f"direction : {direction};"]
        if direction == "input":
            body.append(f"capacitance : {table['capacitance'][port][side]:.4f};")
            if port in table["insertion"]:
                body += ["clock : true;", f"max_transition : {clock_transitions[-1]:g};"]
            else:
                body.append(f"max_transition : {input_transitions[-1]:g};")
        else:
            body.append(f"max_capacitance : {loads[-1]:g};")
        for group in groups.get(port, []):
            body += group
        return [f"pin ({port}) {{"] + indent(body, 1) + ["}"]

    cell = [f"area : {table['area']:.4f};", "interface_timing : true;", "timing_model_type : extracted;"]
    for port in sorted(singles):
        cell += pin(port, False)
    for name in sorted(buses):
        bits = buses[name]
        direction = table["ports"][bits[max(bits)]]
        cell += [f"bus ({name}) {{", f"  bus_type : bus_{max(bits) + 1};", f"  direction : {direction};"]
        for bit in sorted(bits, reverse=True):
            cell += indent(pin(bits[bit], True), 1)
        cell.append("}")

    lines += indent(header, 1) + indent(["cell (sce) {"] + indent(cell, 1) + ["}"], 1) + ["}"]
    path = os.path.join(folder, f"{library}.lib")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def write_summary(table, corner, mode, folder):
    """Worst figure of each port group at the ideal clock, the undriven input and 4 fF."""
    groups = collections.defaultdict(list)
    first_clock = min(point[0] for values in table["checks"].values() for _, point in values)
    first_input = min(point[1] for values in table["checks"].values() for _, point in values)
    for (port, check, clock), values in table["checks"].items():
        for (edge, point), value in values.items():
            if point == (first_clock, first_input):
                groups[(bus_name(port)[0], "input", clock, check)].append((port, value))
    for (port, side, launch), values in table["delays"].items():
        for (edge, point), (value, _) in values.items():
            if point == (first_clock, 4.0):
                model_side = {"max": "late", "min": "early"}[side]
                groups[(bus_name(port)[0], "output", launch, f"{model_side} delay")].append((port, value))
    lines = [f"port arcs of the {mode} models at {corner.upper()} (ps): checks at an ideal clock and an undriven "
             "input, delays at 4 fF with the chip's 5% derate (the tables hold them without it); "
             "least and greatest over the bits and edges", "",
             f"{'ports':<16} {'dir':<7} {'clock':<10} {'arc':<12} {'n':>4} {'min':>9} {'max':>9}"]
    for (name, direction, clock, arc), values in sorted(groups.items()):
        numbers = [value for _, value in values]
        lines.append(f"{name:<16} {direction:<7} {clock:<10} {arc:<12} {len({port for port, _ in values}):>4} "
                     f"{min(numbers):>9.1f} {max(numbers):>9.1f}")
    for clock, points in sorted(table["insertion"].items()):
        early, late = points[first_clock]
        lines.append(f"{clock:<16} {'input':<7} {clock:<10} {'insertion':<12} {1:>4} {early:>9.1f} {late:>9.1f}")
    prefix = "" if mode == "func" else f"{mode}_"
    path = os.path.join(folder, f"ports_{prefix}{corner}.rpt")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("mode")
    parser.add_argument("folder")
    parser.add_argument("--bad", choices=("same-tables", "underated-checks"))
    arguments = parser.parse_args()
    table = read_table(arguments.table)
    for side in ("early", "late"):
        path = write_library(table, arguments.corner, arguments.mode, side, arguments.folder, arguments.bad)
        print(f"views: {os.path.basename(path)} written")
    if not arguments.bad:
        write_summary(table, arguments.corner, arguments.mode, arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
