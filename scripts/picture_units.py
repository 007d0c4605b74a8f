#!/usr/bin/env python3
"""Placement picture of dpd by unit"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MACRO_CELL = "fakeram7_128x64"
SCAN_PINS = {"SE", "SI"}

# Units in west-to-east order of the floorplan, with their colours and instance prefixes
UNITS = [
    ("input stage", 0x1F77B4, ("u_input_stage.", "u_delay_line.", "u_sample_tags.")),
    ("layer 1", 0xFF7F0E, ("u_layer1.",)),
    ("layer 2", 0x2CA02C, ("u_layer2.",)),
    ("output layer", 0xD62728, ("g_output_neuron[",)),
    ("residual and output", 0x9467BD, ("u_residual.", "u_output_stage.")),
    ("weight loader", 0x8C564B, ("u_control.u_weight_loader.",)),
    ("AHB slave and crossing", 0xE377C2, ("u_control.u_ahb_slave.", "u_control.u_core_access.")),
    ("spare islands", 0x000000, ("spare_",)),
    ("SRAM", 0x17BECF, ()),
    ("other", 0xC7C7C7, ()),
]
LOGIC_UNITS = [name for name, _, _ in UNITS[:7]]
ORDER = LOGIC_UNITS[:5]


def fail(message):
    print(f"picture_units: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"size": None, "outputs": set(), "ignored": set(SCAN_PINS)}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                cells[name]["outputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1].startswith("CLOCK"):
                cells[name]["ignored"].add(pin)
    return cells


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.S | re.M)
    if not match:
        fail(f"no {keyword} section in {path}")
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part.startswith("-")]
    if len(statements) != int(match.group(1)):
        fail(f"{keyword} in {path} declares {match.group(1)} entries but holds {len(statements)}")
    return statements


def read_def(path, cells):
    text = read_text(path)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    distance = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not die or not distance:
        fail(f"no DIEAREA or UNITS in {path}")
    scale = int(distance.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Read the placed instances
    instances = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            fail(f"unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        if master not in cells or cells[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")
        width, height = cells[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        instances[name] = {"master": master, "box": (x, y, x + width, y + height)}

    # Read the connections, leaving out clock and scan pins. The chains are stitched by location, so their links
    # would only repeat the placement.
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for statement in section(text, "NETS", path):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in instances:
                fail(f"net connects unknown instance {instance}")
            cell = cells[instances[instance]["master"]]
            if pin in cell["outputs"]:
                drivers.append(instance)
            elif pin not in cell["ignored"]:
                sinks.append(instance)
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)
    return die_box, instances, fanout, fanin


def direct_unit(name, master):
    plain = name.replace("\\", "")
    if master == MACRO_CELL:
        return "SRAM"
    for unit, _, prefixes in UNITS:
        if plain.startswith(prefixes):
            return unit
    if re.match(r"^_\d+_$", plain) or plain.startswith(("rebuffer", "input", "output", "split", "max_cap",
                                                            "load_slew", "wire", "hold")):
        return None
    return "other"


def pick(votes, tie_votes):
    best = max(votes.values())
    tied = [unit for unit in LOGIC_UNITS if votes.get(unit) == best]
    return max(tied, key=lambda unit: (tie_votes.get(unit, 0), -LOGIC_UNITS.index(unit)))


def spread_units(unit, links, back_links):
    # Take the unit that most of a cell's linked cells already carry, one logic level per round
    assigned = 0
    while True:
        found = {}
        for name, current in unit.items():
            if current is not None:
                continue
            votes = Counter(unit[other] for other in links.get(name, ()) if unit[other] in LOGIC_UNITS)
            if votes:
                tie_votes = Counter(unit[other] for other in back_links.get(name, ()) if unit[other] in LOGIC_UNITS)
                found[name] = pick(votes, tie_votes)
        if not found:
            return assigned
        unit.update(found)
        assigned += len(found)


def assign_units(instances, fanout, fanin):
    unit = {name: direct_unit(name, data["master"]) for name, data in instances.items()}
    direct = sum(1 for value in unit.values() if value not in (None, "other"))
    by_fanout = spread_units(unit, fanout, fanin)
    by_inputs = spread_units(unit, fanin, fanout)
    named_other = sum(1 for value in unit.values() if value == "other")
    unlinked = sum(1 for value in unit.values() if value is None)
    for name, value in unit.items():
        if value is None:
            unit[name] = "other"
    print(f"picture_units: {direct} cells assigned directly by name, {by_fanout} through their fanout, "
          f"{by_inputs} through their inputs")
    print(f"picture_units: {named_other + unlinked} cells stay other, {named_other} by name (taps, end caps, "
          f"reset tree, SRAM clock gates) and {unlinked} with no link to a unit")
    return unit


def print_table(instances, unit, die_box):
    centre_x = (die_box[0] + die_box[2]) / 2
    centre_y = (die_box[1] + die_box[3]) / 2
    print(f"picture_units: die centre at x {centre_x:.1f}, y {centre_y:.1f} um")
    print(f"{'unit':24s} {'cells':>6s} {'x p10':>7s} {'x p90':>7s} {'x mean':>7s} {'y mean':>7s}")
    centroids = {}
    for name, _, _ in UNITS:
        members = [instances[instance]["box"] for instance, value in unit.items() if value == name]
        if len(members) < 2:
            fail(f"unit {name} has {len(members)} cells, so its instance names no longer match")
        xs = [(box[0] + box[2]) / 2 for box in members]
        ys = [(box[1] + box[3]) / 2 for box in members]
        deciles = statistics.quantiles(xs, n=10)
        centroids[name] = (statistics.fmean(xs), statistics.fmean(ys))
        print(f"{name:24s} {len(members):6d} {deciles[0]:7.1f} {deciles[8]:7.1f} "
              f"{centroids[name][0]:7.1f} {centroids[name][1]:7.1f}")
    placed_order = sorted(ORDER, key=lambda name: centroids[name][0])
    print(f"picture_units: sample path units by centroid, west to east: {', '.join(placed_order)}")


def draw(path, width, instances, unit, die_box):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpd_units")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # Draw other cells first and the spares last, so that unit colours and islands stay on top
    for name in sorted(instances, key=lambda instance: (unit[instance] != "other", unit[instance] == "spare islands")):
        x1, y1, x2, y2 = instances[name]["box"]
        top.shapes(layers[unit[name]]).insert(db.DBox(x1, y1, x2, y2))
    x1, y1, x2, y2 = die_box
    top.shapes(outline_layer).insert(db.DBox(x1, y1, x2, y2))

    # Number the SRAMs
    generator = db.TextGenerator.default_generator()
    for name, data in instances.items():
        if data["master"] == MACRO_CELL:
            number = re.findall(r"\[(\d+)\]", name.replace("\\", ""))[-1]
            box = data["box"]
            label = generator.text(number, layout.dbu, 5.0)
            label_box = label.bbox()
            centre = db.Point(round((box[0] + box[2]) / 2 / layout.dbu), round((box[1] + box[3]) / 2 / layout.dbu))
            top.shapes(text_layer).insert(label.moved(centre - label_box.center()))

    # Draw the legend under the die, three entries to a column, with the text sized to fit the die width
    counts = Counter(unit.values())
    texts = [f"{name} ({counts[name]})" for name, _, _ in UNITS]
    columns = [list(range(index, min(index + 3, len(UNITS)))) for index in range(0, len(UNITS), 3)]
    swatch, gap, column_gap, row_pitch = 4.0, 1.5, 4.0, 6.0
    unit_widths = [max(generator.text(texts[index], layout.dbu, 1.0).bbox().width() * layout.dbu
                       for index in column) for column in columns]
    text_height = min(3.2, (x2 - x1 - len(columns) * (swatch + gap + column_gap)) / sum(unit_widths))
    left = x1
    for column, unit_width in zip(columns, unit_widths):
        for row, index in enumerate(column):
            bottom = y1 - 8.0 - row * row_pitch
            top.shapes(layers[UNITS[index][0]]).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
            label = generator.text(texts[index], layout.dbu, text_height)
            offset = db.Vector(round((left + swatch + gap) / layout.dbu), round((bottom + 0.4) / layout.dbu))
            top.shapes(text_layer).insert(label.moved(offset))
        left += swatch + gap + column_gap + unit_width * text_height

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layers[name], colour, colour, 0) for name, colour, _ in UNITS]
    styles += [(outline_layer, 0x000000, 0x000000, 1), (text_layer, 0x000000, 0x000000, 0)]
    for layer, fill, frame, pattern in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    # Frame the die and the legend with a small margin
    margin = 1.5
    frame = db.DBox(x1 - margin, y1 - 8.0 - 2 * row_pitch - margin, x2 + margin, y2 + margin)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(str(path), width, height, 0, 1, 0, frame, False)
    print(f"picture_units: wrote {path} ({width} x {height} px, {Path(path).stat().st_size // 1024} KB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    die_box, instances, fanout, fanin = read_def(args.def_file, cells)
    print(f"picture_units: {len(instances)} instances and {sum(map(len, fanout.values()))} sink pins "
          f"in {args.def_file}")

    unit = assign_units(instances, fanout, fanin)
    print_table(instances, unit, die_box)
    draw(args.png, args.width, instances, unit, die_box)


if __name__ == "__main__":
    main()
