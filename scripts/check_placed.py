#!/usr/bin/env python3
"""Placed design check for dpd"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MACRO_CELL = "fakeram7_128x64"
UTILIZATION = 0.54
ASPECT = 1.5
MIN_HALO = 2.0
CHANNEL_RANGE = (18.0, 30.0)
TAP_REACH = 30.0
PIN_TRACK = 0.048
SIGNAL_TOP = 7
SUPPLY_LAYER = "M9"
CORE_CHAINS = 7

# Edge of each port group, with the north groups held to their half of the edge
EDGE_RULES = [
    ("west", r"^(clk_core|rst_core_n|cfr_.*)$"),
    ("east", r"^dac_.*$"),
    ("north_east", r"^tap_.*$"),
    ("north_west", r"^(clk_fab|rst_fab_n|ahb_.*|scan_.*)$"),
]

failures = []


def check(condition, name, detail):
    status = "ok  " if condition else "FAIL"
    print(f"check_placed: {status} {name}: {detail}")
    if not condition:
        failures.append(name)


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "class": "", "outputs": set(), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                cells[name]["outputs"].add(pin)
            elif name and pin and words[0] == "RECT":
                cells[name]["pins"].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return cells


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_placed: no {name} section")
    return [record.strip() for record in match.group(1).split(";\n") if record.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x) * int(step_x) / scale))
    components = {}
    for record in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         record, re.S)
        if not match:
            components[record.split()[1]] = None
            continue
        name, master, _, x, y, orientation = match.groups()
        components[name] = (master, float(x) / scale, float(y) / scale, orientation)
    pins = {}
    for record in section(text, "PINS"):
        name = record.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", record)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        location = (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "at": location,
                      "direction": direction.group(1) if direction else ""}
    nets = {}
    for record in section(text, "NETS"):
        name = record.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
    blockages = []
    hard_blockages = []
    blockage_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockage_text:
        for match in re.finditer(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockage_text.group(1)):
            blockages.append(tuple(float(value) / scale for value in match.groups()))
        for match in re.finditer(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 blockage_text.group(1)):
            hard_blockages.append(tuple(float(value) / scale for value in match.groups()))
    return die, rows, components, pins, nets, blockages, hard_blockages


def box_of(component, cells):
    master, x, y, orientation = component
    width, height = cells[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def netlist_area(path, cells):
    area = 0.0
    macros = 0
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        cell = match.group(1)
        if cell == MACRO_CELL:
            macros += 1
        elif cell in cells:
            area += cells[cell]["size"][0] * cells[cell]["size"][1]
    return area, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    print(f"check_placed: reading {args.def_file}")
    cells = read_lef(args.lef)
    die, rows, components, pins, nets, blockages, hard_blockages = read_def(args.def_file)
    settings = read_settings(args.settings)
    unplaced = [name for name, component in components.items() if component is None]
    check(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    components = {name: component for name, component in components.items() if component}
    unknown = sorted({component[0] for component in components.values() if component[0] not in cells})
    if unknown:
        sys.exit(f"check_placed: no LEF for {unknown[:5]}")

    # Outline from the rows, which span the core
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - ASPECT) / ASPECT < 0.01 and width > height, "outline",
          f"core {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Utilization at the floorplan, from the synthesized cells and the SRAM footprint
    synth_area, synth_macros = netlist_area(args.netlist, cells)
    macro_width, macro_height = cells[MACRO_CELL]["size"]
    floorplan_share = (synth_area + synth_macros * macro_width * macro_height) / (width * height)
    placed_area = sum(cells[master]["size"][0] * cells[master]["size"][1] for master, *_ in components.values())
    check(abs(floorplan_share - UTILIZATION) < 0.01, "utilization",
          f"{100 * floorplan_share:.1f}% at the floorplan, {100 * placed_area / (width * height):.1f}% placed with scan, taps and buffers")

    # SRAM band: flush south, off the pin edges, in stacks of two
    macros = {name: component for name, component in components.items() if component[0] == MACRO_CELL}
    boxes = {name: box_of(component, cells) for name, component in macros.items()}
    check(len(macros) == 10, "macro count", f"{len(macros)} SRAMs")
    inside = all(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                 and box[3] <= core[3] + 1e-6 for box in boxes.values())
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] - 1e-6
                and boxes[b][0] < boxes[a][2] - 1e-6 and boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    check(inside and not overlaps, "macro legality", f"inside the core: {inside}, overlaps: {len(overlaps)}")
    stacks = defaultdict(list)
    for name, box in boxes.items():
        stacks[round(box[0], 3)].append(name)
    bottoms = sorted(min(boxes[name][1] for name in names) - core[1] for names in stacks.values())
    check(bottoms and max(bottoms) <= PIN_TRACK, "macro band", f"{len(stacks)} stacks, bottom edges {max(bottoms):.3f} um above the core")
    clear = min(min(box[0] - core[0], core[2] - box[2], core[3] - box[3]) for box in boxes.values())
    check(clear >= MIN_HALO, "pin edges", f"SRAMs keep {clear:.2f} um from the west, east and north edges")
    stack_ok = len(stacks) == 5 and all(
        len(names) == 2 and len({macros[name][3] for name in names}) == 1 for names in stacks.values())
    check(stack_ok, "stacks", "five stacks of two, each of one orientation")

    # Pins face a channel, mirrored pairs share one, the last stack has its own
    faces = []
    for x, names in sorted(stacks.items()):
        orientation = macros[names[0]][3]
        pin_x = min(rect[0] for rects in cells[MACRO_CELL]["pins"].values() for rect in rects)
        west_pins = (orientation in ("N", "FS")) == (pin_x < macro_width / 2)
        faces.append((x, x + macro_width, "west" if west_pins else "east"))
    shared = 0
    own = 0
    for index, (left, right, side) in enumerate(faces):
        if side == "east":
            neighbour = next((item for item in faces[index + 1:]), None)
            gap = (neighbour[0] if neighbour else core[2]) - right
            if neighbour and neighbour[2] == "west" and CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
                shared += 1
            elif not neighbour and gap >= CHANNEL_RANGE[0]:
                own += 1
        else:
            neighbour = faces[index - 1] if index else None
            gap = left - (neighbour[1] if neighbour else core[0])
            if neighbour is None and gap >= CHANNEL_RANGE[0]:
                own += 1
    check(shared == 2 and own == 1, "orientation",
          f"{shared} mirrored pairs face a shared channel, {own} stack has its own; pin sides {[face[2] for face in faces]}")

    # Halos: a hard blockage and no row round each SRAM, and once legal no cell inside
    standard = {name: component for name, component in components.items() if component[0] != MACRO_CELL}
    covered = sum(1 for box in boxes.values() if any(
        block[0] <= max(box[0] - MIN_HALO, core[0]) and block[1] <= max(box[1] - MIN_HALO, core[1])
        and block[2] >= min(box[2] + MIN_HALO, core[2]) and block[3] >= min(box[3] + MIN_HALO, core[3])
        for block in hard_blockages))
    near_rows = sum(1 for row in rows for box in boxes.values()
                    if row[0] < box[2] + MIN_HALO and box[0] - MIN_HALO < row[0] + row[2]
                    and row[1] < box[3] + MIN_HALO and box[1] - MIN_HALO < row[1] + 0.27)
    row_low = min(row[1] for row in rows)
    legal = all(abs((component[2] - row_low) / 0.27 - round((component[2] - row_low) / 0.27)) < 1e-3
                for component in standard.values())
    intruders = 0
    for name, component in standard.items():
        box = box_of(component, cells)
        if any(box[0] < macro_box[2] + MIN_HALO and macro_box[0] - MIN_HALO < box[2]
               and box[1] < macro_box[3] + MIN_HALO and macro_box[1] - MIN_HALO < box[3] for macro_box in boxes.values()):
            intruders += 1
    check(covered == len(boxes) and near_rows == 0 and (intruders == 0 or not legal), "halos",
          f"{covered} of {len(boxes)} SRAMs in a hard keep-out of {MIN_HALO} um, {near_rows} rows inside one, "
          + (f"{intruders} legal cells inside one" if legal else f"cells not yet legal ({intruders} overlap one before legalization)"))
    band_top = max(box[3] for box in boxes.values())
    band_floor = min(box[1] for box in boxes.values())
    channels = [block for block in blockages if block[1] <= band_floor and band_top <= block[3]]
    check(len(channels) >= 3, "channel blockages",
          f"{len(channels)} soft blockages from the band's floor to above its top")

    # Pin sides and layers
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    centre = (die[0] + die[2]) / 2
    for name, pin in signal_pins.items():
        x, y = pin["at"] if pin["at"] else (None, None)
        edge = next((edge for edge, pattern in EDGE_RULES if re.match(pattern, name.split("[")[0])), None)
        if x is None or edge is None:
            misplaced.append(name)
            continue
        near = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                "north_east": abs(y - die[3]) < 0.5 and x > centre,
                "north_west": abs(y - die[3]) < 0.5 and x < centre}
        if not near[edge]:
            misplaced.append(name)
    south = [name for name, pin in signal_pins.items() if pin["at"] and abs(pin["at"][1] - die[1]) < 0.5]
    check(not misplaced and not south, "pin sides", f"{len(signal_pins)} signal pins, misplaced {misplaced[:4]}, on the south edge {south[:4]}")
    high = [name for name, pin in signal_pins.items() if any(int(layer[1:]) > SIGNAL_TOP for layer in pin["layers"])]
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supply.values() for layer in pin["layers"]}
    check(not high and supply_layers == {SUPPLY_LAYER} and {"VDD", "VSS"} <= set(supply), "routing layers",
          f"signal pins above M{SIGNAL_TOP}: {len(high)}, supply pins {sorted(supply)} on {sorted(supply_layers)}")
    signal_range = settings.get("signal_layers", "")
    top_signal = int(signal_range.split("-")[-1][1:]) if re.match(r"^M\d+-M\d+$", signal_range) else 99
    check(top_signal <= SIGNAL_TOP and settings.get("supply_pin_layer") == SUPPLY_LAYER, "flow settings",
          f"signal layers {signal_range}, supply pins on {settings.get('supply_pin_layer')}")

    # Taps in every row, and within reach of every cell along both wells
    taps = defaultdict(list)
    for name, component in standard.items():
        if "WELLTAP" in cells[component[0]]["class"]:
            taps[round(component[2], 3)].append(component[1])
    untapped = [row for row in rows if not any(row[0] <= x <= row[0] + row[2] for x in taps.get(round(row[1], 3), []))]
    check(not untapped, "tapped rows", f"{len(rows)} rows, {len(untapped)} without a tap")
    far = 0
    for name, component in standard.items():
        if "WELLTAP" in cells[component[0]]["class"]:
            continue
        box = box_of(component, cells)
        x = (box[0] + box[2]) / 2
        row = round((box[1] - row_low) / 0.27)
        reach = {}
        for offset in (-1, 0, 1):
            row_y = round(row_low + (row + offset) * 0.27, 3)
            reach[offset] = any(abs(tap - x) <= TAP_REACH for tap in taps.get(row_y, []))
        if not (reach[0] or (reach[-1] and reach[1])):
            far += 1
    check(far == 0, "tap reach", f"{far} cells farther than {TAP_REACH} um from a tap")

    # Scan chains: connectivity from the nets
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif instance in components and pin in cells[components[instance][0]]["outputs"]:
                drivers[net] = (instance, pin)

    def source(net, through):
        # Follow a net back through the cells named in through to what drives it
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = components[driver[0]][0]
            entry = next((pin for prefix, pin in through if master.startswith(prefix)), None)
            if entry is None:
                return driver
            net = pin_net.get((driver[0], entry))
        return None

    clock_path = [("ICG", "CLK"), ("BUF", "A"), ("INV", "A"), ("HB", "A")]
    data_path = [("BUF", "A"), ("INV", "A"), ("HB", "A")]
    flops = [name for name, component in components.items() if component[0].startswith("SDFH")]
    domain = {}
    for flop in flops:
        root = source(pin_net.get((flop, "CLK")), clock_path)
        domain[flop] = root[1] if root and root[0] == "PIN" else None
    check(all(domain.values()), "flop clocks", f"{len(flops)} scan flops, {sum(1 for value in domain.values() if not value)} without a clock port")
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", component[0])]
    check(not plain, "scan flops", f"{len(plain)} flops without scan")

    # Walk each chain from scan_in to scan_out, through any buffers that repair put on the way
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance in components and pin not in cells[components[instance][0]]["outputs"]:
                loads[net].append((instance, pin))
            elif instance == "PIN" and pins.get(pin, {}).get("direction") == "OUTPUT":
                loads[net].append(("PIN", pin))

    def scan_targets(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and components[instance][0].startswith("SDFH"):
                    found.append((instance, pin))
                elif re.match(r"^(BUF|HB|INV)", components[instance][0]):
                    output = next(iter(cells[components[instance][0]]["outputs"]))
                    pending.append(pin_net.get((instance, output)))
        return found

    chains = []
    visited = set()
    for index in range(CORE_CHAINS + 1):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ends_at_output = False
        while net:
            targets = scan_targets(net)
            following = [instance for instance, pin in targets if pin == "SI"]
            ends_at_output = ("PIN", f"scan_out[{index}]") in targets
            if len(following) != 1 or following[0] in visited:
                break
            visited.add(following[0])
            chain.append(following[0])
            net = pin_net.get((following[0], "QN"))
        chains.append((chain, ends_at_output))
    lengths = [len(chain) for chain, _ in chains]
    # Spare flops stay off the chains until a change puts them into use
    spares = {flop for flop in flops if flop.startswith("spare_")}
    functional = set(flops) - spares
    check(visited == functional and all(ends for _, ends in chains), "chain coverage",
          f"{len(visited & functional)} of {len(functional)} functional flops on chains of lengths {lengths}, "
          f"all ending at scan_out: {all(ends for _, ends in chains)}")
    check(not (visited & spares), "spare flops", f"{len(spares)} spare flops, {len(visited & spares)} on a chain")
    clocks = [sorted({domain.get(flop) for flop in chain}) for chain, _ in chains]
    expected = [["clk_core"]] * CORE_CHAINS + [["clk_fab"]]
    check(clocks == expected, "chain clocks", f"{clocks}")
    core_lengths = lengths[:CORE_CHAINS]
    check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, "chain balance",
          f"clk_core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    first_stages = []
    for chain, _ in chains:
        if chain:
            last = chain[-1]
            origin = source(pin_net.get((last, "D")), data_path)
            if origin and origin[0] in domain and domain[origin[0]] != domain[last]:
                first_stages.append(last)
    check(not first_stages, "chain ends", f"{len(first_stages)} chains end on a synchronizer's first stage")

    print(f"check_placed: {'FAIL' if failures else 'PASS'} ({len(failures)} of the checks failed{': ' + ', '.join(failures) if failures else ''})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
