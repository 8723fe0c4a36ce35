"""Prints the hand-off views' figures in the tables of Sokolovite-SCE integration.

usage: doc_tables.py HANDOFF_DIR

Reads the views that make handoff wrote: the header of sce_func.sdc (mean
register arrival), ports_ss.rpt, ports_tt.rpt and ports_ff.rpt (port arcs of
the functional models), and arcs_MODE_CORNER.rpt and arcs_MODE_CORNER_driven.rpt
(models against the block). It prints three tables in reStructuredText: the
clock table of Clocks and resets, the port table of Timing models and the
ranges of Models against the block. The tables in the document are pasted
from its output. Exits 1 if a file, a header line or a port group that a
table needs is missing, or a line cannot be read.
"""

import collections
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# rows of the port table: label, clock, ports of the report, arcs
PORT_ROWS = [
    ("``s_act_tdata``", "core_clk", ["s_act_tdata"], ["setup", "hold"]),
    ("``s_act_tvalid``, ``tlast``", "core_clk", ["s_act_tvalid", "s_act_tlast"], ["setup", "hold"]),
    ("``s_wgt_tdata``", "core_clk", ["s_wgt_tdata"], ["setup", "hold"]),
    ("``s_wgt_tvalid``, ``tlast``", "core_clk", ["s_wgt_tvalid", "s_wgt_tlast"], ["setup", "hold"]),
    ("``m_out_tready``", "core_clk", ["m_out_tready"], ["setup", "hold"]),
    ("``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``", "cfg_clk",
     ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"], ["setup", "hold"]),
    ("``scan_in[0]`` to ``[14]``", "core_clk", ["scan_in"], ["setup", "hold"]),
    ("``scan_in[15]``", "cfg_clk", ["scan_in"], ["setup", "hold"]),
    ("``core_rst_n``", "core_clk", ["core_rst_n"], ["recovery", "removal"]),
    ("``core_rst_n``", "cfg_clk", ["core_rst_n"], ["recovery", "removal"]),
    ("``cfg_rst_n``", "cfg_clk", ["cfg_rst_n"], ["recovery", "removal"]),
    ("``m_out_tdata``, ``m_out_tlast``", "core_clk", ["m_out_tdata", "m_out_tlast"], ["delay"]),
    ("``m_out_tvalid``", "core_clk", ["m_out_tvalid"], ["delay"]),
    ("``s_act_tready``", "core_clk", ["s_act_tready"], ["delay"]),
    ("``s_wgt_tready``", "core_clk", ["s_wgt_tready"], ["delay"]),
    ("``cfg_ack``, ``cfg_irq``, ``cfg_rdata``", "cfg_clk", ["cfg_ack", "cfg_irq", "cfg_rdata"], ["delay"]),
    ("``scan_out[0]`` to ``[14]``", "core_clk", ["scan_out"], ["delay"]),
    ("``scan_out[15]``", "cfg_clk", ["scan_out"], ["delay"]),
    ("``core_clk``", "core_clk", ["core_clk"], ["insertion"]),
    ("``cfg_clk``", "cfg_clk", ["cfg_clk"], ["insertion"]),
]


# rows of the comparison table: label, (direction, check) of the arcs reports
COMPARE_ROWS = [
    ("inputs, setup", [("input", "setup")]),
    ("inputs, hold", [("input", "hold")]),
    ("outputs, maximum delay", [("output", "output setup")]),
    ("outputs, minimum delay", [("output", "output hold")]),
    ("reset pins, recovery (functional)", [("input", "recovery")]),
    ("reset pins, removal (functional)", [("input", "removal")]),
    ("insertion, earliest and latest", [("input", "insertion max"), ("input", "insertion min")]),
    ("all, 45 ps inputs and 10 fF loads", [("all", "driven")]),
]


def fail(message):
    raise SystemExit(f"doc_tables.py: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return source.read().splitlines()


def mean_arrivals(folder):
    arrivals = {}
    for line in read_lines(os.path.join(folder, "sce_func.sdc")):
        match = re.match(r"# (\w+) mean register arrival at (SS|TT|FF): (-?[\d.]+) ps$", line)
        if match:
            arrivals[(match.group(1), match.group(2).lower())] = float(match.group(3))
    return arrivals


def port_report(folder, corner):
    """(ports, clock, arc) -> (min, max) from ports_CORNER.rpt."""
    rows = {}
    lines = read_lines(os.path.join(folder, f"ports_{corner}.rpt"))
    if len(lines) < 3 or not lines[2].startswith("ports "):
        fail(f"ports_{corner}.rpt has no column header")
    for number, line in enumerate(lines[3:], 4):
        line = line.rstrip()
        match = re.match(r"(\S+)\s+(input|output)\s+(\S+)\s+(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if not match:
            fail(f"ports_{corner}.rpt line {number} cannot be read: {line!r}")
        name, _, clock, arc, _, low, high = match.groups()
        rows[(name, clock, arc)] = (float(low), float(high))
    return rows


def cell(values):
    return " ".join(values)


def rst_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def format_row(line):
        return "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
    return [rule, format_row(header), rule] + [format_row(line) for line in rows] + [rule]


def clock_table(folder, reports):
    arrivals = mean_arrivals(folder)
    rows = []
    for clock in ("core_clk", "cfg_clk"):
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                fail(f"sce_func.sdc gives no mean arrival of {clock} at {corner.upper()}")
            key = (clock, clock, "insertion")
            if key not in reports[corner]:
                fail(f"ports_{corner}.rpt has no insertion of {clock}")
            low, high = reports[corner][key]
            rows.append([clock, corner.upper(), f"{arrivals[(clock, corner)]:.1f} ps", f"{low:.1f} to {high:.1f} ps"])
    return rst_table(["Clock", "Corner", "Mean arrival", "Model insertion"], rows)


def port_table(reports):
    rows = []
    for label, clock, names, arcs in PORT_ROWS:
        for arc in arcs:
            figures = []
            for corner in CORNERS:
                if arc == "delay":
                    early = [reports[corner][(name, clock, "early delay")][0] for name in names
                             if (name, clock, "early delay") in reports[corner]]
                    late = [reports[corner][(name, clock, "late delay")][1] for name in names
                            if (name, clock, "late delay") in reports[corner]]
                    if len(early) != len(names) or len(late) != len(names):
                        fail(f"ports_{corner}.rpt lacks a delay of {', '.join(names)} from {clock}")
                    figures.append(f"{min(early):.1f}, {max(late):.1f}")
                else:
                    found = [reports[corner][(name, clock, arc)] for name in names
                             if (name, clock, arc) in reports[corner]]
                    if len(found) != len(names):
                        fail(f"ports_{corner}.rpt lacks the {arc} of {', '.join(names)} at {clock}")
                    low = min(value[0] for value in found)
                    high = max(value[1] for value in found)
                    figures.append(f"{low:.1f}" if f"{low:.1f}" == f"{high:.1f}" else f"{low:.1f} to {high:.1f}")
            name = "early, late" if arc == "delay" else arc
            first = arc == arcs[0]
            rows.append([label if first else "", (clock if arc != "insertion" else "-") if first else "", name]
                        + figures)
    return rst_table(["Ports", "Clock", "Figure", "SS", "TT", "FF"], rows)


def arcs_ranges(folder, name):
    """(direction, check) -> [low, high, count] from one arcs report."""
    ranges = {}
    lines = read_lines(os.path.join(folder, name))
    try:
        start = next(number for number, line in enumerate(lines) if line.startswith("ports "))
    except StopIteration:
        fail(f"{name} has no column header")
    for line in lines[start + 1:]:
        line = line.rstrip()
        if not line:
            break
        match = re.match(r"(\S+)\s+(in\w*|out\w*|-)\s+(.+?)\s+(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                         r"([+-][\d.]+)\.\.([+-][\d.]+)$", line)
        if not match:
            fail(f"{name}: cannot read {line!r}")
        _, direction, check, _, count, _, _, low, high = match.groups()
        entry = ranges.setdefault((direction, check), [float("inf"), float("-inf"), 0])
        entry[0] = min(entry[0], float(low))
        entry[1] = max(entry[1], float(high))
        entry[2] += int(count)
    if not any(line == "outside the bounds: 0" for line in lines):
        fail(f"{name} has checks outside the bounds, or no count of them")
    return ranges


def compare_table(folder):
    by_corner = {corner: collections.defaultdict(lambda: [float("inf"), float("-inf")]) for corner in CORNERS}
    counts = collections.defaultdict(int)
    for corner in CORNERS:
        for mode in MODES:
            for suffix in ("", "_driven"):
                ranges = arcs_ranges(folder, f"arcs_{mode}_{corner}{suffix}.rpt")
                if suffix:
                    keys = {("all", "driven"): [min(v[0] for v in ranges.values()),
                                                max(v[1] for v in ranges.values()), 0]}
                else:
                    keys = ranges
                    counts[(mode, corner)] = sum(value[2] for value in ranges.values())
                for key, (low, high, _) in keys.items():
                    entry = by_corner[corner][key]
                    entry[0] = min(entry[0], low)
                    entry[1] = max(entry[1], high)
    keys = {key for corner in CORNERS for key in by_corner[corner]}
    unknown = keys - {key for _, members in COMPARE_ROWS for key in members}
    if unknown:
        fail(f"the arcs reports have checks that no row of the table holds: {sorted(unknown)}")
    rows = []
    for label, members in COMPARE_ROWS:
        figures = []
        for corner in CORNERS:
            found = [by_corner[corner][key] for key in members if key in by_corner[corner]]
            if len(found) != len(members):
                fail(f"the arcs reports at {corner.upper()} lack a check of the row '{label}'")
            figures.append(f"{min(low for low, _ in found):+.1f} to {max(high for _, high in found):+.1f} ps")
        rows.append([label] + figures)
    lines = rst_table(["Checks, both modes", "SS", "TT", "FF"], rows)
    lines += [""] + [f"checks compared, {mode} at {corner.upper()}: {counts[(mode, corner)]}"
                     for mode in MODES for corner in CORNERS]
    return lines


def main():
    if len(sys.argv) != 2:
        fail("usage: doc_tables.py HANDOFF_DIR")
    folder = sys.argv[1]
    reports = {corner: port_report(folder, corner) for corner in CORNERS}
    output = ["Clock table (Clocks and resets)", ""] + clock_table(folder, reports)
    output += ["", "Port table (Timing models)", ""] + port_table(reports)
    output += ["", "Models against the block", ""] + compare_table(folder)
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
