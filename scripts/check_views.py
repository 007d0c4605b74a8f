#!/usr/bin/env python3
"""Hand-off views of dpd"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 10)]
CLOCKS = ("clk_core", "clk_fab")
PORT_GROUPS = ("cfr_", "dac_", "tap_", "ahb_", "scan_")

failures = []


def say(text):
    print(f"check_views: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def netlist_ports(path):
    """{bit name: direction} from the port declarations of the top module"""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
    text = Path(path).read_text()
    header = text[:text.find("wire ")] if "wire " in text else text
    for direction, high, low, name in declaration.findall(header):
        if high == "":
            ports[name] = direction
            continue
        step = 1 if int(high) >= int(low) else -1
        for bit in range(int(low), int(high) + step, step):
            ports[f"{name}[{bit}]"] = direction
    return ports


def def_pins(path):
    """Die size in microns and {pin: layers} from the PINS section of a DEF"""
    scale = 1000.0
    die = None
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif line.startswith("END PINS"):
                break
            elif re.match(r"^\s*-\s+\S+\s+\+\s+NET", line):
                current = line.split()[1]
                pins[current] = set()
            elif current and "+ LAYER" in line:
                pins[current].add(line.split("+ LAYER")[1].split()[0])
    return die, pins


def read_lef(path):
    """Size, {pin: (direction, use, layers)} and obstruction layers of the first macro"""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        pins[match.group(1)] = (direction.group(1).lower() if direction else "",
                                use.group(1).lower() if use else "signal", layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstruction_layers


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]', text)


def parse_group(items, start):
    """One Liberty group body from just after its brace: (children, attributes, next index)"""
    children = []
    attributes = {}
    position = start
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            attributes[name] = items[position + 1].strip('"')
            position += 2
            while items[position] != ";":
                position += 1
            position += 1
            continue
        if items[position] != "(":
            raise ValueError(f"unparsed Liberty statement at {name} {items[position]}")
        arguments = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            grandchildren, inner, position = parse_group(items, position + 1)
            children.append((name, arguments, grandchildren, inner))
            position += 1
        else:
            attributes.setdefault(name, []).append(arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    return children, attributes, position


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if items[0] != "library" or items[1] != "(":
        raise ValueError("no library group")
    children, attributes, _ = parse_group(items, items.index("{") + 1)
    return items[2].strip('"'), children, attributes


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def lookup(table, templates, slew, load):
    """Bilinear value of a delay table at a clock slew and an output load, extrapolated at the edges"""
    name, arguments, _, attributes = table
    template = templates.get(arguments[0], {}) if arguments else {}
    indices = {}
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key][0][0])
        elif key in template:
            indices[key] = numbers(template[key][0][0])
    rows = [numbers(row) for row in attributes["values"][0]]
    variables = [template.get("variable_1", ""), template.get("variable_2", "")]
    point = [load if "capacitance" in variable else slew for variable in variables]

    def interpolate(axis, values, at):
        if len(axis) == 1:
            return values[0]
        upper = next((index for index, value in enumerate(axis) if value >= at), len(axis) - 1)
        upper = min(max(upper, 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        share = (at - low) / (high - low)
        return values[upper - 1] + share * (values[upper] - values[upper - 1])

    if len(rows) == 1:
        return interpolate(indices.get("index_1", [0.0]), rows[0], point[0])
    column = [interpolate(indices["index_2"], row, point[1]) for row in rows]
    return interpolate(indices["index_1"], column, point[0])


def cell_view(path, slew, load):
    """Cell name and {pin: (clock flag, clock-to-output late and early, checks)} of a timing model"""
    library_name, children, _ = read_liberty(path)
    templates = {arguments[0]: attributes for name, arguments, _, attributes in children
                 if name == "lu_table_template"}
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    _, cell_arguments, cell_children, _ = cells[0]
    pins = {}

    def visit(groups):
        for name, arguments, inner, attributes in groups:
            if name == "bus":
                visit(inner)
            if name != "pin":
                continue
            delays = []
            checks = set()
            # The load axis is the whole net, so the pin's own capacitance joins the external load
            net_load = load + float(attributes.get("capacitance", 0.0))
            for group, _, tables, timing in inner:
                if group != "timing":
                    continue
                kind = timing.get("timing_type", "combinational")
                if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                    checks.add(kind.split("_")[0])
                if kind in ("rising_edge", "falling_edge") and timing.get("related_pin") in CLOCKS:
                    for table in tables:
                        if table[0] in ("cell_rise", "cell_fall"):
                            delays.append(lookup(table, templates, slew, net_load))
            late = max(delays) if delays else None
            early = min(delays) if delays else None
            pins[arguments[0]] = (attributes.get("clock") == "true", late, early, checks)

    visit(cell_children)
    return library_name, cell_arguments[0], pins


def sta_ports(path, library):
    """{port: direction} and the clock ports as OpenSTA reads the library"""
    script = (f"read_liberty {path}\n"
              f"foreach pin [get_lib_pins {library}/dpd/*] {{\n"
              "  puts \"port [get_name $pin] [get_property $pin direction] [get_property $pin is_register_clock]\"\n"
              "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=300)
    finally:
        Path(handle.name).unlink()
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        raise RuntimeError((result.stdout + result.stderr).strip().splitlines()[-1:] or ["sta failed"])
    ports = {}
    clocks = set()
    for line in result.stdout.splitlines():
        if line.startswith("port "):
            _, name, direction, clock = line.split()
            ports[name] = direction
            if clock == "1":
                clocks.add(name)
    return ports, clocks


def openroad_reads(path, technology):
    """Name, size in database units and pin count of the abstract as OpenROAD reads it"""
    script = (f"read_lef {technology}\n"
              f"read_lef {path}\n"
              "set master [[ord::get_db] findMaster dpd]\n"
              "puts \"macro [$master getName] [$master getWidth] [$master getHeight] [llength [$master getMTerms]]\"\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired):
        return None
    finally:
        Path(handle.name).unlink()
    found = re.search(r"^macro (\S+) (\d+) (\d+) (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not found or "[ERROR" in result.stdout + result.stderr:
        return None
    return found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))


def check_lef(path, ports, die, layout_pins, technology):
    say(f"reading {path}")
    read = openroad_reads(path, technology)
    if read is None:
        fail(f"OpenROAD does not read {path} with {technology}")
    else:
        say(f"OpenROAD reads macro {read[0]}, {read[1]} x {read[2]} database units, {read[3]} pins")
    size, pins, obstruction_layers = read_lef(path)
    if size is None:
        fail("the LEF has no SIZE")
    elif die is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        fail(f"LEF size {size[0]} x {size[1]} um is not the die of the layout, {die}")
    else:
        say(f"LEF size {size[0]:.2f} x {size[1]:.2f} um, equal to the die of the final layout")

    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"ports missing from the LEF ({len(missing)}): {' '.join(missing[:8])}")
    wrong = [name for name in ports if name in pins and pins[name][0] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} LEF pins with the wrong direction: {' '.join(sorted(wrong)[:8])}")
    unlayered = [name for name in ports if name in pins and not pins[name][2]]
    if unlayered:
        fail(f"{len(unlayered)} LEF pins without a layer: {' '.join(sorted(unlayered)[:8])}")
    moved = [name for name in ports if name in pins and name in layout_pins and pins[name][2] != layout_pins[name]]
    if moved:
        fail(f"{len(moved)} LEF pins on another layer than in the layout: {' '.join(sorted(moved)[:8])}")
    extra = sorted(set(name for name, pin in pins.items() if pin[1] == "signal") - set(ports))
    if extra:
        fail(f"{len(extra)} LEF signal pins that dpd does not have: {' '.join(extra[:8])}")
    layers = {}
    for name in ports:
        if name in pins:
            for layer in pins[name][2]:
                layers[layer] = layers.get(layer, 0) + 1
    say(f"LEF signal pins {len(set(ports) & set(pins))} of {len(ports)}, by layer "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    for net, use in (("VDD", "power"), ("VSS", "ground")):
        pin = pins.get(net)
        if not pin or pin[1] != use or pin[2] != {"M9"}:
            fail(f"no {use} pin {net} on M9 alone in the LEF: {pin}")
        else:
            say(f"LEF {net} is a {use} pin on M9")

    missing_layers = [layer for layer in SIGNAL_LAYERS if layer not in obstruction_layers]
    if missing_layers:
        fail(f"LEF obstructions miss {' '.join(missing_layers)}")
    else:
        say(f"LEF obstructions on {' '.join(SIGNAL_LAYERS)}")


def check_liberty(path, ports, slew, load):
    say(f"reading {path}")
    try:
        library, cell, pins = cell_view(path, slew, load)
        read_ports, read_clocks = sta_ports(path, library)
    except (ValueError, RuntimeError, KeyError, IndexError, OSError, subprocess.TimeoutExpired) as error:
        fail(f"{path} does not read: {error}")
        return {}
    say(f"library {library}, cell {cell}, {len(read_ports)} pins and buses in OpenSTA")
    if cell != "dpd":
        fail(f"the cell is {cell}, not dpd")

    missing = sorted(name for name in ports if name not in read_ports or name not in pins)
    if missing:
        fail(f"ports missing from {library} ({len(missing)}): {' '.join(missing[:8])}")
    wrong = [name for name in ports if name in read_ports and read_ports[name] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} pins of {library} with the wrong direction: {' '.join(sorted(wrong)[:8])}")
    for clock in CLOCKS:
        if clock not in read_clocks or not pins.get(clock, (False,))[0]:
            fail(f"{clock} is no clock pin in {library}")
    say(f"{library} clock pins: {' '.join(sorted(read_clocks))}")

    untimed = sorted(name for name in ports if ports[name] == "output" and pins.get(name, (0, None))[1] is None)
    if untimed:
        fail(f"{len(untimed)} outputs without clock-to-output in {library}: {' '.join(untimed[:8])}")
    unchecked = sorted(name for name in ports if ports[name] == "input" and name not in CLOCKS
                       and not pins.get(name, (0, 0, 0, set()))[3])
    checked = sum(1 for name in ports if ports[name] == "input" and name not in CLOCKS) - len(unchecked)
    say(f"{library} inputs with setup and hold checks: {checked}, without: {' '.join(unchecked) or 'none'}")
    return pins


def compare_corners(ports, slow, fast):
    outputs = [name for name in ports if ports[name] == "output"
               and slow.get(name, (0, None))[1] is not None and fast.get(name, (0, None))[1] is not None]
    if not outputs:
        fail("no output has clock-to-output at both corners")
        return
    print(f"{'group':8} {'outputs':>7} {'SS late ps':>14} {'FF late ps':>14} {'SS - FF ps':>14}")
    for prefix in PORT_GROUPS:
        group = [name for name in outputs if name.startswith(prefix)]
        if not group:
            continue
        slow_late = [slow[name][1] for name in group]
        fast_late = [fast[name][1] for name in group]
        gaps = [slow[name][1] - fast[name][1] for name in group]
        print(f"{prefix:8} {len(group):7} {min(slow_late):6.1f}..{max(slow_late):6.1f} "
              f"{min(fast_late):6.1f}..{max(fast_late):6.1f} {min(gaps):6.1f}..{max(gaps):6.1f}")
    inverted = [name for name in outputs
                if slow[name][1] <= fast[name][1] or slow[name][2] <= fast[name][2]]
    if inverted:
        name = sorted(inverted)[0]
        fail(f"{len(inverted)} outputs whose SS clock-to-output is not larger than FF, such as {name}: "
             f"SS {slow[name][2]:.1f} to {slow[name][1]:.1f} ps, FF {fast[name][2]:.1f} to {fast[name][1]:.1f} ps")
    else:
        gaps = [slow[name][1] - fast[name][1] for name in outputs]
        say(f"SS clock-to-output is larger than FF on all {len(outputs)} outputs, "
            f"by {min(gaps):.1f} to {max(gaps):.1f} ps (late)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the abstract is read with")
    parser.add_argument("--slow", required=True, help="SS timing model")
    parser.add_argument("--fast", required=True, help="FF timing model")
    parser.add_argument("--netlist", required=True, help="netlist whose top ports the views must have")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout, for the die and pin layers")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew in ps for the table look-up")
    parser.add_argument("--load", type=float, default=3.0, help="external output load in fF for the table look-up")
    args = parser.parse_args()

    # Read the ports and the layout
    for path in (args.lef, args.tech_lef, args.slow, args.fast, args.netlist, args.def_file):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    if failures:
        say("FAIL")
        return 1
    ports = netlist_ports(args.netlist)
    prefixes = {name.split("_")[0] + "_" for name in ports if not name.startswith("clk_") and not name.startswith("rst_")}
    if not ports or not prefixes <= set(PORT_GROUPS):
        fail(f"unexpected ports in {args.netlist}: {sorted(prefixes)}")
    say(f"{len(ports)} port bits of dpd in {args.netlist}")
    die, layout_pins = def_pins(args.def_file)

    # Judge the abstract and both timing models
    check_lef(args.lef, ports, die, layout_pins, args.tech_lef)
    slow = check_liberty(args.slow, ports, args.slew, args.load)
    fast = check_liberty(args.fast, ports, args.slew, args.load)

    # Compare the corners
    say(f"clock-to-output at a clock slew of {args.slew:g} ps and an external load of {args.load:g} fF")
    if slow and fast:
        compare_corners(ports, slow, fast)

    if failures:
        say(f"FAIL: {len(failures)} faults")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
