#!/usr/bin/env python3
"""Netlist with a spare flop"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import Netlist  # noqa: E402

SPARE = "spare_island07_flop0"
TIE = "spare_island07_tie0"
TIE_NET = "spare_island07_low"
SCAN_NET = "spare_island07_scan"


def statement_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=["open", "spliced"], required=True)
    parser.add_argument("--tie-cell", default="TIELOx1_ASAP7_75t_R")
    args = parser.parse_args()
    design = Netlist(args.netlist)
    text = open(args.netlist).read()

    # Pick the first scan flop whose QN drives the next SI directly, for its clock and its place in a chain
    host = None
    for name, cell in design.cells.items():
        if not cell.startswith("SDFH"):
            continue
        loads = [load for load in design.loads.get(design.pins[name].get("QN", ""), []) if load[1] == "SI"]
        if len(loads) == 1:
            host, (after, _) = name, loads[0]
            break
    if host is None:
        print(f"add_spare: FAIL no scan flop in {args.netlist} drives an SI pin directly")
        return 1
    clock = design.pins[host]["CLK"]
    chain_net = design.pins[host]["QN"]

    # Use the layout's own spare flop where the netlist has one
    if SPARE in design.cells:
        if args.mode == "spliced":
            start, end = statement_span(text, after)
            statement = re.sub(r"\.SI\(\s*" + re.escape(chain_net) + r"\s*\)", f".SI({SCAN_NET})", text[start:end])
            text = text[:start] + statement + text[end:]
            start, end = statement_span(text, SPARE)
            statement = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({chain_net})", text[start:end])
            statement = statement.replace(f"{SPARE} (", f"{SPARE} (.QN({SCAN_NET}),\n    ", 1)
            text = text[:start] + statement + text[end:]
            first_wire = re.search(r"^\s*wire\b", text, re.MULTILINE)
            text = text[:first_wire.start()] + f" wire {SCAN_NET};\n" + text[first_wire.start():]
            print(f"add_spare: spliced the layout's {SPARE} between {host} and {after}")
        else:
            print(f"add_spare: the layout's {SPARE} is already off the chains")
        open(args.out, "w").write(text)
        return 0

    # Splice the spare between the host and the flop after it, or leave its QN open
    scan_input = TIE_NET
    scan_output = ""
    if args.mode == "spliced":
        start, end = statement_span(text, after)
        statement = re.sub(r"\.SI\(\s*" + re.escape(chain_net) + r"\s*\)", f".SI({SCAN_NET})", text[start:end])
        text = text[:start] + statement + text[end:]
        scan_input, scan_output = chain_net, SCAN_NET
        print(f"add_spare: spliced {SPARE} between {host} and {after}")
    else:
        print(f"add_spare: {SPARE} on the clock of {host}, off the chains")

    # Declare the nets and add the tie cell and the spare flop
    declarations = f" wire {TIE_NET};\n wire {SCAN_NET};\n"
    first_wire = re.search(r"^\s*wire\b", text, re.MULTILINE)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    cells = (f" {args.tie_cell} {TIE} (.L({TIE_NET}));\n"
             f" SDFHx1_ASAP7_75t_R {SPARE} (.CLK({clock}),\n    .QN({scan_output}),\n    .D({TIE_NET}),\n"
             f"    .SE({TIE_NET}),\n    .SI({scan_input}));\n")
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
