#!/usr/bin/env python3
import glob
import gzip
import json
import random
import re
import sys
from pathlib import Path

CORE_HALF_PERIOD = 5
CFG_HALF_PERIOD = 4
SCAN_EN_AT_PS = 200
SCAN_EN_SETTLE_PS = 10000
SCAN_EN_AHEAD_PS = 9600
CYCLE_MARGIN = 256
OVERLAP = 64
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
REQUIRED_PORTS = ("scan_en", "test_mode", "core_rst_n", "cfg_rst_n", "core_clk", "cfg_clk",
                  "scan_in", "scan_out")
HELD_HIGH = ("test_mode", "core_rst_n", "cfg_rst_n")


class CheckError(Exception):
    pass


# netlist

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    top = None
    ports = {}
    instances = []
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            if top is not None:
                raise CheckError(f"{path}: more than one module (second: {statement.split()[1]})")
            top = re.match(r"module\s+(\S+)\s*\(", statement)
            if not top:
                raise CheckError(f"{path}: cannot read the module header")
            top = top.group(1)
            continue
        declaration = DECLARATION.match(statement)
        if declaration and word in KEYWORDS:
            direction, _, msb, lsb, names = declaration.groups()
            if direction == "wire":
                continue
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            for name in names.split(","):
                ports[plain_name(name)] = (direction, width)
            continue
        if word == "assign":
            continue
        instance = INSTANCE.match(statement)
        if not instance or word in KEYWORDS:
            raise CheckError(f"{path}: cannot read statement {number}: {statement[:120]!r}")
        master, name, _ = instance.groups()
        instances.append((master, plain_name(name)))
    if top is None:
        raise CheckError(f"{path}: no module found")
    return top, ports, instances


# chain report

