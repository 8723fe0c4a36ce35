"""Writes the parasitics of the two-engine top's nets that drive engine inputs.

usage: pair_spef.py CONNECTIONS BLOCK.spef TOP.spef

OpenSTA annotates an instance's SPEF (read_spef -path) on the nets that are
driven inside the instance only. An input port's net is driven from the top,
so its wire would be timed without resistance or capacitance. This script
copies the RC network of each such port net of the block to the top net that
drives it, with the port node as the top driver's pin, internal nodes renamed
to the top net, instance pins under the engine's path and coupling
capacitance to other nets put to ground.

Each line of CONNECTIONS is: engine port top_net driver, where driver is a top
port's name or an instance pin (instance:pin), followed by further top pins
on the net, loaded at the driver's node.
"""

import collections
import re
import sys


def read_block(path, wanted):
    """Unit lines of the header, the name map, and the sections of the wanted nets."""
    names = {}
    header = []
    sections = {}
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            keyword = line.split()[0] if line.split() else ""
            if keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                header.append(line.rstrip("\n"))
            elif keyword == "*NAME_MAP":
                for entry in lines:
                    words = entry.split()
                    if not words:
                        continue
                    if not re.match(r"^\*\d+$", words[0]):
                        line, keyword = entry, words[0]
                        break
                    names[words[0]] = words[1]
            if keyword == "*D_NET":
                name = names.get(line.split()[1], line.split()[1])
                body = [line]
                for entry in lines:
                    body.append(entry)
                    if entry.startswith("*END"):
                        break
                plain = name.replace("\\", "")
                if plain in wanted:
                    sections[plain] = body
    return names, header, sections


def resolve(token, names):
    """Real name of a node, pin or net token."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        return f"{names.get(head, head)}:{tail}"
    return names.get(token, token)


def main():
    connections_path, block_path, top_path = sys.argv[1:4]
    connections = []
    with open(connections_path) as table:
        for line in table:
            fields = line.split()
            if fields:
                connections.append((fields[0], fields[1], fields[2], fields[3], fields[4:]))
    wanted = {port for _, port, _, _, _ in connections}
    names, header, sections = read_block(block_path, wanted)
    missing = sorted(wanted - set(sections))
    if missing:
        raise SystemExit(f"pair_spef.py: {block_path} has no net for {', '.join(missing[:5])}")

    nets = collections.OrderedDict()
    for engine, port, top_net, driver, loads in connections:
        net = nets.setdefault(top_net, {"driver": driver, "loads": set(), "pins": [],
                                        "caps": collections.OrderedDict(), "resistors": [], "offset": 0})
        net["loads"].update(loads)
        section = [line.split() for line in sections[port][1:]]
        part = None
        parts = collections.defaultdict(list)
        for words in section:
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = words[0]
                continue
            parts[part].append(words)
        own_pins = {resolve(words[1], names) for words in parts["*CONN"] if words[0] == "*I"}
        highest = -1

        def rename(token):
            """The node's name in the top net, or None for a node of another net."""
            nonlocal highest
            real = resolve(token, names)
            if real.replace("\\", "") == port:
                return net["driver"]
            if real in own_pins:
                return f"{engine}/{real}"
            head, _, tail = real.rpartition(":")
            if head.replace("\\", "") == port and tail.isdigit():
                highest = max(highest, int(tail))
                return f"{top_net}:{int(tail) + net['offset']}"
            return None

        for words in parts["*CONN"]:
            if words[0] == "*I":
                net["pins"].append(" ".join(["*I", f"{engine}/{resolve(words[1], names)}"] + words[2:]))
        for words in parts["*CAP"]:
            nodes = [rename(token) for token in words[1:-1]]
            ours = [node for node in nodes if node is not None]
            if not ours:
                raise SystemExit(f"pair_spef.py: {port}: capacitor {' '.join(words)} has {len(ours)} nodes of its net")
            net["caps"][ours[0]] = net["caps"].get(ours[0], 0.0) + float(words[-1])
        for words in parts["*RES"]:
            first, second = rename(words[1]), rename(words[2])
            if first is None or second is None:
                raise SystemExit(f"pair_spef.py: {port}: resistor {' '.join(words)} leaves its net")
            net["resistors"].append((first, second, float(words[3])))
        net["offset"] += highest + 1

    output = ['*SPEF "ieee 1481-1999"', '*DESIGN "sce_pair"', '*DATE ""', '*VENDOR ""', '*PROGRAM "pair_spef.py"',
              '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', *header, ""]
    for top_net, net in nets.items():
        total = sum(net["caps"].values())
        output.append(f"*D_NET {top_net} {total:.6g}")
        output.append("*CONN")
        if ":" in net["driver"]:
            output.append(f"*I {net['driver']} O")
        else:
            output.append(f"*P {net['driver']} I")
        output += net["pins"]
        output += [f"*I {load} I" for load in sorted(net["loads"])]
        output.append("*CAP")
        output += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(net["caps"].items(), 1)]
        output.append("*RES")
        resistors = net["resistors"] + [(net["driver"], load, 1e-06) for load in sorted(net["loads"])]
        output += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
        output += ["*END", ""]
    with open(top_path, "w") as spef:
        spef.write("\n".join(output) + "\n")
    print(f"pair_spef.py: {len(nets)} top nets from {len(connections)} engine input ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
