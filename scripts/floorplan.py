#!/usr/bin/env python3
"""Floorplan and pins for dpd"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 1.08
MACRO_HALO = 2.16
MACRO_CELL = "fakeram7_128x64"
STACK_GAP = 0.096

# Pin groups by edge, as prefix patterns over the netlist's ports
EDGE_RULES = [
    ("west", r"^(clk_core|rst_core_n|cfr_.*)$"),
    ("east", r"^dac_.*$"),
    ("north_east", r"^tap_.*$"),
    ("north_west", r"^(clk_fab|rst_fab_n|ahb_.*|scan_.*)$"),
]


def snap(value, step):
    return round(value / step) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def read_netlist(path, sizes):
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"floorplan: no module header in {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    cells = {}
    macros = []
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        cell, instance = match.groups()
        if cell not in sizes:
            continue
        if cell == MACRO_CELL:
            macros.append(instance.lstrip("\\"))
        else:
            cells[cell] = cells.get(cell, 0) + 1
    return ports, cells, macros


def sram_number(instance):
    # The generate index nearest the wrapper names the SRAM
    indexes = re.findall(r"\[(\d+)\]", instance)
    if not indexes:
        sys.exit(f"floorplan: no SRAM index in {instance}")
    return int(indexes[-1])


def spread(names, start, end, pitch):
    if not names:
        return []
    gap = (end - start) / len(names)
    return [(name, snap(start + gap * (index + 0.5), pitch)) for index, name in enumerate(names)]


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, cells, macros = read_netlist(args.netlist, sizes)
    missing = [cell for cell in cells if cell not in sizes]
    if missing:
        sys.exit(f"floorplan: no LEF size for {missing[:5]}")
    if len(macros) != 10:
        sys.exit(f"floorplan: expected ten {MACRO_CELL} instances, found {len(macros)}")

    # Size the core from the synthesized cells and the SRAMs' LEF footprint
    cell_area = sum(count * sizes[cell][0] * sizes[cell][1] for cell, count in cells.items())
    macro_width, macro_height = sizes[MACRO_CELL]
    macro_area = len(macros) * macro_width * macro_height
    core_area = (cell_area + macro_area) / args.utilization
    rows = round(math.sqrt(core_area / args.aspect) / ROW_HEIGHT / 2) * 2
    core_height = rows * ROW_HEIGHT
    core_width = snap(core_height * args.aspect, SITE_WIDTH)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    x0 = y0 = CORE_MARGIN
    print(f"floorplan: {sum(cells.values())} cells of {cell_area:.1f} um2, SRAMs {macro_area:.1f} um2")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

    # Lay out the SRAM band: five stacks of two, pairs mirrored round a shared channel, the last with its own
    channel = snap_down((core_width - MACRO_HALO - 5 * (macro_width + 2 * SITE_WIDTH)) / 3, SITE_WIDTH)
    if channel - 2 * MACRO_HALO < 14.0:
        sys.exit(f"floorplan: channel of {channel:.2f} um leaves rows too short for taps")
    stack_x = []
    x = x0 + MACRO_HALO
    for stack, orientation in enumerate(["MY", "R0", "MY", "R0", "MY"]):
        x = x0 + snap_up(x - x0, SITE_WIDTH)
        stack_x.append((x, orientation))
        x += macro_width + SITE_WIDTH
        if stack in (0, 2, 4):
            x += channel
    band_top = y0 + 2 * macro_height + STACK_GAP
    channels = [
        (stack_x[0][0] + macro_width, stack_x[1][0]),
        (stack_x[2][0] + macro_width, stack_x[3][0]),
        (stack_x[4][0] + macro_width, x0 + core_width),
    ]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stamp = "# Generated by scripts/floorplan.py from the synthesized netlist; do not edit\n"

    (out / "outline.tcl").write_text(
        stamp
        + f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{x0:.3f} {y0:.3f} {x0 + core_width:.3f} {y0 + core_height:.3f}}}\n"
    )

    lines = [stamp]
    for instance in sorted(macros, key=sram_number):
        number = sram_number(instance)
        x, orientation = stack_x[number // 2]
        y = y0 + (number % 2) * (macro_height + STACK_GAP)
        lines.append(f"place_macro -macro_name {tcl_name(instance)} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation}\n")
    # Block each channel for global placement from the band's floor to above its mouth. The staging and SRAM
    # registers then sit at the mouth and pull no datapath into the band, while repair can still put the SRAM
    # inputs' hold buffers inside.
    lines.append("\n# Soft blockages over the channels\n")
    for left, right in channels:
        lines.append(f"lappend channel_blockages {{{left:.3f} {y0:.3f} {right:.3f} {band_top + MACRO_HALO:.3f}}}\n")
    (out / "macros.tcl").write_text("".join(lines))

    # Spread the pins of each edge over its span, clocks in the middle of their group
    groups = {edge: [] for edge, _ in EDGE_RULES}
    for name, direction in ports:
        for edge, pattern in EDGE_RULES:
            if re.match(pattern, name.split("[")[0]):
                groups[edge].append(name)
                break
        else:
            sys.exit(f"floorplan: port {name} has no edge")
    for edge in ("west", "north_west"):
        clock = [name for name in groups[edge] if name.startswith("clk_")]
        others = [name for name in groups[edge] if not name.startswith("clk_")]
        middle = len(others) // 2
        groups[edge] = others[:middle] + clock + others[middle:]

    # Interleave the tap's input and output sample bit by bit, so that the tap registers and the residual adder
    # that feeds them sit together at the east end
    def tap_order(name):
        match = re.match(r"^tap_(in|out)_(i|q)\[(\d+)\]$", name)
        if not match:
            return (-1, "", "")
        return (-int(match.group(3)), match.group(2), match.group(1))
    groups["north_east"].sort(key=tap_order)

    side_low = band_top + MACRO_HALO
    side_high = y0 + core_height
    placements = []
    for name, y in spread(groups["west"], side_low, side_high, 0.048):
        placements.append((name, "M4", 0.0, y, "0.192 0.024"))
    for name, y in spread(groups["east"], side_low, side_high, 0.048):
        placements.append((name, "M4", die_width, y, "0.192 0.024"))
    for name, x in spread(groups["north_west"], x0 + 0.05 * core_width, x0 + 0.48 * core_width, 0.048):
        placements.append((name, "M5", x, die_height, "0.024 0.192"))
    for name, x in spread(groups["north_east"], x0 + 0.78 * core_width, x0 + 0.97 * core_width, 0.048):
        placements.append((name, "M5", x, die_height, "0.024 0.192"))
    lines = [stamp]
    for name, layer, x, y, size in placements:
        lines.append(f"place_pin -pin_name {tcl_name(name)} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size}}} -force_to_die_boundary\n")
    (out / "pins.tcl").write_text("".join(lines))
    print(f"floorplan: {len(macros)} SRAMs, channels of {channel:.3f} um, {len(placements)} pins")


if __name__ == "__main__":
    main()
