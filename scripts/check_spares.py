#!/usr/bin/env python3
"""Spare cell islands of the final layout"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import Netlist, clock_port
from spares_used import plain, read_spares_used

MACRO_CELL = "fakeram7_128x64"
SPARE = re.compile(r"^spare_island(\d+)_([a-z_]+?)(\d*)$")
CLOCK_PORTS = ("clk_core", "clk_fab")
UNITS = [
    ("input stage", ("u_input_stage.", "u_delay_line.", "u_sample_tags.")),
    ("layer 1", ("u_layer1.",)),
    ("layer 2", ("u_layer2.",)),
    ("output layer", ("g_output_neuron[",)),
    ("residual and output", ("u_residual.", "u_output_stage.")),
    ("weight loader", ("u_control.u_weight_loader.",)),
    ("AHB slave and crossing", ("u_control.u_ahb_slave.", "u_control.u_core_access.")),
]

failures = []


def fail(message):
    print(f"check_spares: FAIL {message}")
    failures.append(message)


def stop(message):
    print(f"check_spares: FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": None, "inputs": set(), "outputs": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["outputs" if words[1].startswith("OUTPUT") else "inputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                cells[name]["inputs"].discard(pin)
                cells[name]["outputs"].discard(pin)
                pin = None
    return cells


def read_def(path, placed=True):
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        stop(f"no UNITS or COMPONENTS section in {path}")
    scale = float(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            words = statement.split()
            if len(words) < 3:
                stop(f"unparsed component in {path}: {statement[:80]}")
            if placed:
                stop(f"unplaced component in {path}: {statement[:80]}")
            components[words[1].replace("\\", "")] = (words[2], "UNPLACED", None, None, None)
            continue
        name, cell, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (cell, status, int(x) / scale, int(y) / scale, orient)
    if len(components) != int(section.group(1)):
        stop(f"{path} declares {section.group(1)} components but {len(components)} were read")
    return components


def box_of(component, cells):
    cell, _, x, y, _ = component
    width, height = cells[cell]["size"]
    return (x, y, x + width, y + height)


def box_distance(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def unit_of(name):
    for unit, prefixes in UNITS:
        if any(prefix in name for prefix in prefixes):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--start", required=True, help="floorplan layout in which the spares were placed")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-used", help="list of the spare cells taken into use, each held to its listed pins")
    parser.add_argument("--reach", type=float, default=15.0)
    parser.add_argument("--halo", type=float, default=2.16)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    final = read_def(args.def_path)
    start = read_def(args.start, placed=False)
    try:
        design = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        stop(f"cannot read {args.netlist}: {error}")
    netlist_pins = {name.lstrip("\\"): pins for name, pins in design.pins.items()}
    netlist_cells = {name.lstrip("\\"): cell for name, cell in design.cells.items()}
    for name, component in final.items():
        if component[0] not in cells or cells[component[0]]["size"] is None:
            stop(f"no LEF size for {component[0]} ({name})")

    # Group the spares by island
    islands = defaultdict(dict)
    for name, component in final.items():
        match = SPARE.match(name)
        if match:
            islands[int(match.group(1))][name] = component
        elif name.startswith("spare_"):
            fail(f"{name} does not follow the spare naming")
    if not islands:
        stop(f"no spare cells in {args.def_path}")
    print(f"check_spares: {len(islands)} islands, {sum(len(members) for members in islands.values())} cells")

    # Check that every island holds the same mix
    def mix(members):
        return sorted((SPARE.match(name).group(2) + SPARE.match(name).group(3), component[0])
                      for name, component in members.items())
    reference = mix(islands[min(islands)])
    for number, members in sorted(islands.items()):
        if mix(members) != reference:
            fail(f"island {number} holds {len(members)} cells whose mix differs from island {min(islands)}")
    flop_kind = [kind for kind, cell in reference if cell.startswith("SDFH")]
    if not flop_kind:
        fail("an island holds no flip-flop")

    # Check that the spares are where the floorplan put them, with the same masters
    start_spares = {name: component for name, component in start.items() if SPARE.match(name)}
    final_spares = {name: component for islands_members in islands.values() for name, component in islands_members.items()}
    if set(start_spares) != set(final_spares):
        fail(f"spares added or removed since the floorplan: {sorted(set(start_spares) ^ set(final_spares))[:5]}")
    changed = [name for name in start_spares.keys() & final_spares.keys()
               if start_spares[name][0] != final_spares[name][0] or start_spares[name][2:] != final_spares[name][2:]]
    if changed:
        fail(f"{len(changed)} spares resized or moved since the floorplan, first {sorted(changed)[0]}")
    loose = [name for name, component in final_spares.items() if component[1] != "FIXED"]
    if loose:
        fail(f"{len(loose)} spares are not fixed, first {sorted(loose)[0]}")
    print(f"check_spares: {len(final_spares)} spares unchanged in master and place since the floorplan, "
          f"{len(changed)} changed")

    # Check that no spare lies south of the logic region's floor, in the SRAM band or its channels
    macro_tops = [box_of(component, cells)[3] for component in final.values() if component[0] == MACRO_CELL]
    if len(macro_tops) != 10:
        stop(f"expected ten {MACRO_CELL} in {args.def_path}, found {len(macro_tops)}")
    floor = max(macro_tops) + args.halo
    low = [name for name, component in final_spares.items() if component[3] < floor - 1e-6]
    if low:
        fail(f"{len(low)} spares lie below {floor:.3f} um, in the SRAM band or its channels, first {sorted(low)[0]}")

    # Read the spares in use
    uses = {}
    if args.spares_used:
        try:
            uses = read_spares_used(args.spares_used)
        except (OSError, ValueError) as error:
            stop(f"{error}")
        unknown = sorted(set(uses) - set(final_spares))
        if unknown:
            fail(f"{len(unknown)} spares of the list are not in the layout, first {unknown[0]}")
        for name, use in sorted(uses.items()):
            if name in final_spares and final_spares[name][0] != use.master:
                fail(f"{name} is a {final_spares[name][0]}, the list gives {use.master}")
        print(f"check_spares: {len(uses)} spares in use: "
              f"{', '.join(f'{name} ({use.function})' for name, use in sorted(uses.items()))}")

    # Check the connections: a spare in use exactly as listed, every other one with its inputs on the island's
    # tie net and its outputs open, and every clock pin on a clock tree
    domains = {}
    for number, members in sorted(islands.items()):
        tie_net = f"spare_island{number:02d}_low"
        tie_driver = design.drivers.get(tie_net)
        if not tie_driver or not tie_driver[0].startswith(f"spare_island{number:02d}_tie_low"):
            fail(f"{tie_net} is not driven by the island's tie cell")
        for load, pin in design.loads.get(tie_net, []):
            if not load.startswith(f"spare_island{number:02d}_"):
                fail(f"{tie_net} reaches {load}/{pin}, outside its island")
        for name in members:
            cell = netlist_cells.get(name)
            if not cell:
                fail(f"{name} is missing from the netlist")
                continue
            pins = netlist_pins[name]
            lef = cells[cell]
            if name in uses:
                listed = uses[name].pins
                connected = {pin: plain(net) for pin, net in pins.items()}
                differ = [f"{pin} on {connected.get(pin, 'nothing')}, listed {listed.get(pin, 'open')}"
                          for pin in sorted(set(connected) | set(listed)) if connected.get(pin) != listed.get(pin)]
                if differ:
                    fail(f"{name} is not connected as listed: {'; '.join(differ)}")
            for pin in sorted(lef["inputs"]):
                net = pins.get(pin)
                if pin == "CLK":
                    domain = clock_port(design, net, CLOCK_PORTS) if net else None
                    if domain is None:
                        fail(f"{name}/CLK is not on a clock tree")
                    elif cell.startswith("SDFH"):
                        domains[name] = domain
                elif name in uses:
                    continue
                elif net != tie_net:
                    fail(f"{name}/{pin} is on {net}, not on {tie_net}")
            for pin in sorted(lef["outputs"]):
                net = pins.get(pin)
                if net is None or name in uses or (net == tie_net and name == f"spare_island{number:02d}_tie_low"):
                    continue
                fail(f"{name}/{pin} drives {net}")

    # Count and area by kind
    total_area = sum(cells[component[0]]["size"][0] * cells[component[0]]["size"][1]
                     for name, component in final.items()
                     if component[0] != MACRO_CELL and not component[0].startswith("FILLER"))
    by_cell = Counter()
    area_by_cell = Counter()
    kinds_by_cell = defaultdict(set)
    for name, component in final_spares.items():
        width, height = cells[component[0]]["size"]
        by_cell[component[0]] += 1
        area_by_cell[component[0]] += width * height
        kinds_by_cell[component[0]].add(SPARE.match(name).group(2) + SPARE.match(name).group(3))
    spare_area = sum(area_by_cell.values())
    print("check_spares: cell                      count  area um2  names in each island")
    for cell, count in sorted(by_cell.items(), key=lambda item: -area_by_cell[item[0]]):
        print(f"check_spares: {cell:24s} {count:6d} {area_by_cell[cell]:9.2f}  {', '.join(sorted(kinds_by_cell[cell]))}")
    print(f"check_spares: spares {spare_area:.1f} um2 of {total_area:.1f} um2 of placed standard cells "
          f"(fill excluded), {100 * spare_area / total_area:.2f}%")
    print(f"check_spares: flops by clock: {dict(sorted(Counter(domains.values()).items()))}")

    # Find the island boxes and the clocks of their flops
    island_boxes = {}
    island_clocks = {}
    for number, members in islands.items():
        boxes = [box_of(component, cells) for component in members.values()]
        island_boxes[number] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                max(b[2] for b in boxes), max(b[3] for b in boxes))
        island_clocks[number] = {domains[name] for name in members if name in domains}

    # Measure every register's distance to the nearest island with a flop of its clock and every gate kind
    worst = {}
    over = []
    unclocked = []
    for name, component in final.items():
        if not component[0].startswith("SDFH") or name in final_spares:
            continue
        net = netlist_pins.get(name, {}).get("CLK")
        domain = clock_port(design, net, CLOCK_PORTS) if net else None
        if domain is None:
            unclocked.append(name)
            continue
        box = box_of(component, cells)
        distance, island = min((box_distance(box, island_boxes[number]), number)
                               for number in islands if domain in island_clocks[number])
        unit = unit_of(name)
        if unit not in worst or distance > worst[unit][0]:
            worst[unit] = (distance, name, island, domain)
        if distance > args.reach:
            over.append((distance, name))
    if unclocked:
        fail(f"{len(unclocked)} registers with no clock found, first {sorted(unclocked)[0]}")
    print(f"check_spares: worst distance from a register to an island with a flop of its clock and every gate kind")
    for unit in [unit for unit, _ in UNITS] + ["other"]:
        if unit in worst:
            distance, name, island, domain = worst[unit]
            print(f"check_spares:   {unit:24s} {distance:5.1f} um  {name} ({domain}) to island {island:02d}")
    if over:
        over.sort(reverse=True)
        fail(f"{len(over)} registers lie over {args.reach:g} um from an island, worst {over[0][0]:.1f} um at {over[0][1]}")

    # Share the logic area out to the nearest island, to show the islands follow the logic
    logic = Counter()
    for name, component in final.items():
        cell = component[0]
        if name in final_spares or cell == MACRO_CELL or cell.startswith(("FILLER", "TAPCELL")):
            continue
        box = box_of(component, cells)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nearest = min(islands, key=lambda number: math.hypot(
            centre[0] - (island_boxes[number][0] + island_boxes[number][2]) / 2,
            centre[1] - (island_boxes[number][1] + island_boxes[number][3]) / 2))
        logic[nearest] += (box[2] - box[0]) * (box[3] - box[1])
    print("check_spares: island map, north row first: number, clocks of its flops (c core, f fabric), "
          "logic area nearest to it in um2")
    rows = defaultdict(list)
    for number, box in island_boxes.items():
        rows[round(box[1], 1)].append(number)
    for y in sorted(rows, reverse=True):
        line = "  ".join(f"{number:02d}{''.join(sorted(clock[4] for clock in island_clocks[number])):2s}"
                         f"{logic[number]:5.0f}" for number in sorted(rows[y], key=lambda n: island_boxes[n][0]))
        print(f"check_spares:   y {y:5.1f}  {line}")
    shares = [logic[number] for number in islands]
    mean = sum(shares) / len(shares)
    print(f"check_spares: logic area per island {min(shares):.0f} to {max(shares):.0f} um2, mean {mean:.0f} um2")

    if failures:
        print(f"check_spares: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
