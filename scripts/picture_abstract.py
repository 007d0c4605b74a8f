#!/usr/bin/env python3
"""Picture of the dpd abstract"""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_views import read_lef, side

# Pin groups with their colours, in the order of the legend
GROUPS = [
    ("cfr_*", 0x1F77B4, lambda name: name.startswith("cfr_")),
    ("clk_core, rst_core_n", 0x17BECF, lambda name: name in ("clk_core", "rst_core_n")),
    ("dac_*", 0xD62728, lambda name: name.startswith("dac_")),
    ("tap_*", 0xFF7F0E, lambda name: name.startswith("tap_")),
    ("ahb_*", 0x2CA02C, lambda name: name.startswith("ahb_")),
    ("clk_fab, rst_fab_n", 0xBCBD22, lambda name: name in ("clk_fab", "rst_fab_n")),
    ("scan_*", 0x9467BD, lambda name: name.startswith("scan_")),
]
LOWER_LAYERS = [f"M{level}" for level in range(1, 8)]
UPPER_LAYERS = ["M8", "M9"]
TICK = 3.0


def fail(message):
    print(f"picture_abstract: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the abstract
    if not Path(args.lef).is_file():
        fail(f"{args.lef} is missing")
    try:
        size, pins, obstructions = read_lef(args.lef)
    except (ValueError, IndexError) as error:
        fail(f"{args.lef} does not read: {error}")
    if size is None or not pins or not all(layer in obstructions for layer in LOWER_LAYERS + UPPER_LAYERS):
        fail(f"{args.lef} has no size, no pins or no obstructions on M1 to M9")
    width, height = size

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpd_abstract")
    lower = layout.layer(1, 0)
    upper = layout.layer(2, 0)
    supplies = {"VDD": layout.layer(3, 0), "VSS": layout.layer(4, 0)}
    groups = {name: layout.layer(10 + index, 0) for index, (name, _, _) in enumerate(GROUPS)}
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)

    # Draw the obstructions, merged over M1 to M7 and over M8 and M9
    for layer, levels in ((lower, LOWER_LAYERS), (upper, UPPER_LAYERS)):
        region = db.Region()
        for level in levels:
            for x1, y1, x2, y2 in obstructions[level]:
                region.insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
        top.shapes(layer).insert(region.merged())
    top.shapes(outline).insert(db.DBox(0, 0, width, height))

    # Draw the supply pins, and each signal pin as a tick out of its edge, so that pins 24 nm wide show
    counts = {name: 0 for name, _, _ in GROUPS}
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            for _, x1, y1, x2, y2 in pin["shapes"]:
                top.shapes(supplies[name]).insert(db.DBox(x1, y1, x2, y2))
            continue
        group = next((group for group, _, member in GROUPS if member(name)), None)
        if group is None:
            fail(f"pin {name} belongs to no group")
        counts[group] += 1
        shape = pin["shapes"][0]
        _, x1, y1, x2, y2 = shape
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        ticks = {"west": db.DBox(-TICK, middle_y - 0.15, 0, middle_y + 0.15),
                 "east": db.DBox(width, middle_y - 0.15, width + TICK, middle_y + 0.15),
                 "north": db.DBox(middle_x - 0.15, height, middle_x + 0.15, height + TICK),
                 "south": db.DBox(middle_x - 0.15, -TICK, middle_x + 0.15, 0)}
        edge = side(shape, size)
        if edge not in ticks:
            fail(f"pin {name} lies on no single edge")
        top.shapes(groups[group]).insert(ticks[edge])

    # Name the edges
    generator = db.TextGenerator.default_generator()
    for label, x, y, rotation in (("west", -TICK - 1.5, height / 2, 1), ("east", width + TICK + 5.5, height / 2, 1),
                                  ("north", width / 2, height + TICK + 1.5, 0), ("south", width / 2, -4.5, 0)):
        polygons = generator.text(label, layout.dbu, 3.0)
        box = polygons.bbox()
        placed = polygons.moved(-box.center()).transformed(db.Trans(rotation, False, 0, 0))
        top.shapes(text).insert(placed.moved(db.DVector(x, y).to_itype(layout.dbu) - db.Vector(
            0, 0 if rotation else -placed.bbox().height() // 2)))

    # Draw the legend under the outline, four entries to a column
    entries = [(groups[name], colour, f"{name} ({counts[name]})") for name, colour, _ in GROUPS]
    entries += [(supplies["VDD"], 0xE31A1C, "VDD on M9"), (supplies["VSS"], 0x1F4E9E, "VSS on M9"),
                (lower, 0xD9D9D9, "obstruction M1 to M7"), (upper, 0x7F7F7F, "obstruction M8, M9")]
    swatch, gap, column_gap, row_pitch, text_height = 4.0, 1.5, 5.0, 6.0, 3.0
    legend_top = -10.0
    left = -TICK
    for start in range(0, len(entries), 3):
        column = entries[start:start + 3]
        column_width = 0.0
        for row, (layer, _, label) in enumerate(column):
            bottom = legend_top - row * row_pitch
            top.shapes(layer).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
            polygons = generator.text(label, layout.dbu, text_height)
            top.shapes(text).insert(polygons.moved(db.DVector(left + swatch + gap, bottom + 0.4)
                                                   .to_itype(layout.dbu)))
            column_width = max(column_width, polygons.bbox().width() * layout.dbu)
        left += swatch + gap + column_width + column_gap

    # Write the picture
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(lower, 0xD9D9D9, 0xBFBFBF, 0), (upper, 0x7F7F7F, 0x7F7F7F, 5),
              (supplies["VDD"], 0xE31A1C, 0xE31A1C, 9), (supplies["VSS"], 0x1F4E9E, 0x1F4E9E, 9)]
    styles += [(groups[name], colour, colour, 0) for name, colour, _ in GROUPS]
    styles += [(outline, 0x000000, 0x000000, 1), (text, 0x000000, 0x000000, 0)]
    for layer, fill, frame, pattern in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    frame = top.dbbox().enlarged(4.0, 2.0)
    image_height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, image_height, 0, 1, 0, frame, False)
    print(f"picture_abstract: {width} x {height} um, pins "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"picture_abstract: wrote {args.png} ({args.width} x {image_height} px, "
          f"{Path(args.png).stat().st_size // 1024} KB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
