#!/usr/bin/env python3
"""Layout picture of a metal change order"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MARGIN = 3.0

# Colours of the cell classes and of the routing layers
CELL_STYLES = [
    ("cells", 0xC4C4C4, None, 1),
    ("unused spares", 0x7B3FB5, None, 2),
    ("spares in use", 0xB08000, 0xFFD84A, 2),
    ("cells reached", 0x168A9A, 0xB9E8EF, 1),
]
LEGEND = {
    "cells": "other cells",
    "unused spares": "unused spares of island {island}",
    "spares in use": "spares in use",
    "cells reached": "other cells on the changed nets",
}
METAL_COLOURS = {
    "M1": 0x8C564B,
    "M2": 0xD62728,
    "M3": 0x1F5FD0,
    "M4": 0x2CA02C,
    "M5": 0xE041B0,
    "M6": 0xFF7F0E,
    "M7": 0x17BECF,
}


def fail(message):
    print(f"picture_change: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_lef(paths):
    cells, widths, vias = {}, {}, {}
    for path in paths:
        block = name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "VIA") and not line[0].isspace():
                block, name = words[0], words[1]
                if block == "MACRO":
                    cells[name] = None
                else:
                    vias[name] = set()
            elif words[0] == "LAYER" and not line[0].isspace() and len(words) == 2:
                block, name = "LAYER", words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                block = name = None
            elif block == "MACRO" and words[0] == "SIZE":
                cells[name] = (float(words[1]), float(words[3]))
            elif block == "LAYER" and words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].add(words[1])
    return cells, widths, vias


def read_edits(path):
    text = read_text(path)
    if not text.strip():
        fail(f"empty edit log {path}")
    nets, pins, named = [], [], []
    for line in text.splitlines():
        routed = re.fullmatch(r"net (\S+) routed again", line.strip())
        edited = re.fullmatch(r"(\S+)/([^/\s]+): (\S+) -> (\S+)", line.strip())
        taken = re.fullmatch(r"(.+) taken from (\S+)/[^/\s]+", line.strip())
        if routed:
            nets.append(routed.group(1))
        elif edited:
            pins.append(edited.groups())
        elif taken:
            named.append(taken.groups())
    if not nets:
        fail(f"no 'net NAME routed again' line in {path}")
    return nets, pins, named


def read_spares(path):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines()))
    if not rows or not {"spare", "master", "island"} <= set(rows[0]):
        fail(f"no spares with columns spare, master and island in {path}")
    islands = {row["island"] for row in rows}
    if len(islands) != 1:
        fail(f"spares in use come from islands {sorted(islands)} in {path}, expected one")
    return rows, islands.pop()


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.S | re.M)
    if not match:
        fail(f"no {keyword} section in {path}")
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part.startswith("-")]
    if len(statements) != int(match.group(1)):
        fail(f"{keyword} in {path} declares {match.group(1)} entries but holds {len(statements)}")
    return statements


def def_vias(text):
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if len(words) < 2:
            continue
        if "+ LAYERS" in statement:
            index = words.index("LAYERS")
            vias[words[1]] = set(words[index + 1:index + 4])
        else:
            vias[words[1]] = set(re.findall(r"RECT\s+(\S+)", statement))
    return vias


def via_layers(name, vias, net):
    if name not in vias:
        fail(f"net {net} uses via {name}, which no LEF or DEF defines")
    cuts = sorted(layer for layer in vias[name] if re.fullmatch(r"V\d+", layer))
    metals = sorted((layer for layer in vias[name] if re.fullmatch(r"M\d+", layer)), key=lambda layer: int(layer[1:]))
    if len(cuts) != 1 or len(metals) != 2:
        fail(f"via {name} of net {net} has layers {sorted(vias[name])}, not one cut between two metals")
    return cuts[0], metals


def parse_route(net, routing, vias, scale):
    # Each point after the first ends a segment on the current layer. RECT is relative to the last point, and a via
    # at the last point moves the wire to the via's other metal.
    tokens = re.findall(r"[()]|[^\s()]+", routing)
    segments, rects, placed_vias = [], [], []
    layer = last = None
    index = 0

    def point():
        nonlocal index
        if index >= len(tokens) or tokens[index] != "(" or ")" not in tokens[index:]:
            fail(f"net {net}: expected a point at '{' '.join(tokens[index:index + 6])}'")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        return values

    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS or token == "NEW":
            if index + 1 >= len(tokens):
                fail(f"net {net}: wiring ends after {token}")
            layer, last = tokens[index + 1], None
            index += 2
        elif token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYWORDS:
                index += 1
            else:
                break
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            values = point()
            if len(values) not in (2, 3):
                fail(f"net {net}: point with {len(values)} values")
            if last is None:
                if "*" in values[:2]:
                    fail(f"net {net}: first point of a wire uses '*'")
                x, y = int(values[0]), int(values[1])
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                segments.append((layer, last, (x, y)))
            last = (x, y)
        elif token == "RECT":
            index += 1
            values = point()
            if last is None or len(values) != 4:
                fail(f"net {net}: RECT without a point before it")
            dx1, dy1, dx2, dy2 = map(int, values)
            rects.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
        elif token == "VIRTUAL":
            index += 1
            values = point()
            last = (int(values[0]), int(values[1]))
        elif re.fullmatch(r"[A-Za-z_][\w]*", token):
            if last is None:
                fail(f"net {net}: via {token} without a point before it")
            cut, metals = via_layers(token, vias, net)
            placed_vias.append((cut, last))
            if layer not in metals:
                fail(f"net {net}: via {token} placed on {layer}")
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            fail(f"net {net}: unparsed routing near '{' '.join(tokens[index:index + 6])}'")

    to_um = 1.0 / scale
    segments = [(name, (a[0] * to_um, a[1] * to_um), (b[0] * to_um, b[1] * to_um)) for name, a, b in segments]
    rects = [(name, tuple(value * to_um for value in box)) for name, box in rects]
    placed_vias = [(cut, (at[0] * to_um, at[1] * to_um)) for cut, at in placed_vias]
    return segments, rects, placed_vias


def read_def(path, cells, lef_vias, changed):
    text = read_text(path)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    distance = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not die or not distance:
        fail(f"no DIEAREA or UNITS in {path}")
    scale = int(distance.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    vias = dict(lef_vias)
    vias.update(def_vias(text))

    # Read the placed instances
    instances = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            fail(f"unplaced or unparsed component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        if cells.get(master) is None:
            fail(f"no LEF size for {master} ({name})")
        width, height = cells[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        instances[name] = {"master": master, "box": (x, y, x + width, y + height)}

    # Read the top-level pin locations, for a changed net that reaches the boundary
    pins = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
            pins[match.group(1)] = (x - 0.1, y - 0.1, x + 0.1, y + 0.1)

    # Read every connection, and the wiring of the changed nets alone
    connection = {}
    nets = {}
    for statement in section(text, "NETS", path):
        name = statement.split(None, 2)[1]
        head = statement.split("+", 1)[0]
        wiring = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement, re.S)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connection[(instance, pin)] = name
        if name in changed:
            nets[name] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
            try:
                nets[name]["segments"], nets[name]["rects"], nets[name]["vias"] = \
                    parse_route(name, wiring.group(0) if wiring else "", vias, scale)
            except ValueError as error:
                fail(f"net {name}: unparsed wiring ({error})")
    return die_box, instances, pins, connection, nets


def check_inputs(changed, edited_pins, spares, island, instances, pins, connection, nets, widths):
    missing = [net for net in changed if net not in nets]
    if missing:
        fail(f"{len(missing)} changed nets are not in the DEF: {', '.join(missing)}")
    unrouted = [net for net in changed if not nets[net]["segments"] and not nets[net]["vias"]]
    if len(unrouted) == len(changed):
        fail(f"none of the {len(changed)} changed nets is routed in the DEF")
    if unrouted:
        fail(f"{len(unrouted)} changed nets carry no wires: {', '.join(unrouted)}")

    # Check the layers and pins that the picture needs
    for name in changed:
        for layer in {layer for layer, _, _ in nets[name]["segments"]} | {layer for layer, _ in nets[name]["rects"]}:
            if not re.fullmatch(r"M\d+", layer) or layer not in widths:
                fail(f"net {name} is routed on {layer}, which has no width in the LEFs (give the technology LEF)")
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN" and pin not in pins:
                fail(f"net {name} reaches the unplaced pin {pin}")

    # Hold every edited pin to the net that the edit log gives it
    wrong = []
    for instance, pin, _, new in edited_pins:
        if instance not in instances:
            fail(f"edited pin {instance}/{pin} is on no instance of the DEF")
        found = connection.get((instance, pin), "open")
        if found != new:
            wrong.append(f"{instance}/{pin} on {found}, not {new}")
    if wrong:
        fail(f"{len(wrong)} edited pins disagree with the DEF: {'; '.join(wrong)}")
    print(f"picture_change: {len(edited_pins)} edited pins agree with the DEF")

    prefix = f"spare_island{island}_"
    for row in spares:
        name = row["spare"]
        if name not in instances or not name.startswith(prefix):
            fail(f"spare in use {name} is not an instance of island {island}")
        if instances[name]["master"] != row["master"]:
            fail(f"spare {name} is a {instances[name]['master']} in the DEF, not a {row['master']}")


def classify(instances, island, spares, nets):
    prefix = f"spare_island{island}_"
    used = {row["spare"] for row in spares}
    reached = {instance for net in nets.values() for instance, _ in net["pins"]
               if instance != "PIN" and not instance.startswith(prefix)}
    kind = {}
    for name, data in instances.items():
        if name in used:
            kind[name] = "spares in use"
        elif name.startswith(prefix):
            kind[name] = "unused spares"
        elif name in reached:
            kind[name] = "cells reached"
        elif not data["master"].startswith(FILL_PREFIXES):
            kind[name] = "cells"
    return kind, reached


def grow(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def find_window(instances, pins, kind, nets, die_box):
    box = None
    for name, value in kind.items():
        if value != "cells":
            box = grow(box, instances[name]["box"])
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                box = grow(box, pins[pin])
        for _, start, end in net["segments"]:
            box = grow(box, (min(start[0], end[0]), min(start[1], end[1]),
                             max(start[0], end[0]), max(start[1], end[1])))
    return db.DBox(max(box[0] - MARGIN, die_box[0]), max(box[1] - MARGIN, die_box[1]),
                   min(box[2] + MARGIN, die_box[2]), min(box[3] + MARGIN, die_box[3]))


def report(changed, nets, window):
    lengths = defaultdict(float)
    cuts = Counter()
    print(f"{'net':24s} {'pins':>5s} {'wire um':>8s} {'vias':>5s}  layers")
    for name in changed:
        net = nets[name]
        length = 0.0
        layers = set()
        for layer, start, end in net["segments"]:
            segment = abs(end[0] - start[0]) + abs(end[1] - start[1])
            lengths[layer] += segment
            length += segment
            layers.add(layer)
        cuts.update(cut for cut, _ in net["vias"])
        layers = sorted(layers, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
        print(f"{name:24s} {len(net['pins']):5d} {length:8.2f} {len(net['vias']):5d}  {' '.join(layers)}")
    ordered = sorted(lengths, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    print("picture_change: wire length by layer: "
          + ", ".join(f"{layer} {lengths[layer]:.2f} um" for layer in ordered)
          + f", total {sum(lengths.values()):.2f} um")
    print("picture_change: vias by cut layer: " + ", ".join(f"{cut} {cuts[cut]}" for cut in sorted(cuts)))
    print(f"picture_change: window x {window.left:.2f} to {window.right:.2f} um, "
          f"y {window.bottom:.2f} to {window.top:.2f} um ({window.width():.2f} x {window.height():.2f} um)")
    return lengths, ordered


def spread(centres, sizes, gap):
    # Move label centres apart, keeping their order and mean, so that labels of neighbouring cells do not overlap
    order = sorted(range(len(centres)), key=lambda index: centres[index])
    placed = {}
    previous = None
    for index in order:
        placed[index] = centres[index] if previous is None else \
            max(centres[index], placed[previous] + sizes[previous] / 2 + sizes[index] / 2 + gap)
        previous = index
    shift = (sum(centres) - sum(placed.values())) / len(centres)
    return [placed[index] + shift for index in range(len(centres))]


def add_labels(top, layers, items, side, pixel):
    # Write the labels in one row above or below the cells, or in one column east of them, each with a white patch
    # behind it and a leader line to its cell
    if not items:
        return
    widths = [(len(text) * 8 + 6) * pixel for text, _ in items]
    height = 14 * pixel
    boxes = [box for _, box in items]
    if side == "right":
        left = max(box[2] for box in boxes) + 16 * pixel
        centres = spread([(box[1] + box[3]) / 2 for box in boxes], [height] * len(items), 2 * pixel)
        patches = [db.DBox(left, centre - height / 2, left + width, centre + height / 2)
                   for centre, width in zip(centres, widths)]
        ends = [db.DPoint(box[2], (box[1] + box[3]) / 2) for box in boxes]
        starts = [db.DPoint(patch.left, patch.center().y) for patch in patches]
    else:
        centres = spread([(box[0] + box[2]) / 2 for box in boxes], widths, 4 * pixel)
        if side == "above":
            bottom = max(box[3] for box in boxes) + 24 * pixel
        else:
            bottom = min(box[1] for box in boxes) - 24 * pixel - height
        patches = [db.DBox(centre - width / 2, bottom, centre + width / 2, bottom + height)
                   for centre, width in zip(centres, widths)]
        ends = [db.DPoint((box[0] + box[2]) / 2, box[3] if side == "above" else box[1]) for box in boxes]
        starts = [db.DPoint(patch.center().x, patch.bottom if side == "above" else patch.top) for patch in patches]
    for (text, _), patch, start, end in zip(items, patches, starts, ends):
        top.shapes(layers["patch"]).insert(patch)
        label = db.DText(text, db.DTrans(db.DVector(patch.center().x, patch.bottom + 2 * pixel)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layers["text"]).insert(label)
        top.shapes(layers["leader"]).insert(db.DPath([start, end], 0.5 * pixel))


def draw(path, width, instances, kind, nets, window, island, spares, named_cells, lengths, ordered, widths):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpd_change")
    cell_layers = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(CELL_STYLES)}
    metal_layers = {layer: layout.layer(20 + index, 0) for index, layer in enumerate(ordered)}
    layers = {name: layout.layer(40 + index, 0)
              for index, name in enumerate(("via", "leader", "patch", "text", "frame"))}
    pixel = window.width() / width

    # Draw the cells that touch the window
    shown = Counter()
    for name, value in kind.items():
        box = db.DBox(*instances[name]["box"])
        if box.overlaps(window):
            top.shapes(cell_layers[value]).insert(box)
            shown[value] += 1
    top.shapes(layers["frame"]).insert(window)
    print("picture_change: drew " + ", ".join(f"{shown[name]} {LEGEND[name].format(island=island)}"
                                              for name, _, _, _ in CELL_STYLES))

    # Draw the wires at their own width, which the layer frame widens on screen, and the vias as markers
    for net in nets.values():
        for layer, start, end in net["segments"]:
            half = widths[layer] / 2
            top.shapes(metal_layers[layer]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 2 * half, half, half))
        for layer, box in net["rects"]:
            top.shapes(metal_layers[layer]).insert(db.DBox(*box))
        for _, at in net["vias"]:
            top.shapes(layers["via"]).insert(db.DBox(at[0] - 1.5 * pixel, at[1] - 1.5 * pixel,
                                                     at[0] + 1.5 * pixel, at[1] + 1.5 * pixel))

    # Name the spares in use above and below the island, and the cells that the edit log names
    prefix = f"spare_island{island}_"
    island_cells = [instances[name]["box"] for name in kind if name.startswith(prefix)]
    island_top = max(box[3] for box in island_cells)
    island_bottom = min(box[1] for box in island_cells)
    middle = (island_top + island_bottom) / 2
    used = [(row["spare"][len(prefix):], instances[row["spare"]]["box"]) for row in spares]
    add_labels(top, layers, [item for item in used if item[1][1] >= middle], "above", pixel)
    add_labels(top, layers, [item for item in used if item[1][1] < middle], "below", pixel)
    add_labels(top, layers, [(text, instances[name]["box"]) for text, name in named_cells], "right", pixel)

    # Draw the legend under the window, in columns of three as wide as their longest text
    entries = [(cell_layers[name], f"{LEGEND[name].format(island=island)} ({shown[name]})")
               for name, _, _, _ in CELL_STYLES]
    entries += [(metal_layers[layer], f"{layer} wire, {lengths[layer]:.1f} um") for layer in ordered]
    entries += [(layers["via"], "via")]
    rows = 3
    swatch = 12 * pixel
    left = window.left
    for first in range(0, len(entries), rows):
        column = entries[first:first + rows]
        for row, (layer, text) in enumerate(column):
            y = window.bottom - (row + 1) * 20 * pixel - 4 * pixel
            if layer in metal_layers.values():
                top.shapes(layer).insert(db.DPath([db.DPoint(left, y + swatch / 2),
                                                   db.DPoint(left + swatch, y + swatch / 2)], pixel))
            elif layer == layers["via"]:
                centre = db.DPoint(left + swatch / 2, y + swatch / 2)
                top.shapes(layer).insert(db.DBox(centre.x - 1.5 * pixel, centre.y - 1.5 * pixel,
                                                 centre.x + 1.5 * pixel, centre.y + 1.5 * pixel))
            else:
                top.shapes(layer).insert(db.DBox(left, y, left + swatch, y + swatch))
            position = db.DVector(left + swatch + 6 * pixel, y + pixel)
            top.shapes(layers["text"]).insert(db.DText(text, db.DTrans(position)))
        left += swatch + (6 + 8 * max(len(text) for _, text in column) + 24) * pixel
    legend_bottom = window.bottom - (rows + 1) * 20 * pixel

    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(cell_layers[name], frame, fill, line) for name, frame, fill, line in CELL_STYLES]
    styles += [(metal_layers[layer], METAL_COLOURS.get(layer, 0x000000), METAL_COLOURS.get(layer, 0x000000), 3)
               for layer in ordered]
    styles += [(layers["via"], 0x000000, 0x000000, 1), (layers["leader"], 0x000000, 0x000000, 1),
               (layers["patch"], 0xFFFFFF, 0xFFFFFF, 0), (layers["text"], 0xFFFFFF, 0xFFFFFF, 1),
               (layers["frame"], 0x000000, None, 1)]
    for layer, frame, fill, line in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    frame = db.DBox(window.left - 4 * pixel, legend_bottom, window.right + 4 * pixel, window.top + 4 * pixel)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(str(path), width, height, 0, 1, 0, frame, False)
    print(f"picture_change: wrote {path} ({width} x {height} px, {Path(path).stat().st_size // 1024} KB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    changed, edited_pins, named_cells = read_edits(args.edits)
    spares, island = read_spares(args.spares_used)
    print(f"picture_change: {len(changed)} changed nets, {len(edited_pins)} edited pins, "
          f"{len(spares)} spares in use from island {island}")

    cells, widths, lef_vias = read_lef(args.lef)
    die_box, instances, pins, connection, nets = read_def(args.def_file, cells, lef_vias, set(changed))
    print(f"picture_change: {len(instances)} instances in {args.def_file}")
    check_inputs(changed, edited_pins, spares, island, instances, pins, connection, nets, widths)

    kind, reached = classify(instances, island, spares, nets)
    print(f"picture_change: {len(reached)} other cells reached by the changed nets")
    window = find_window(instances, pins, kind, nets, die_box)
    lengths, ordered = report(changed, nets, window)
    missing = [name for _, name in named_cells if name not in instances]
    if missing:
        fail(f"the edit log names cells that the DEF does not hold: {', '.join(missing)}")
    draw(args.png, args.width, instances, kind, nets, window, island, spares, named_cells, lengths, ordered, widths)


if __name__ == "__main__":
    main()
