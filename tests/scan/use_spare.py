#!/usr/bin/env python3
"""Netlist with a spare flop taken into use"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_scan import read_record, trace  # noqa: E402
from check_spares import read_def  # noqa: E402
from netlist import Netlist, clock_port  # noqa: E402
from spares_used import plain, register_base  # noqa: E402

SOURCE = "u_output_stage.blanked"
REGISTER = "u_output_stage.blanked_late"
BLANKED_NET = "spare_use_blanked"
LATE_NET = "spare_use_late_n"


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def statement_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(net_text(name)) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def set_pin(text, name, pin, net):
    """Connect one pin of an instance to a net, adding the pin if it is open."""
    start, end = statement_span(text, name)
    statement = text[start:end]
    connection = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()]*?)\s*\)")
    if connection.search(statement):
        statement = connection.sub(lambda _: f".{pin}({net_text(net)})", statement, count=1)
    else:
        statement = statement[:statement.rindex(")")] + f",\n    .{pin}({net_text(net)}))" + statement[statement.rindex(")") + 1:]
    return text[:start] + statement + text[end:]


def declare(text, nets):
    first_wire = re.search(r"^\s*wire\b", text, re.MULTILINE)
    declarations = "".join(f" wire {net};\n" for net in nets)
    return text[:first_wire.start()] + declarations + text[first_wire.start():]


def find_register(design, register):
    found = [name for name, cell in design.cells.items() if register_base(name) == register]
    if len(found) != 1:
        raise ValueError(f"{len(found)} flops hold {register}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist")
    parser.add_argument("--record", required=True, help="stitching record")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--island", type=int, default=26)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prefix = f"spare_island{args.island:02d}"
    spare = f"{prefix}_flop0"
    inverter = f"{prefix}_inv0"

    # Read the layout and find the register that the new one follows
    design = Netlist(args.netlist)
    components = read_def(args.def_path)
    source = find_register(design, SOURCE)
    source_inverted = design.pins[source]["QN"]
    spare_clock = design.pins[spare]["CLK"]
    print(f"use_spare: {spare} takes {REGISTER} from {plain(source)}, whose QN is {plain(source_inverted)}")

    # Pick the closest flop on a chain of the spare's clock that inverts no more and is shorter than the longest
    record = read_record(args.record)
    longest = max(length for _, length in record.values())
    _, spare_x, spare_y = components[spare][0], components[spare][2], components[spare][3]
    best = None
    for chain in range(args.chains):
        parities = []
        flops, inverted, problem = trace(design, chain, parities)
        if problem or inverted or len(flops) >= longest:
            continue
        if clock_port(design, design.pins[flops[0]]["CLK"]) != clock_port(design, spare_clock):
            continue
        for position, name in enumerate(flops[:-1]):
            output = design.pins[name]["QN"]
            if (flops[position + 1], "SI") not in design.loads.get(output, []):
                continue
            _, _, x, y, _ = components[plain(name)]
            distance = math.hypot(x - spare_x, y - spare_y)
            if best is None or distance < best[0]:
                best = (distance, chain, name, flops[position + 1], output)
    if best is None:
        print("use_spare: FAIL no chain flop drives its successor's SI directly")
        return 1
    distance, chain, neighbour, successor, chain_net = best
    scan_enable = design.pins[neighbour]["SE"]
    print(f"use_spare: joins chain {chain} after {plain(neighbour)}, {distance:.1f} um away, "
          f"before {plain(successor)}, with SE on {plain(scan_enable)}")

    # Rewire the spare flop, its inverter and the chain
    text = open(args.netlist).read()
    text = set_pin(text, successor, "SI", LATE_NET)
    for pin, net in (("D", BLANKED_NET), ("SE", scan_enable), ("SI", chain_net), ("QN", LATE_NET)):
        text = set_pin(text, spare, pin, net)
    text = set_pin(text, inverter, "A", source_inverted)
    text = set_pin(text, inverter, "Y", BLANKED_NET)
    text = declare(text, [BLANKED_NET, LATE_NET])
    final = os.path.join(args.out, "final")
    os.makedirs(final, exist_ok=True)
    open(os.path.join(final, "dpd.v"), "w").write(text)

    # Write the stitching record and the list of spares in use
    changed = Netlist(os.path.join(final, "dpd.v"))
    with open(os.path.join(final, "scan.txt"), "w") as out:
        for number in sorted(record):
            clock, length = record[number]
            out.write(f"scan: chain {number} on {clock}, {length + (number == chain)} flops\n")
        out.write(f"scan: chain {chain} joins {spare} after {plain(neighbour)}\n")

    # Every scan flop inverts, so a chain of odd length inverts
    with open(os.path.join(final, "scan_chains.txt"), "w") as out:
        out.write(f"# Scan chains with {spare} joined\n")
        out.write("chain  clock     flops  inverting\n")
        for number in sorted(record):
            clock, length = record[number]
            length += number == chain
            out.write(f"{number:<6d} {clock:9s} {length:<6d} {'yes' if length % 2 else 'no'}\n")
    with open(os.path.join(final, "spares_used.csv"), "w") as out:
        out.write("spare,master,island,function,pins\n")
        for name, function in ((spare, f"register {REGISTER}"), (inverter, "term blanked")):
            pins = " ".join(f"{pin}={plain(net)}" for pin, net in sorted(changed.pins[name].items()))
            out.write(f"{name},{changed.cell_of(name)},{args.island},{function},{pins}\n")

    # Add the register to the synthesized netlist, from the complement of its source through an inverter
    reference = Netlist(args.reference)
    reference_source = find_register(reference, SOURCE)
    text = open(args.reference).read()
    end = text.rindex("endmodule")
    text = (text[:end]
            + f" INVx2_ASAP7_75t_L spare_use_blanked_inverter (.A({net_text(reference.pins[reference_source]['QN'])}),\n"
            + f"    .Y({BLANKED_NET}));\n"
            + f" DFFHQNx1_ASAP7_75t_R \\{REGISTER}$_DFF_P_  (.CLK({net_text(reference.pins[reference_source]['CLK'])}),\n"
            + f"    .D({BLANKED_NET}),\n    .QN({LATE_NET}));\n"
            + text[end:])
    text = declare(text, [BLANKED_NET, LATE_NET])
    synth = os.path.join(args.out, "synth")
    os.makedirs(synth, exist_ok=True)
    open(os.path.join(synth, "dpd.v"), "w").write(text)
    print(f"use_spare: wrote {final}/dpd.v, scan.txt, scan_chains.txt, spares_used.csv and {synth}/dpd.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
