#!/usr/bin/env python3
"""Hand-off views of dpd"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 10)]
CLOCKS = ("clk_core", "clk_fab")
PORT_GROUPS = ("cfr_", "dac_", "tap_", "ahb_", "scan_")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
LEF_DBU = 0.001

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
    """Die box in microns and {pin: [(layer, x1, y1, x2, y2)]} in microns from the PINS section of a DEF"""
    scale = 1000.0
    die = None
    pins = {}
    current = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            elif line.startswith("END PINS"):
                break
            elif re.match(r"^\s*-\s+\S+\s+\+\s+NET", line):
                current = line.split()[1]
                pins[current] = []
                shapes = []
            elif current and "+ LAYER" in line:
                layer = line.split("+ LAYER")[1].split()[0]
                shapes.append((layer, [float(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]))
            elif current and re.search(r"\+ (FIXED|PLACED)", line):
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not place or place.group(3) != "N":
                    raise ValueError(f"unparsed pin placement of {current}: {line.strip()}")
                x, y = float(place.group(1)), float(place.group(2))
                pins[current] = [(layer, (x + box[0]) / scale, (y + box[1]) / scale,
                                  (x + box[2]) / scale, (y + box[3]) / scale) for layer, box in shapes]
    return die, pins


def read_lef(path):
    """Size, {pin: direction, use, shapes} and {layer: obstruction rectangles} of the macro, in microns"""
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "signal", "shapes": []}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].lower()
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and (pin or in_obstruction):
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["shapes"].append((layer, *box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "PATH", "VIA") and (pin or in_obstruction):
            raise ValueError(f"unparsed LEF geometry: {line.strip()}")
    return size, pins, obstructions


def side(shape, size):
    """Edge of the outline that a pin shape touches"""
    _, x1, y1, x2, y2 = shape
    touches = [edge for edge, on in (("west", x1 <= 1e-6), ("east", x2 >= size[0] - 1e-6),
                                     ("south", y1 <= 1e-6), ("north", y2 >= size[1] - 1e-6)) if on]
    return touches[0] if len(touches) == 1 else "corner" if touches else "inside"


def group_of(name):
    return next((prefix + "*" for prefix in PORT_GROUPS if name.startswith(prefix)), name.split("[")[0])


def layer_map(path):
    """{layer name with purpose: (GDS layer, datatype)} from a KLayout technology file"""
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", Path(path).read_text())
    if not entries:
        raise ValueError(f"no layer map in {path}")
    return {name: (int(number), int(datatype)) for name, number, datatype in entries}


def region(boxes, dbu):
    result = db.Region()
    for x1, y1, x2, y2 in boxes:
        result.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result


def read_def_layout(def_file, lef_files):
    """The final layout with every cell drawn as its LEF view, and the net name on each top-level shape"""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.net_property_name = "net"
    layout = db.Layout()
    layout.dbu = LEF_DBU
    layout.read(def_file, options)
    return layout


def def_layer(layout, layer):
    """Every shape of a metal layer in the DEF layout, and its top-level wires and pins by net"""
    top = layout.top_cell()
    every = db.Region()
    by_net = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.split(".")[0] != layer or name.endswith(".LABEL"):
            continue
        every.insert(top.begin_shapes_rec(index))
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is not None and shape.polygon is not None:
                by_net.setdefault(net, db.Region()).insert(shape.polygon)
    return every, by_net


def gds_layer(layout, numbers):
    index = layout.find_layer(*numbers)
    return db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))


def layer_pitches(path):
    """{routing layer: pitch in microns} from a technology LEF"""
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", Path(path).read_text(), re.M | re.S):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if re.search(r"TYPE\s+ROUTING", match.group(2)) and pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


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


def lookup(table, templates, point):
    """Bilinear value of a table at {variable: value}, extrapolated at the edges"""
    name, arguments, _, attributes = table
    template = templates.get(arguments[0], {}) if arguments else {}
    rows = [numbers(row) for row in attributes["values"][0]]
    if arguments and arguments[0] == "scalar":
        return rows[0][0]
    indices = {}
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key][0][0])
        elif key in template:
            indices[key] = numbers(template[key][0][0])
    at = [point[template[variable]] for variable in ("variable_1", "variable_2") if variable in template]

    def interpolate(axis, values, value):
        if len(axis) == 1:
            return values[0]
        upper = next((index for index, position in enumerate(axis) if position >= value), len(axis) - 1)
        upper = min(max(upper, 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        share = (value - low) / (high - low)
        return values[upper - 1] + share * (values[upper] - values[upper - 1])

    if len(rows) == 1:
        return interpolate(indices.get("index_1", [0.0]), rows[0], at[0])
    column = [interpolate(indices["index_2"], row, at[1]) for row in rows]
    return interpolate(indices["index_1"], column, at[0])


def cell_view(path, slew, load, input_slew=None):
    """Library and cell name, and for each pin: clock flag, clock-to-output late and early, and the worst setup
    and hold requirement against each clock, at a clock slew, an input slew and an external load"""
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
            output_clocks = set()
            checks = {}
            periods = []
            # The load axis is the whole net, so the pin's own capacitance joins the external load
            point = {"related_pin_transition": slew, "input_net_transition": slew,
                     "constrained_pin_transition": slew if input_slew is None else input_slew,
                     "total_output_net_capacitance": load + float(attributes.get("capacitance", 0.0))}
            for group, _, tables, timing in inner:
                if group != "timing":
                    continue
                kind = timing.get("timing_type", "combinational")
                related = timing.get("related_pin")
                if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                    values = [lookup(table, templates, point) for table in tables
                              if table[0] in ("rise_constraint", "fall_constraint")]
                    key = (kind.split("_")[0], related)
                    checks[key] = max(values + [checks.get(key, float("-inf"))])
                if kind == "minimum_period":
                    periods += [lookup(table, templates, point) for table in tables
                                if table[0] in ("rise_constraint", "fall_constraint")]
                if kind in ("rising_edge", "falling_edge") and related in CLOCKS:
                    output_clocks.add(related)
                    for table in tables:
                        if table[0] in ("cell_rise", "cell_fall"):
                            delays.append(lookup(table, templates, point))
            pins[arguments[0]] = {"clock": attributes.get("clock") == "true",
                                  "late": max(delays) if delays else None,
                                  "early": min(delays) if delays else None,
                                  "output_clocks": output_clocks, "checks": checks,
                                  "minimum_period": max(periods) if periods else None}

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


def check_lef(path, ports, die, def_shapes, technology):
    say(f"reading {path}")
    read = openroad_reads(path, technology)
    if read is None:
        fail(f"OpenROAD does not read {path} with {technology}")
    else:
        say(f"OpenROAD reads macro {read[0]}, {read[1]} x {read[2]} database units, {read[3]} pins")
    try:
        size, pins, obstructions = read_lef(path)
    except (ValueError, IndexError) as error:
        fail(f"{path} does not read: {error}")
        return None, {}, {}
    width, height = (die[2] - die[0], die[3] - die[1]) if die else (None, None)
    if size is None:
        fail("the LEF has no SIZE")
    elif die is None or die[:2] != (0.0, 0.0) or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        fail(f"LEF size {size[0]} x {size[1]} um is not the die of the layout, {die}")
    else:
        say(f"LEF size {size[0]:.2f} x {size[1]:.2f} um, equal to the die of the final layout")

    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"ports missing from the LEF ({len(missing)}): {' '.join(missing[:8])}")
    wrong = [name for name in ports if name in pins and pins[name]["direction"] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} LEF pins with the wrong direction: {' '.join(sorted(wrong)[:8])}")
    unlayered = [name for name in ports if name in pins and not pins[name]["shapes"]]
    if unlayered:
        fail(f"{len(unlayered)} LEF pins without a shape: {' '.join(sorted(unlayered)[:8])}")
    extra = sorted(set(name for name, pin in pins.items() if pin["use"] == "signal") - set(ports))
    if extra:
        fail(f"{len(extra)} LEF signal pins that dpd does not have: {' '.join(extra[:8])}")
    layers = {}
    for name in ports:
        for layer in {shape[0] for shape in pins.get(name, {}).get("shapes", [])}:
            layers[layer] = layers.get(layer, 0) + 1
    say(f"LEF signal pins {len(set(ports) & set(pins))} of {len(ports)}, by layer "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Compare every pin shape, and so its layer, side and position, with the DEF
    moved = [name for name in ports if name in pins and sorted(pins[name]["shapes"]) != sorted(
        (shape[0], *(round(value, 3) for value in shape[1:])) for shape in def_shapes.get(name, []))]
    if moved:
        name = sorted(moved)[0]
        fail(f"{len(moved)} LEF pins whose shapes differ from the DEF, such as {name}: "
             f"LEF {pins[name]['shapes']}, DEF {def_shapes.get(name)}")
    elif size:
        edges = {}
        for name in ports:
            if name in pins:
                edges.setdefault(side(pins[name]["shapes"][0], size), set()).add(group_of(name))
        counts = {edge: sum(1 for name in ports if name in pins and side(pins[name]["shapes"][0], size) == edge)
                  for edge in edges}
        say(f"LEF pin shapes equal the DEF's in layer and position; pins by edge: "
            + "; ".join(f"{edge} {counts[edge]} ({' '.join(sorted(edges[edge]))})" for edge in sorted(edges)))
        unplaced = [name for name in ports if name in pins and side(pins[name]["shapes"][0], size)
                    not in ("west", "east", "north", "south")]
        if unplaced:
            fail(f"{len(unplaced)} LEF pins on no single edge: {' '.join(sorted(unplaced)[:8])}")

    for net, use in (("VDD", "power"), ("VSS", "ground")):
        pin = pins.get(net)
        if not pin or pin["use"] != use or {shape[0] for shape in pin["shapes"]} != {"M9"}:
            fail(f"no {use} pin {net} on M9 alone in the LEF")
        else:
            say(f"LEF {net} is a {use} pin on M9, {len(pin['shapes'])} shapes")

    missing_layers = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if missing_layers:
        fail(f"LEF obstructions miss {' '.join(missing_layers)}")
    else:
        say(f"LEF obstructions on {' '.join(SIGNAL_LAYERS)}")
    return size, pins, obstructions


def check_gds(path, technology_file, size, pins):
    """Outline and pin shapes of the GDS against the abstract, and the GDS layout for the obstruction check"""
    say(f"reading {path}")
    try:
        layers = layer_map(technology_file)
        layout = db.Layout()
        layout.read(path)
    except (ValueError, RuntimeError, OSError) as error:
        fail(f"{path} does not read: {error}")
        return None, {}
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "dpd":
        fail(f"the GDS top cells are {[cell.name for cell in tops]}, not dpd alone")
        return None, layers
    top = tops[0]
    outline = top.dbbox()
    die = gds_layer(layout, layers["DIEAREA"]).bbox().to_dtype(layout.dbu)

    def differs(box):
        return abs(box.left) + abs(box.bottom) + abs(box.right - size[0]) + abs(box.top - size[1]) > 0.001

    if size is None or differs(outline):
        fail(f"GDS extent {outline} um is not the LEF outline {size}")
    elif differs(die):
        fail(f"GDS die area {die} um is not the LEF outline {size}")
    else:
        say(f"GDS extent and die area {outline.width():.2f} x {outline.height():.2f} um, equal to the LEF size")

    # Find each port's label and the pin shape under it
    found = {}
    for name, pin in pins.items():
        if pin["use"] != "signal":
            continue
        for layer in {shape[0] for shape in pin["shapes"]}:
            if f"{layer}.LABEL" not in layers or f"{layer}.PIN" not in layers:
                fail(f"no GDS layer for the pins and labels of {layer} in {technology_file}")
                return layout, layers
            label_index = layout.find_layer(*layers[f"{layer}.LABEL"])
            pin_shapes = gds_layer(layout, layers[f"{layer}.PIN"])
            if label_index is None:
                continue
            for shape in top.shapes(label_index).each():
                if shape.is_text() and shape.text_string == name:
                    point = db.Box(shape.text_pos, shape.text_pos)
                    for polygon in pin_shapes.interacting(db.Region(point.enlarged(1, 1))).each():
                        box = polygon.bbox().to_dtype(layout.dbu)
                        found.setdefault(name, []).append((layer, round(box.left, 3), round(box.bottom, 3),
                                                           round(box.right, 3), round(box.top, 3)))
    differing = [name for name, pin in pins.items() if pin["use"] == "signal"
                 and sorted(found.get(name, [])) != sorted(pin["shapes"])]
    if differing:
        name = sorted(differing)[0]
        fail(f"{len(differing)} signal pins whose GDS label and pin shape differ from the LEF, such as {name}: "
             f"GDS {found.get(name)}, LEF {pins[name]['shapes']}")
    else:
        say(f"GDS labels and pin shapes of all {len(found)} signal pins equal the LEF's")
    return layout, layers


def check_obstructions(pins, obstructions, size, def_layout, gds_layout, layers, pitches):
    """Every shape of the DEF and the GDS lies under an obstruction or a pin, and every signal pin is clear"""
    outline = db.Region(db.Box(0, 0, round(size[0] / LEF_DBU), round(size[1] / LEF_DBU)))
    for layer in SIGNAL_LAYERS:
        if layer not in pitches:
            fail(f"no pitch for {layer} in the technology LEF")
            continue
        grow = round(pitches[layer] / LEF_DBU)
        blocked = region(obstructions.get(layer, []), LEF_DBU)
        pin_shapes = region([shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer],
                            LEF_DBU)
        signal_pins = [(name, region([shape[1:]], LEF_DBU)) for name, pin in pins.items()
                       if pin["use"] == "signal" for shape in pin["shapes"] if shape[0] == layer]

        # A port's own wire may show in the window of one pitch round its pin, and nothing else may show
        every, by_net = def_layer(def_layout, layer)
        windows = db.Region()
        own = db.Region()
        crowded = []
        for name, shape in signal_pins:
            window = shape.sized(grow)
            windows += window
            local = every & window
            own += local.interacting(by_net.get(name, db.Region()))
            if not ((blocked & window) - local.not_interacting(by_net.get(name, db.Region()))).is_empty():
                crowded.append(name)
        bare = every - blocked - pin_shapes - own
        if not bare.is_empty():
            fail(f"{layer}: {bare.area() * LEF_DBU ** 2:.4f} um2 of the DEF's metal lies under no obstruction "
                 f"or pin, such as at {bare.bbox().to_dtype(LEF_DBU).center()}")
        if crowded:
            fail(f"{layer}: {len(crowded)} signal pins with an obstruction within one pitch "
                 f"({pitches[layer]} um) of their shape, such as {sorted(crowded)[0]}")
        outside = blocked - outline
        if not outside.is_empty():
            fail(f"{layer}: obstructions reach {outside.area() * LEF_DBU ** 2:.4f} um2 outside the outline")

        # The GDS holds the cells' own layouts, so check their metal too
        gds_bare = None
        if gds_layout is not None and (layer not in layers or f"{layer}.PIN" not in layers):
            fail(f"no GDS layer for {layer} in the layer map")
        elif gds_layout is not None:
            scale = LEF_DBU / gds_layout.dbu
            metal = gds_layer(gds_layout, layers[layer]) + gds_layer(gds_layout, layers[f"{layer}.PIN"])
            cover = (blocked + pin_shapes + windows).transformed(db.ICplxTrans(scale))
            gds_bare = metal - cover
            if not gds_bare.is_empty():
                fail(f"{layer}: {gds_bare.area() * gds_layout.dbu ** 2:.4f} um2 of the GDS's metal lies under no "
                     f"obstruction or pin, such as at {gds_bare.bbox().to_dtype(gds_layout.dbu).center()}")
        if bare.is_empty() and not crowded and outside.is_empty() and gds_bare is not None and gds_bare.is_empty():
            clear = f", {len(signal_pins)} signal pins clear by {pitches[layer]} um" if signal_pins else ""
            say(f"{layer}: obstruction {blocked.area() * LEF_DBU ** 2:.1f} um2 covers the metal of the DEF and the "
                f"GDS{clear}")


def unescape(name):
    """Instance or net name without the escapes of Verilog, DEF or SPEF"""
    return name[1:] if name.startswith("\\") else name.replace("\\", "")


def netlist_cells(path):
    """{instance: cell} and the set of wires and ports of the top module"""
    text = Path(path).read_text()
    instances = {unescape(name): cell for cell, name in
                 re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M) if cell != "module"}
    nets = set()
    for high, low, name in re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;",
                                      text, re.M):
        if high == "":
            nets.add(unescape(name))
            continue
        step = 1 if int(high) >= int(low) else -1
        nets.update(f"{unescape(name)}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return instances, nets


def check_netlist(path, instances, def_file):
    """Every instance of the netlist is a component of the layout with the same cell, and every other component
    is a filler"""
    say(f"reading the components of {def_file}")
    components = {}
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    components[unescape(found.group(1))] = found.group(2)
    if not components or not instances:
        fail(f"no components in {def_file} or no instances in {path}")
        return
    differing = sorted(name for name, cell in instances.items() if components.get(name) != cell)
    if differing:
        name = differing[0]
        fail(f"{len(differing)} instances of {path} that are not the layout's, such as {name}: "
             f"{instances[name]} in the netlist, {components.get(name, 'none')} in the layout")
    others = sorted(name for name in components if name not in instances)
    unfilled = [name for name in others if not components[name].startswith("FILLER")]
    if unfilled:
        fail(f"{len(unfilled)} components of {def_file} that the netlist lacks, such as {unfilled[0]} "
             f"({components[unfilled[0]]})")
    if not differing and not unfilled:
        say(f"netlist instances equal the layout's {len(instances)} components in name and cell, and its "
            f"{len(others)} other components are fillers")


def check_spef(path, ports, instances, nets):
    """Design, ports and nets of the parasitics against the netlist"""
    say(f"reading {path}")
    names = {}
    spef_ports = {}
    spef_nets = set()
    connections = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = "*D_NET"
                spef_nets.add(unescape(names.get(words[1], words[1])))
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                spef_ports[unescape(names.get(words[0], words[0]))] = {"I": "input", "O": "output",
                                                                      "B": "inout"}.get(words[1])
            elif section == "*CONN" and words[0] == "*I" and "*D" in words:
                instance = unescape(names.get(words[1].rsplit(":", 1)[0], words[1].rsplit(":", 1)[0]))
                connections[instance] = words[words.index("*D") + 1]
    if design != "dpd":
        fail(f"{path} is the parasitics of {design}, not dpd")
    if spef_ports != ports:
        wrong = sorted(name for name in set(ports) | set(spef_ports) if spef_ports.get(name) != ports.get(name))
        fail(f"{len(wrong)} ports of {path} differ from the netlist's, such as {wrong[0]}")
    unknown_nets = sorted(spef_nets - nets)
    if unknown_nets:
        fail(f"{len(unknown_nets)} nets of {path} that the netlist lacks, such as {unknown_nets[0]}")
    unknown = sorted(name for name, cell in connections.items() if instances.get(name) != cell)
    if unknown:
        fail(f"{len(unknown)} instances of {path} that are not the netlist's, such as {unknown[0]} "
             f"({connections[unknown[0]]})")
    if not spef_nets:
        fail(f"{path} has no nets")
    elif design == "dpd" and spef_ports == ports and not unknown_nets and not unknown:
        say(f"{path}: design dpd, the netlist's {len(ports)} ports, {len(spef_nets)} nets and {len(connections)} "
            f"instances, all of them the netlist's")


def check_minimum_period(library, pins, source, ports):
    """The model's minimum period on each clock fits the period of the grade's constraints in its mode"""
    periods = mode_constraints(source, ports)["values"]
    for clock in CLOCKS:
        needed = pins.get(clock, {}).get("minimum_period")
        period = periods.get(f"{clock}_period")
        if needed is None or period is None:
            fail(f"no minimum period of {clock} in {library} or no period in {source}")
        elif needed > period:
            fail(f"{library} needs a {clock} period of {needed:.1f} ps, over the {period:g} ps of {source}")
        else:
            say(f"{library} needs a {clock} period of {needed:.1f} ps, within the {period:g} ps of {source}")


def check_liberty(path, ports, slew, load):
    say(f"reading {path}")
    try:
        library, cell, pins = cell_view(path, slew, load)
        read_ports, read_clocks = sta_ports(path, library)
    except (ValueError, RuntimeError, KeyError, IndexError, OSError, subprocess.TimeoutExpired) as error:
        fail(f"{path} does not read: {error}")
        return None, {}
    say(f"library {library}, cell {cell}, {len(read_ports)} pins and buses in OpenSTA")
    if cell != "dpd":
        fail(f"the cell is {cell}, not dpd")
    if library != Path(path).stem:
        fail(f"{path} holds library {library}, not {Path(path).stem}, so it is the model of another grade, mode "
             f"or corner")

    missing = sorted(name for name in ports if name not in read_ports or name not in pins)
    if missing:
        fail(f"ports missing from {library} ({len(missing)}): {' '.join(missing[:8])}")
    wrong = [name for name in ports if name in read_ports and read_ports[name] != ports[name]]
    if wrong:
        fail(f"{len(wrong)} pins of {library} with the wrong direction: {' '.join(sorted(wrong)[:8])}")
    for clock in CLOCKS:
        if clock not in read_clocks or not pins.get(clock, {}).get("clock"):
            fail(f"{clock} is no clock pin in {library}")
    say(f"{library} clock pins: {' '.join(sorted(read_clocks))}")

    untimed = sorted(name for name in ports if ports[name] == "output" and pins.get(name, {}).get("late") is None)
    if untimed:
        fail(f"{len(untimed)} outputs without clock-to-output in {library}: {' '.join(untimed[:8])}")
    unchecked = sorted(name for name in ports if ports[name] == "input" and name not in CLOCKS
                       and not pins.get(name, {}).get("checks"))
    checked = sum(1 for name in ports if ports[name] == "input" and name not in CLOCKS) - len(unchecked)
    say(f"{library} inputs with setup and hold checks: {checked}, without: {' '.join(unchecked) or 'none'}")
    return library, pins


def compare_corners(ports, slow, fast):
    slow_name, slow_pins = slow
    fast_name, fast_pins = fast
    outputs = [name for name in ports if ports[name] == "output"
               and slow_pins.get(name, {}).get("late") is not None and fast_pins.get(name, {}).get("late") is not None]
    if not outputs:
        fail(f"no output has clock-to-output in both {slow_name} and {fast_name}")
        return
    print(f"{'group':8} {'outputs':>7} {'SS late ps':>14} {'FF late ps':>14} {'SS - FF ps':>14}")
    for prefix in PORT_GROUPS:
        group = [name for name in outputs if name.startswith(prefix)]
        if not group:
            continue
        slow_late = [slow_pins[name]["late"] for name in group]
        fast_late = [fast_pins[name]["late"] for name in group]
        gaps = [slow_pins[name]["late"] - fast_pins[name]["late"] for name in group]
        print(f"{prefix:8} {len(group):7} {min(slow_late):6.1f}..{max(slow_late):6.1f} "
              f"{min(fast_late):6.1f}..{max(fast_late):6.1f} {min(gaps):6.1f}..{max(gaps):6.1f}")
    inverted = [name for name in outputs if slow_pins[name]["late"] <= fast_pins[name]["late"]
                or slow_pins[name]["early"] <= fast_pins[name]["early"]]
    if inverted:
        name = sorted(inverted)[0]
        fail(f"{len(inverted)} outputs whose SS clock-to-output is not larger than FF in {slow_name} and "
             f"{fast_name}, such as {name}: SS {slow_pins[name]['early']:.1f} to {slow_pins[name]['late']:.1f} ps, "
             f"FF {fast_pins[name]['early']:.1f} to {fast_pins[name]['late']:.1f} ps")
    else:
        gaps = [slow_pins[name]["late"] - fast_pins[name]["late"] for name in outputs]
        say(f"SS clock-to-output is larger than FF on all {len(outputs)} outputs of {slow_name} and {fast_name}, "
            f"by {min(gaps):.1f} to {max(gaps):.1f} ps (late)")


def check_scan_arcs(ports, model):
    """Every scan port has its arcs in a shift model: checks on the inputs against their clocks, scan_en
    against both, and clock-to-output on the outputs"""
    library, pins = model
    scan_ports = [name for name in ports if name.split("[")[0] in SCAN_PORTS]
    if not scan_ports:
        fail("the netlist has no scan ports")
        return
    bare = []
    for name in scan_ports:
        pin = pins.get(name, {})
        if ports[name] == "output":
            if pin.get("late") is None or not pin.get("output_clocks"):
                bare.append(name)
            continue
        clocks = {clock for kind, clock in pin.get("checks", {}) if kind == "setup"} & \
            {clock for kind, clock in pin.get("checks", {}) if kind == "hold"}
        if not clocks or (name == "scan_en" and clocks != set(CLOCKS)):
            bare.append(name)
    if bare:
        fail(f"{len(bare)} scan ports without their arcs in {library}: {' '.join(sorted(bare)[:8])}")
    else:
        say(f"{library} has arcs on all {len(scan_ports)} scan ports, scan_en with setup and hold against "
            f"{' and '.join(CLOCKS)}")


def sdc_commands(path):
    """Commands of a written SDC, with continued lines joined"""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


KNOWN_SDC = {"current_design", "set_units", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
             "set_max_delay", "set_false_path", "set_case_analysis", "set_timing_derate", "set_input_delay",
             "set_output_delay", "set_load", "set_driving_cell"}


def port_set(text, ports):
    """Ports that a get_ports call of the sign-off constraints names, with its direction filter"""
    found = re.fullmatch(r'\[get_ports (?:-filter "direction == (input|output)" )?(?:\{([^}]*)\}|(\S+))\]', text)
    if not found:
        return None
    direction, patterns = found.group(1), (found.group(2) or found.group(3)).split()
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")) for pattern in patterns]
    return {port for port in ports if any(expression.fullmatch(port) for expression in expressions)
            and direction in (None, ports[port])}


def mode_constraints(path, ports, resolved=None):
    """Numbers, clocks and port sets that a mode's sign-off constraints set, following the files that they source
    from their own folder, with their port delays {(port, clock, min or max): ps} and crossing bounds
    {(from clock, to clock): ps}"""
    if resolved is None:
        resolved = {"values": {}, "edges": {}, "sets": {}, "delays": {}, "bounds": {}, "unparsed": []}
    values, edges, sets = resolved["values"], resolved["edges"], resolved["sets"]
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sourced = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\w+\.sdc)\]", line)
        if sourced:
            mode_constraints(Path(path).parent / sourced.group(1), ports, resolved)
            continue
        assigned = re.fullmatch(r"set (\w+) (.+)", line)
        if assigned:
            name, value = assigned.groups()
            edge = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
            if edge:
                edges[name] = edge.group(1)
            elif value.startswith("[get_ports"):
                sets[name] = port_set(value, ports)
            elif value.startswith("$") and value[1:] in values:
                values[name] = values[value[1:]]
            elif re.fullmatch(r"[\d.]+", value):
                values[name] = float(value)
            continue
        delay = re.fullmatch(r"set_(?:input|output)_delay \{\*\}\$(\w+) -(min|max) (\$?[\w.]+)(?: -add_delay)? (.+)",
                             line)
        if delay:
            edge, kind, value, target = delay.groups()
            amount = values.get(value[1:]) if value.startswith("$") else float(value)
            members = sets.get(target[1:]) if target.startswith("$") else port_set(target, ports)
            if edge not in edges or amount is None or members is None:
                resolved["unparsed"].append(line)
                continue
            for port in members:
                resolved["delays"][(port, edges[edge], kind)] = amount
            continue
        bound = re.fullmatch(r"set_max_delay (\$?[\w.]+) -ignore_clock_latency -from \[get_clocks (\w+)\] "
                             r"-to \[get_clocks (\w+)\]", line)
        if bound:
            value = bound.group(1)
            amount = values.get(value[1:]) if value.startswith("$") else float(value)
            if amount is None:
                resolved["unparsed"].append(line)
            else:
                resolved["bounds"][(bound.group(2), bound.group(3))] = amount
            continue
        if line.startswith(("set_input_delay", "set_output_delay", "set_max_delay")):
            resolved["unparsed"].append(line)
    return resolved


def check_sdc(path, mode, source, ports):
    """Clocks, port delays, drivers and loads of a hand-off SDC against the netlist and the mode's constraints"""
    say(f"reading {path}")
    before = len(failures)
    resolved = mode_constraints(source, ports)
    if resolved["unparsed"]:
        fail(f"{len(resolved['unparsed'])} unparsed lines in {source} and the files that it sources, such as "
             f"{resolved['unparsed'][0][:80]}")
        return
    variables = resolved["values"]
    periods = {clock: variables[f"{clock}_period"] for clock in CLOCKS if f"{clock}_period" in variables}
    if set(periods) != set(CLOCKS):
        fail(f"{source} does not set the periods of {' '.join(CLOCKS)}")
        return
    clocks = {}
    delays = {}
    values = {}
    bounds = {}
    drivers = set()
    loads = set()
    held = set()
    uncertain = set()
    derates = 0
    for command in sdc_commands(path):
        name = command.split()[0]
        if name not in KNOWN_SDC:
            fail(f"unparsed command in {path}: {command[:80]}")
            continue
        named = " ".join(re.findall(r"\[get_ports \{([^}]*)\}\]", command)).split()
        unknown = [port for port in named if port not in ports]
        if unknown:
            fail(f"{path} names ports that dpd does not have: {' '.join(unknown[:8])}")
        if name == "create_clock":
            found = re.search(r"-name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", command)
            if not found or found.group(1) != found.group(3):
                fail(f"unparsed clock in {path}: {command}")
            else:
                clocks[found.group(1)] = float(found.group(2))
        elif name in ("set_input_delay", "set_output_delay"):
            found = re.search(r"^\S+ ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)", command)
            if not found:
                fail(f"unparsed port delay in {path}: {command[:80]}")
                continue
            for port in named:
                delays.setdefault(port, set()).add((found.group(2), found.group(3)))
                values[(port, found.group(2), found.group(3))] = float(found.group(1))
        elif name == "set_max_delay":
            found = re.fullmatch(r"set_max_delay -ignore_clock_latency -from \[get_clocks \{(\w+)\}\] "
                                 r"-to \[get_clocks \{(\w+)\}\] ([\d.]+)", command)
            if not found:
                fail(f"unparsed delay bound in {path}: {command[:80]}")
                continue
            bounds[(found.group(1), found.group(2))] = float(found.group(3))
        elif name == "set_driving_cell":
            drivers.update(named)
        elif name == "set_load":
            loads.update(named)
        elif name == "set_case_analysis":
            held.update(named)
        elif name == "set_clock_uncertainty":
            uncertain.add(command.split()[-1])
        elif name == "set_timing_derate":
            derates += 1

    if clocks != periods:
        fail(f"{path} has the clocks {clocks}, and the {mode} constraints {periods} in {source}")

    # Hold every port delay and crossing bound to the value that the sign-off constraints resolve to
    expected = resolved["delays"]
    differing = sorted(key for key in set(values) | set(expected)
                       if key not in values or key not in expected or abs(values[key] - expected[key]) > 0.001)
    if differing:
        port, clock, kind = differing[0]
        written, wanted = values.get(differing[0]), expected.get(differing[0])
        fail(f"{len(differing)} port delays in {path} differ from {source}, such as the {kind} delay of {port} "
             f"against {clock}: {'none' if written is None else f'{written:g} ps'}, and "
             f"{'none' if wanted is None else f'{wanted:g} ps'} in the constraints")
    if not resolved["bounds"] or ("dac_blank", "clk_core", "max") not in expected:
        fail(f"{source} sets no crossing bound or no east budget")
    elif bounds != resolved["bounds"]:
        fail(f"{path} bounds the crossings to {bounds}, and {source} to {resolved['bounds']}")
    if uncertain != set(CLOCKS) or derates < 2:
        fail(f"{path} lacks clock uncertainty or the derate: uncertainty on {sorted(uncertain)}, {derates} derates")
    undriven = sorted(port for port in ports if ports[port] == "input" and port not in drivers)
    unloaded = sorted(port for port in ports if ports[port] == "output" and port not in loads)
    if undriven or unloaded:
        fail(f"{path} has no driving cell on {len(undriven)} inputs and no load on {len(unloaded)} outputs: "
             f"{' '.join((undriven + unloaded)[:8])}")
    untimed = sorted(port for port in ports if port not in CLOCKS and port not in held
                     and {kind for _, kind in delays.get(port, set())} != {"min", "max"})
    if untimed:
        fail(f"{len(untimed)} ports without both port delays in {path}: {' '.join(untimed[:8])}")
    expected_held = {"scan_en"} if mode == "func" else set()
    if held != expected_held:
        fail(f"{path} holds {sorted(held) or 'no port'} by case analysis, and the {mode} mode holds "
             f"{sorted(expected_held) or 'none'}")
    if mode == "shift" and {clock for clock, _ in delays.get("scan_en", set())} != set(CLOCKS):
        fail(f"{path} does not time scan_en against both clocks")
    if len(failures) == before:
        say(f"{path}: {mode} clocks "
            + ", ".join(f"{clock} {period:g} ps" for clock, period in sorted(clocks.items()))
            + f", both port delays on {len(delays)} ports, drivers and loads on every port, case analysis on "
            + (" ".join(sorted(held)) or "none")
            + f"; port delays (dac_blank {expected[('dac_blank', 'clk_core', 'max')]:g} ps) and crossing bounds ("
            + ", ".join(f"{bound:g} ps" for bound in resolved["bounds"].values()) + f") as in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the abstract is read with")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell and macro LEF views of the layout")
    parser.add_argument("--slow", required=True, help="functional SS timing model")
    parser.add_argument("--fast", required=True, help="functional FF timing model")
    parser.add_argument("--shift-slow", required=True, help="shift SS timing model")
    parser.add_argument("--shift-fast", required=True, help="shift FF timing model")
    parser.add_argument("--func-sdc", required=True, help="functional constraints of the hand-off")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints of the hand-off")
    parser.add_argument("--func-constraints", required=True, help="functional sign-off constraints of the grade")
    parser.add_argument("--shift-constraints", required=True, help="shift sign-off constraints of the grade")
    parser.add_argument("--netlist", required=True, help="netlist view, whose top ports the views must have")
    parser.add_argument("--spef", required=True, help="parasitics view")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--gds", required=True, help="GDS view")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew in ps for the table look-up")
    parser.add_argument("--load", type=float, default=3.0, help="external output load in fF for the table look-up")
    args = parser.parse_args()

    # Read the ports and the layout
    sources = {"func": args.func_constraints, "shift": args.shift_constraints}
    for path in [args.lef, args.tech_lef, args.slow, args.fast, args.shift_slow, args.shift_fast, args.func_sdc,
                 args.shift_sdc, args.netlist, args.spef, args.def_file, args.gds, args.layer_map] + args.cell_lef \
            + list(sources.values()):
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
    try:
        die, layout_pins = def_pins(args.def_file)
    except ValueError as error:
        fail(f"{args.def_file} does not read: {error}")
        die, layout_pins = None, {}

    # Judge the netlist against the layout and the parasitics against the netlist
    instances, nets = netlist_cells(args.netlist)
    check_netlist(args.netlist, instances, args.def_file)
    check_spef(args.spef, ports, instances, nets)

    # Judge the abstract against the DEF and the GDS
    size, lef_pins, obstructions = check_lef(args.lef, ports, die, layout_pins, args.tech_lef)
    if size and lef_pins:
        gds_layout, layers = check_gds(args.gds, args.layer_map, size, lef_pins)
        say(f"reading {args.def_file} with the cells' LEF views")
        def_layout = read_def_layout(args.def_file, [args.tech_lef] + args.cell_lef)
        check_obstructions(lef_pins, obstructions, size, def_layout, gds_layout, layers, layer_pitches(args.tech_lef))

    # Judge the timing models of both modes
    models = {}
    for key, path in (("slow", args.slow), ("fast", args.fast), ("shift_slow", args.shift_slow),
                      ("shift_fast", args.shift_fast)):
        library, pins = check_liberty(path, ports, args.slew, args.load)
        if library:
            models[key] = (library, pins)
    say(f"clock-to-output at a clock slew of {args.slew:g} ps and an external load of {args.load:g} fF")
    for slow, fast in (("slow", "fast"), ("shift_slow", "shift_fast")):
        if slow in models and fast in models:
            compare_corners(ports, models[slow], models[fast])
    for key in ("shift_slow", "shift_fast"):
        if key in models:
            check_scan_arcs(ports, models[key])
    for key, (library, pins) in models.items():
        check_minimum_period(library, pins, sources["shift" if key.startswith("shift") else "func"], ports)

    # Judge the constraints of both modes
    check_sdc(args.func_sdc, "func", sources["func"], ports)
    check_sdc(args.shift_sdc, "shift", sources["shift"], ports)

    if failures:
        say(f"FAIL: {len(failures)} faults")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
