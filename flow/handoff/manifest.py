"""Writes README.txt of a hand-off folder: what each view is and where it came from.

usage: manifest.py RESULTS HANDOFF
"""

import collections
import hashlib
import os
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    results, handoff = sys.argv[1:3]
    variant = os.path.basename(os.path.normpath(results))
    macros = collections.Counter()
    with open(os.path.join(handoff, "sce.v")) as netlist:
        for line in netlist:
            match = re.match(r"\s*(fakeram\w+)\s", line)
            if match:
                macros[match.group(1)] += 1
    macro_list = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))

    lines = [
        f"Hand-off views of the routed block sce, flow variant {variant}, written by make handoff.",
        f"Routed database {results}/6_final.odb, sha256 {digest(os.path.join(results, '6_final.odb'))}",
        "",
        "sce.gds           layout of the block, as the flow wrote it. The SRAM macros "
        f"({macro_list}) are references to empty structures of the same names: the kit has only "
        "their abstract (LEF), so their layout is not in this file and must be merged from the "
        "memory's own GDS.",
        "sce.lef           abstract: pins with their layers, obstructions on M1 to M7 with the "
        "keep-out open on the layers that the block does not route there, the M8 straps as obstructions, "
        "supply pins on M9 (the routed block's own)",
        "sce_ss_early.lib  timing model at SS (0.63 V, 100 C), functional mode, early delays; load it "
        "with read_liberty -min",
        "sce_ss_late.lib   the same with the late delays; load it with read_liberty -max. Both carry the "
        "block's checks, and the chip puts its 5% derate on their delays only",
        "sce_tt_*.lib      the pair at TT (0.7 V, 25 C)",
        "sce_ff_*.lib      the pair at FF (0.77 V, 0 C)",
        "sce_shift_*.lib   the three pairs in scan shift mode",
        "sce.v             netlist without physical cells (fill, tap, decap)",
        "sce_physical.v    netlist with every cell and the supply connections",
        "sce.spef          parasitics from the flow's OpenRCX extraction, one rule set for all corners",
        "sce_func.sdc      functional mode, every figure written out",
        "sce_shift.sdc     scan shift mode, every figure written out",
        "scan_chains.rpt   scan chains in shift order, traced on the routed netlist",
        "clocks_*.rpt      clock insertion and skew at each corner",
        "ports_*.rpt       port arcs of each pair of models by port group",
        "arcs_*.rpt        port slacks of each pair of models against the routed block's, by mode and corner",
        "keepout.rpt       what crosses the keep-out",
        "lef_pins.log      the abstract's pins against the routed block's",
        "",
        "Timing through the SRAM macros rests on their typical-only Liberty views at every corner, "
        "so those figures are estimates.",
    ]
    with open(os.path.join(handoff, "README.txt"), "w") as readme:
        readme.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
