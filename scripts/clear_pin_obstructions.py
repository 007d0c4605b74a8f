#!/usr/bin/env python3
"""Pin access in the abstract"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

DBU = 0.001


def say(text):
    print(f"clear_pin_obstructions: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    raise SystemExit(1)


def layer_pitches(path):
    """{routing layer: pitch in microns across its direction} from a technology LEF"""
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", Path(path).read_text(), re.M | re.S):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", match.group(2), re.M)
        if re.search(r"TYPE\s+ROUTING", match.group(2)) and pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


def to_units(value):
    units = float(value) / DBU
    if abs(units - round(units)) > 1e-6:
        raise ValueError(f"{value} is off the {DBU} um grid")
    return round(units)


def box(words):
    return db.Box(*(to_units(value) for value in words[1:5]))


def read_abstract(lines):
    """Signal pin shapes as [(name, layer, box)], and the line range and regions by layer of OBS"""
    pins = []
    pin = layer = None
    signal = False
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            signal = False
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif pin and words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and signal and words[0] == "RECT":
            pins.append((pin, layer, box(words)))
        elif pin and words[0] == "POLYGON":
            stop(f"pin {pin} has a polygon, which this script does not read")
        elif words[0] == "OBS":
            start = index
        elif start is not None and end is None and words == ["END"]:
            end = index
    if start is None or end is None:
        stop("no OBS section in the abstract")

    obstructions = {}
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, db.Region())
        elif words[0] == "RECT":
            obstructions[layer].insert(box(words))
        else:
            stop(f"unparsed obstruction line: {line.strip()}")
    return pins, start, end, obstructions


def read_layout(def_file, lef_files):
    """The layout with every cell drawn as its LEF view, with the net name on each top-level shape"""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    config.net_property_name = "net"
    layout = db.Layout()
    layout.dbu = DBU
    layout.read(def_file, options)
    return layout


def layer_shapes(layout, layer):
    """Every shape on a metal layer, and the top-level wires and pins by net"""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout that the abstract was taken from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    pins, start, end, obstructions = read_abstract(lines)
    say(f"read {args.lef}: {len(pins)} signal pin shapes, obstructions on {len(obstructions)} layers")
    layout = read_layout(args.def_file, [args.tech_lef] + args.cell_lef)
    say(f"read {args.def_file}")
    pitches = layer_pitches(args.tech_lef)

    # Open a window of one pitch round each signal pin in the obstruction of its layer, and put back the metal
    # of other nets in it. The router's obstruction covers the wire that lands on the pin, and a router at the top
    # then finds no access point. Only the pin's own net shows in the window. Vias carry no net name, so metal
    # that touches the pin's own wires counts as its net, since another net's metal cannot touch them.
    for layer in sorted({layer for _, layer, _ in pins}):
        if layer not in pitches:
            stop(f"no pitch for {layer} in {args.tech_lef}")
        if layer not in obstructions:
            continue
        grow = to_units(pitches[layer])
        every, by_net = layer_shapes(layout, layer)
        windows = db.Region()
        foreign = db.Region()
        for name, pin_layer, shape in pins:
            if pin_layer != layer:
                continue
            window = db.Region(shape).sized(grow)
            windows += window
            foreign += (every & window).not_interacting(by_net.get(name, db.Region()))
        before = obstructions[layer].area()
        obstructions[layer] = (obstructions[layer] - windows) + foreign
        say(f"{layer}: {windows.count()} windows of {pitches[layer]} um round the pins, "
            f"{(before - obstructions[layer].area()) * DBU * DBU:.3f} um2 of obstruction removed, "
            f"{foreign.merged().count()} pieces of other nets kept")

    # Write the obstructions as rectangles
    body = []
    for layer, region in obstructions.items():
        body.append(f"    LAYER {layer} ;")
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    stop(f"a non-rectangular obstruction on {layer}")
                shape = piece.bbox()
                body.append(f"     RECT  {shape.left * DBU:.3f} {shape.bottom * DBU:.3f} "
                            f"{shape.right * DBU:.3f} {shape.top * DBU:.3f} ;")
    Path(args.out).write_text("\n".join(lines[:start + 1] + body + lines[end:]) + "\n")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