def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)\s*", line)
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "members": []})
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["members"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
            else:
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# liberty

GROUP_TOKEN = re.compile(r"([^{};]*)([{};])")
GROUP_HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$")


def parse_group(text, start):
    """Parse the group body that opens at text[start]; return (group, end)."""
    root = {"attrs": {}, "groups": []}
    stack = [root]
    position = start
    while stack:
        token = GROUP_TOKEN.match(text, position)
        if not token:
            raise CheckError("unterminated liberty group")
        body, delimiter = token.groups()
        position = token.end()
        if delimiter == "{":
            header = GROUP_HEADER.search(body.strip())
            group = {"type": header.group(1) if header else "",
                     "name": header.group(2).strip().strip('"') if header else "",
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif delimiter == "}":
            stack.pop()
        else:
            body = body.strip()
            if ":" in body:
                key, value = body.split(":", 1)
                stack[-1]["attrs"][key.strip()] = value.strip().strip('"').strip()
    return root, position


def read_cells(files, wanted):
    cells = {}
    types = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            attrs = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            types[match.group(1)] = attrs
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                group, _ = parse_group(text, match.end())
                group["name"] = name
                group["types"] = types
                group["file"] = path
                cells[name] = group
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def function_to_verilog(expression, names):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        token = FUNCTION_TOKEN.match(expression, position)
        if not token:
            raise CheckError(f"cannot read function {expression!r}")
        tokens.append(token.group(1))
        position = token.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in names:
                raise CheckError(f"function {expression!r} names unknown pin {token}")
            value = token
        else:
            raise CheckError(f"cannot read function {expression!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if peek() is not None:
        raise CheckError(f"cannot read function {expression!r}")
    return result


def edge_of(expression, names):
    """Event control for a clock expression: a pin, its inverse, or a derived wire."""
    simple = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", expression)
    if simple and simple.group(2) in names:
        return ("negedge " if simple.group(1) else "posedge ") + simple.group(2), []
    return "posedge clocked_on", [f"  wire clocked_on = {function_to_verilog(expression, names)};"]


def bus_range(cell, group):
    kind = cell["types"].get(group["attrs"].get("bus_type", ""))
    if not kind:
        raise CheckError(f"{cell['name']}: bus {group['name']} has no known bus_type")
    return int(kind["bit_from"]), int(kind["bit_to"])


def stub_model(cell):
    lines = []
    ports = []
    tied = []
    for group in cell["groups"]:
        if group["type"] not in ("pin", "bus"):
            continue
        direction = group["attrs"].get("direction")
        if direction not in ("input", "output"):
            continue
        width = ""
        if group["type"] == "bus":
            high, low = bus_range(cell, group)
            width = f"[{high}:{low}] "
        ports.append(group["name"])
        lines.append(f"  {direction} {width}{group['name']};")
        if direction == "output":
            tied.append(f"  assign {group['name']} = '0;")
    return [f"module {cell['name']} ({', '.join(ports)});"] + lines + tied + ["endmodule", ""]


def cell_model(cell):
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    if any(group["type"] == "bus" for group in cell["groups"]):
        raise CheckError(f"{cell['name']}: a standard cell with a bus")
    lines = [f"module {cell['name']} ({', '.join([pin['name'] for pin in outputs] + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(pin['name'] for pin in outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    names = set(inputs)

    gating = cell["attrs"].get("clock_gating_integrated_cell")
    storage = [group for group in cell["groups"] if group["type"] in ("ff", "latch", "statetable")]
    if gating:
        # latch open while the clock is low, so the enable is held through the high phase
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"{cell['name']}: clock gate style {gating} has no model")

        def role(attribute):
            found = [pin["name"] for pin in pins if pin["attrs"].get(attribute) == "true"]
            return found[0] if len(found) == 1 else None

        clock, enable, test = role("clock_gate_clock_pin"), role("clock_gate_enable_pin"), role("clock_gate_test_pin")
        gated = role("clock_gate_out_pin")
        if not (clock and enable and gated) or (gating.endswith("precontrol") and not test):
            raise CheckError(f"{cell['name']}: clock gate pins not found")
        opened = f"{enable} | {test}" if gating.endswith("precontrol") else enable
        lines += ["  reg open;",
                  f"  always @({clock} or {enable}{' or ' + test if test else ''})",
                  f"    if (!{clock}) open = {opened};",
                  f"  assign {gated} = {clock} & open;"]
        for pin in outputs:
            if pin["name"] != gated:
                raise CheckError(f"{cell['name']}: clock gate output {pin['name']} has no model")
        return lines + ["endmodule", ""]

    for group in storage:
        variables = [name.strip() for name in group["name"].split(",")]
        attrs = group["attrs"]
        if group["type"] == "statetable" or len(variables) != 2:
            raise CheckError(f"{cell['name']}: {group['type']} ({group['name']}) has no model")
        first, second = variables
        lines.append(f"  reg {first}, {second};")
        if group["type"] == "ff":
            event, extra = edge_of(attrs["clocked_on"], names)
            lines += extra
            next_state = function_to_verilog(attrs["next_state"], names)
            asynchronous = []
            for kind in ("clear", "preset"):
                if kind in attrs:
                    lines.append(f"  wire {kind} = {function_to_verilog(attrs[kind], names)};")
                    asynchronous.append(kind)
            sensitivity = " or ".join([event] + [f"posedge {kind}" for kind in asynchronous])
            lines.append(f"  always @({sensitivity})")
            prefix = "    "
            if len(asynchronous) == 2:
                both_values = {"L": "1'b0", "H": "1'b1", "N": first, "T": f"~{first}", "X": "1'bx"}
                var1 = both_values.get(attrs.get("clear_preset_var1", "X"), "1'bx")
                var2 = both_values.get(attrs.get("clear_preset_var2", "X"), "1'bx").replace(first, second)
                lines.append(f"    if (clear && preset) begin {first} <= {var1}; {second} <= {var2}; end")
                prefix = "    else "
            for kind, value in (("clear", 0), ("preset", 1)):
                if kind in asynchronous:
                    lines.append(f"{prefix}if ({kind}) begin {first} <= 1'b{value}; {second} <= 1'b{1 - value}; end")
                    prefix = "    else "
            lines.append(f"{prefix}begin {first} <= {next_state}; {second} <= ~({next_state}); end")
        else:
            if "clear" in attrs or "preset" in attrs:
                raise CheckError(f"{cell['name']}: latch with clear or preset has no model")
            enable = function_to_verilog(attrs["enable"], names)
            data = function_to_verilog(attrs["data_in"], names)
            lines.append(f"  always @* if ({enable}) begin {first} = {data}; {second} = ~({data}); end")
        names.update(variables)

    for pin in outputs:
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if not function:
            raise CheckError(f"{cell['name']}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {function_to_verilog(function, names)};")
    return lines + ["endmodule", ""]


def liberty_files(liberty_dir, corner, masters):
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    files = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise CheckError(f"no liberty flavour for cells ending in _{flavour}")
        for family in FAMILIES:
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{family}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {family} {FLAVOURS[flavour]} {corner} liberty file, found {len(found)}")
            files += found
    macros = []
    for master in sorted(masters):
        if "_ASAP7_75t_" not in master:
            path = Path(liberty_dir) / f"{master}.lib"
            if not path.is_file():
                raise CheckError(f"no liberty file for macro {master} ({path})")
            macros.append(str(path))
    return files, macros


# prepare

def pattern_for(chain, cycles):
    generator = random.Random(0x5CA7 + 7919 * chain)
    return [generator.getrandbits(1) for _ in range(cycles)]


def prepare(netlist, report_path, liberty_dir, corner, out, scan_en_at_ps=SCAN_EN_AT_PS):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    top, ports, instances = read_netlist(netlist)
    chains = read_report(report_path)

    for port in REQUIRED_PORTS:
        if port not in ports:
            raise CheckError(f"{netlist}: port {port} not found")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width or ports["scan_in"][0] != "input" or ports["scan_out"][0] != "output":
        raise CheckError(f"{netlist}: scan_in and scan_out do not match")

    # static checks
    problems = []
    indices = [chain["index"] for chain in chains]
    if sorted(indices) != list(range(width)):
        problems.append(f"report lists chains {indices}, the netlist has {width} scan ports")
    for chain in chains:
        if chain["length"] != len(chain["members"]):
            problems.append(f"chain {chain['index']} is reported with length {chain['length']} "
                            f"but lists {len(chain['members'])} flip-flops")
    scan_masters = [master for master, _ in instances if master.startswith("SDF")]
    scan_flops = {name for master, name in instances if master.startswith("SDF")}
    reported_total = sum(chain["length"] for chain in chains)
    listed = [name for chain in chains for name in chain["members"]]
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        problems.append(f"{len(missing)} reported flip-flops are not scan flip-flops of the netlist "
                        f"(first: {missing[0]})")
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flip-flops are listed twice in the report")
    if len(scan_masters) != reported_total:
        problems.append(f"the netlist has {len(scan_masters)} scan flip-flops, the report's lengths add up to {reported_total}")
    clocks = {chain["clock"] for chain in chains}
    if not clocks <= {"core_clk", "cfg_clk"}:
        problems.append(f"report names clocks {sorted(clocks)}")

    # cell models
    masters = sorted({master for master, _ in instances})
    files, macro_files = liberty_files(liberty_dir, corner, masters)
    cells = read_cells(files + macro_files, set(masters))
    absent = [master for master in masters if master not in cells]
    if absent:
        raise CheckError(f"no liberty cell for {', '.join(absent)}")
    models = [f"// generated by scripts/scan_shift_tb.py from the liberty files of corner {corner}", ""]
    for master in masters:
        cell = cells[master]
        models += stub_model(cell) if cell["file"] in macro_files else cell_model(cell)
    (out / "cells.v").write_text("\n".join(models))

    # stimulus, one column a chain
    longest = max(chain["length"] for chain in chains)
    cycles = longest + CYCLE_MARGIN
    patterns = {index: pattern_for(index, cycles + 1) for index in range(width)}
    with open(out / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles + 1):
            value = sum(patterns[index][cycle] << index for index in range(width))
            stimulus.write(f"{value:0{(width + 3) // 4}x}\n")

    # testbench
    cfg_mask = sum(1 << chain["index"] for chain in chains if chain["clock"] == "cfg_clk")
    connections = []
    for port, (direction, port_width) in sorted(ports.items()):
        if port in ("scan_in", "scan_out", "core_clk", "cfg_clk", "scan_en"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({port_width}'b{'1' if port in HELD_HIGH else '0'})")
        else:
            connections.append(f".{port}()")
    mask = f"{width}'h{cfg_mask:x}"
    scan_en_at = scan_en_at_ps / 1000
    settle = SCAN_EN_SETTLE_PS / 1000
    bench = f"""// generated by scripts/scan_shift_tb.py
`timescale 1ns/1ps
module scan_shift_tb;
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg scan_en = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles}];
  integer core_cycle = 0;
  integer cfg_cycle = 0;
  reg core_shifting = 1'b0;
  reg cfg_shifting = 1'b0;
  integer response;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  initial begin
    $readmemh("{(out / 'stimulus.mem').resolve()}", stimulus);
    response = $fopen("{(out / 'response.txt').resolve()}", "w");
    scan_in = stimulus[0];
  end

  // clock edges and scan_en changes, for the scan_en rule
  always @(posedge core_clk) begin
    $fwrite(response, "edge core %0.3f\\n", $realtime);
    if (scan_en) core_shifting = 1'b1;
  end

  always @(posedge cfg_clk) begin
    $fwrite(response, "edge cfg %0.3f\\n", $realtime);
    if (scan_en) cfg_shifting = 1'b1;
  end

  always @(scan_en) $fwrite(response, "scan_en %b %0.3f\\n", scan_en, $realtime);

  // each side samples its chains after the rising edge, then drives the next bit
  always @(negedge core_clk)
    if (core_shifting && core_cycle < {cycles}) begin
      $fwrite(response, "core %0d %b\\n", core_cycle, scan_out);
      core_cycle = core_cycle + 1;
      scan_in = (scan_in & {mask}) | (stimulus[core_cycle] & ~{mask});
    end

  always @(negedge cfg_clk)
    if (cfg_shifting && cfg_cycle < {cycles}) begin
      $fwrite(response, "cfg %0d %b\\n", cfg_cycle, scan_out);
      cfg_cycle = cfg_cycle + 1;
      scan_in = (scan_in & ~{mask}) | (stimulus[cfg_cycle] & {mask});
    end

  // A capture edge on each clock with scan_en low, scan_en raised after a
  // core_clk edge, the shift, scan_en lowered after a core_clk edge, and a
  // capture edge again. Each change of scan_en is followed by no clock edge
  // until {settle:g} ns after the core_clk edge before it.
  initial begin : tester
    #{settle:g};
    fork
      begin core_clk = 1'b1; #{CORE_HALF_PERIOD} core_clk = 1'b0; end
      begin cfg_clk = 1'b1; #{CFG_HALF_PERIOD} cfg_clk = 1'b0; end
      #{scan_en_at:g} scan_en = 1'b1;
    join
    #{settle - max(CORE_HALF_PERIOD, CFG_HALF_PERIOD, scan_en_at):g};
    fork
      while (core_cycle < {cycles}) begin
        core_clk = 1'b1;
        #{CORE_HALF_PERIOD} core_clk = 1'b0;
        #{CORE_HALF_PERIOD};
      end
      while (cfg_cycle < {cycles}) begin
        cfg_clk = 1'b1;
        #{CFG_HALF_PERIOD} cfg_clk = 1'b0;
        #{CFG_HALF_PERIOD};
      end
    join
    fork
      begin core_clk = 1'b1; #{CORE_HALF_PERIOD} core_clk = 1'b0; end
      #{scan_en_at:g} scan_en = 1'b0;
    join
    #{settle - max(CORE_HALF_PERIOD, scan_en_at):g};
    fork
      begin core_clk = 1'b1; #{CORE_HALF_PERIOD} core_clk = 1'b0; end
      begin cfg_clk = 1'b1; #{CFG_HALF_PERIOD} cfg_clk = 1'b0; end
    join
    #{CORE_HALF_PERIOD};
    $fwrite(response, "done\\n");
    $fclose(response);
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)

    setup = {"netlist": str(netlist), "report": str(report_path), "cycles": cycles, "width": width,
             "chains": [{key: chain[key] for key in ("index", "clock", "length")} for chain in chains],
             "scan_flops": len(scan_masters), "reported_total": reported_total, "problems": problems}
    (out / "setup.json").write_text(json.dumps(setup, indent=1))
    print(f"prepare: {len(instances)} instances, {len(masters)} masters, {len(scan_masters)} scan flip-flops, "
          f"{len(chains)} chains, {cycles} cycles a clock")


# check

def measure(observed, pattern, low, high):
    """Lengths in [low, high] at which the output is the input delayed, and inverted for odd lengths."""
    bits = "".join(str(bit) for bit in pattern)
    inverse = "".join(str(1 - bit) for bit in pattern)
    found = []
    for length in range(low, high + 1):
        expected = inverse if length % 2 else bits
        if observed[length - 1:] == expected[:len(observed) - length + 1]:
            found.append(length)
    return found


def scan_en_rule(edges, changes):
    """scan_en must change at least SCAN_EN_AHEAD_PS before the next rising edge of either clock: ten core_clk periods
    of the flow's multicycle less the 400 ps input delay at which the flow launches it."""
    passed = True
    if [value for value, _ in changes] != ["1", "0"]:
        print(f"FAIL scan_en changes {[value for value, _ in changes]}, expected a rise before the shift and a fall after it")
        passed = False
    every = sorted(edges["core"] + edges["cfg"])
    for value, time in changes:
        after = [edge for edge in every if edge >= time]
        ahead = after[0] - time if after else None
        words = f"{ahead / 1000:.3f} ns before the next clock edge" if after else "no clock edge after it"
        if ahead is None or ahead >= SCAN_EN_AHEAD_PS:
            print(f"scan_en to {value} at {time / 1000:.3f} ns PASS, {words}")
        else:
            print(f"FAIL scan_en to {value} at {time / 1000:.3f} ns, {words} (at least {SCAN_EN_AHEAD_PS / 1000:g} ns)")
            passed = False
    return passed


def check(out):
    out = Path(out)
    setup = json.loads((out / "setup.json").read_text())
    cycles, width = setup["cycles"], setup["width"]
    streams = {"core": [None] * cycles, "cfg": [None] * cycles}
    edges = {"core": [], "cfg": []}
    changes = []
    finished = False
    with open(out / "response.txt") as response:
        for number, line in enumerate(response, 1):
            fields = line.split()
            if fields == ["done"]:
                finished = True
                continue
            try:
                if len(fields) == 3 and fields[0] == "edge" and fields[1] in edges:
                    edges[fields[1]].append(round(float(fields[2]) * 1000))
                    continue
                if len(fields) == 3 and fields[0] == "scan_en" and fields[1] in ("0", "1"):
                    changes.append((fields[1], round(float(fields[2]) * 1000)))
                    continue
            except ValueError:
                raise CheckError(f"response line {number} cannot be read: {line.rstrip()!r}")
            if len(fields) != 3 or fields[0] not in streams or len(fields[2]) != width \
                    or not fields[1].isdigit() or set(fields[2]) - set("01xzXZ"):
                raise CheckError(f"response line {number} cannot be read: {line.rstrip()!r}")
            cycle = int(fields[1])
            if cycle < cycles:
                streams[fields[0]][cycle] = fields[2].lower()
    if not finished:
        raise CheckError("the simulation did not reach its last cycle")
    for side, stream in streams.items():
        if None in stream:
            raise CheckError(f"{side} cycle {stream.index(None)} missing from the response")

    failed = False
    for chain in setup["chains"]:
        index, length = chain["index"], chain["length"]
        side = "cfg" if chain["clock"] == "cfg_clk" else "core"
        if not 0 <= index < width:
            failed = True
            print(f"chain {index:2d} {chain['clock']:8s} FAIL length {length} in the report, no scan port")
            continue
        observed = "".join(stream[width - 1 - index] for stream in streams[side])
        pattern = pattern_for(index, cycles)
        found = measure(observed, pattern, 1, cycles - OVERLAP)
        unknown = observed[length - 1:].count("x") + observed[length - 1:].count("z") if length >= 1 else 0
        if length >= 1 and found == [length]:
            print(f"chain {index:2d} {chain['clock']:8s} PASS length {length}")
            continue
        failed = True
        if len(found) == 1:
            reason = f"shifts as a chain of {found[0]}"
        elif found:
            reason = f"matches lengths {found}"
        else:
            reason = "matches no length"
            inverted = measure(observed, [1 - bit for bit in pattern], 1, cycles - OVERLAP)
            if inverted:
                reason += f", inverted at length {inverted[0]}"
        if unknown:
            reason += f", {unknown} unknown bits after the fill"
        print(f"chain {index:2d} {chain['clock']:8s} FAIL length {length} in the report, {reason}")

    failed = not scan_en_rule(edges, changes) or failed

    print(f"scan flip-flops: {setup['scan_flops']} in the netlist, {setup['reported_total']} in the report")
    for problem in setup["problems"]:
        failed = True
        print(f"FAIL {problem}")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


# bad inputs

def instance_span(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name) + r"\s"
    match = re.search(r"\n\s*SDF\w+\s+" + escaped + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.end(), end


def cut(netlist, report_path, chain, position, out_netlist, source=None):
    chains = {entry["index"]: entry for entry in read_report(report_path)}
    text = Path(netlist).read_text()
    target = chains[chain]["members"][position]
    start, end = instance_span(text, target)
    net = "1'b0"
    if source is not None:
        donor = chains[source]["members"][position]
        donor_start, donor_end = instance_span(text, donor)
        pins = dict(PIN.findall(text[donor_start:donor_end]))
        net = pins["QN"].strip()
        net = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", f".SI({net})", text[start:end])
    if count != 1:
        raise CheckError(f"instance {target} has {count} SI pins")
    Path(out_netlist).write_text(text[:start] + body + text[end:])
    print(f"cut: SI of {target} (chain {chain}, position {position}) now on {net.strip()}")


def bump(report_path, chain, out_report):
    lines = Path(report_path).read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)\s*", line)
        if header and int(header.group(1)) == chain:
            lines[number] = f"chain {chain} clock {header.group(2)} length {int(header.group(3)) + 1}\n"
            Path(out_report).write_text("".join(lines))
            print(f"bump: chain {chain} now reported with length {int(header.group(3)) + 1}")
            return
    raise CheckError(f"chain {chain} not in {report_path}")


USAGE = """usage: scan_shift_tb.py prepare NETLIST REPORT LIBERTY_DIR CORNER OUT [--scan-en-at PS]
       scan_shift_tb.py check OUT
       scan_shift_tb.py cut NETLIST REPORT CHAIN POSITION OUT_NETLIST [--from CHAIN]
       scan_shift_tb.py bump REPORT CHAIN OUT_REPORT"""


def main(argv):
    try:
        if argv[:1] == ["prepare"] and len(argv) in (6, 8):
            at = int(argv[7]) if len(argv) == 8 and argv[6] == "--scan-en-at" else SCAN_EN_AT_PS
            prepare(*argv[1:6], scan_en_at_ps=at)
            return 0
        if argv[:1] == ["check"] and len(argv) == 2:
            return check(argv[1])
        if argv[:1] == ["cut"] and len(argv) in (6, 8):
            source = int(argv[7]) if len(argv) == 8 and argv[6] == "--from" else None
            cut(argv[1], argv[2], int(argv[3]), int(argv[4]), argv[5], source)
            return 0
        if argv[:1] == ["bump"] and len(argv) == 4:
            bump(argv[1], int(argv[2]), argv[3])
            return 0
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
