"""GDS merge of the final layout."""

import argparse
import re
from pathlib import Path

import klayout.db as db

SRAM = "fakeram7_128x64"
PIN_DATATYPE = 251
SIGNAL_PIN_EDGE = 0.024
M4_END_SPACING = 0.048
LAYER_NUMBERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}


def sram_pins(lef_path):
    """Pin rectangles of the SRAM's LEF view, as (name, layer, x1, y1, x2, y2) in microns."""
    pins = []
    name = layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins.append((name, layer, *map(float, words[1:5])))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    # Read the DEF with the technology, cell and SRAM views, leaving each cell empty for its layout
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + \
        [str(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
        [str(platform / "lef" / f"{SRAM}.lef")]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Add the platform's cell layouts into the empty cells of the same name
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for flavour in ("L", "R", "SL"):
        gds = platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds"
        layout.read(str(gds), cell_options)
        print(f"merge_gds: merged {gds.name}")

    # Draw the SRAM as its LEF pins alone. The kit ships no layout for it, and the LEF obstructions cover every
    # pin on M1 to M4, so drawing them would short the pins together.
    sram = layout.cell(SRAM)
    if sram is None:
        raise SystemExit(f"merge_gds: the DEF places no {SRAM}")
    sram.clear()
    scale = 1 / layout.dbu
    for name, layer, x1, y1, x2, y2 in sram_pins(platform / "lef" / f"{SRAM}.lef"):
        # Start the supply straps 48 nm clear of the signal pins. The LEF leaves 24 nm between them, which
        # breaks the deck's 40 nm end spacing on M4, and the grid's vias land far inside the straps.
        if name in ("VDD", "VSS"):
            x1 = max(x1, SIGNAL_PIN_EDGE + M4_END_SPACING)
        box = db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
        for datatype in (0, PIN_DATATYPE):
            sram.shapes(layout.layer(LAYER_NUMBERS[layer], datatype)).insert(box)
    print(f"merge_gds: drew the pins of {SRAM}")

    # Stop on a placed cell that is still empty
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    if empty:
        raise SystemExit(f"merge_gds: no layout for {', '.join(empty[:10])}")

    # Drop the cells of the platform's files that the design does not place
    for cell_index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.prune_cell(cell_index, -1)
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(list(top.each_inst()))} instances, unit {layout.dbu:g} um")


if __name__ == "__main__":
    main()
