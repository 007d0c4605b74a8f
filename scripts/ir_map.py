#!/usr/bin/env python3
"""IR drop map by region from the sign-off voltage files."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

REGION_NAMES = ("SRAM pins", "SRAM band cells", "logic cells", "north rows")


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


def read_macros(def_path, macro_cell, macro_width, macro_height):
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    macros = []
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(macro_cell) + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", re.M)
    for match in pattern.finditer(text):
        x = int(match.group(2)) / scale
        y = int(match.group(3)) / scale
        macros.append((match.group(1).replace("\\", ""), x, y, x + macro_width, y + macro_height))
    if not macros:
        fail(f"no {macro_cell} instance in {def_path}")
    return die_box, macros


def read_supply(log_path):
    for line in log_path.read_text().splitlines():
        if line.startswith("Supply voltage"):
            return float(line.split(":")[1].split()[0])
    fail(f"no supply voltage in {log_path}")


def read_drops(csv_path, net, supply):
    points = []
    with csv_path.open() as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed line {reader.line_num} in {csv_path}")
            drop = supply - voltage if net == "VDD" else voltage
            points.append((drop, row["Instance"].replace("\\", ""), x, y))
    if not points:
        fail(f"{csv_path} holds no pin")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, type=Path, help="sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="layout that the run judged")
    parser.add_argument("--macro", default="fakeram7_128x64")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(16.72, 21.6))
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--north-rows", type=float, default=7.0, help="depth in um of the north edge region")
    parser.add_argument("--bin", type=float, default=10.8, help="map bin in um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    for path in [options.def_path] + [options.ir / f"{net}.{kind}" for net in options.nets for kind in ("voltage.csv", "log")]:
        if not path.is_file():
            fail(f"{path} is missing")

    die, macros = read_macros(options.def_path, options.macro, *options.macro_size)
    band_top = max(macro[4] for macro in macros) + options.halo
    north_floor = die[3] - options.north_rows
    print(f"ir_map: {len(macros)} SRAMs, band up to y = {band_top:.2f} um, north rows above y = {north_floor:.2f} um")

    # Take the supply from the power net's log, since the ground net's solver reports 0 V
    supply = read_supply(options.ir / f"{options.nets[0]}.log")
    if supply <= 0:
        fail(f"supply of {options.nets[0]} is {supply} V")
    for net in options.nets:
        points = read_drops(options.ir / f"{net}.voltage.csv", net, supply)
        macro_names = {macro[0] for macro in macros}
        regions = {name: None for name in REGION_NAMES}
        sram_worst = {}
        for point in points:
            drop, instance, x, y = point
            if instance in macro_names:
                keys = ["SRAM pins"]
                if drop > sram_worst.get(instance, (-1.0,))[0]:
                    sram_worst[instance] = point
            elif y < band_top:
                keys = ["SRAM band cells"]
            else:
                keys = ["logic cells"]
                if y >= north_floor:
                    keys.append("north rows")
            for key in keys:
                if regions[key] is None or drop > regions[key][0]:
                    regions[key] = point
        worst = max(points)

        print(f"ir_map: {net} at {supply:.3f} V, {len(points)} pins")
        print(f"  worst            {1000 * worst[0]:6.2f} mV {100 * worst[0] / supply:5.3f}% at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f})")
        for name in REGION_NAMES:
            point = regions[name]
            if point is None:
                print(f"  {name:<16} no pin")
                continue
            print(f"  {name:<16} {1000 * point[0]:6.2f} mV {100 * point[0] / supply:5.3f}% at {point[1]} "
                  f"({point[2]:.2f}, {point[3]:.2f})")
        for instance in sorted(sram_worst, key=lambda name: -sram_worst[name][0])[:3]:
            point = sram_worst[instance]
            print(f"  SRAM             {1000 * point[0]:6.2f} mV {100 * point[0] / supply:5.3f}% at {instance}")

        # Worst drop of each bin, north row first
        columns = math.ceil(die[2] / options.bin)
        rows = math.ceil(die[3] / options.bin)
        grid = [[0.0] * columns for _ in range(rows)]
        for drop, _, x, y in points:
            row = min(int(y // options.bin), rows - 1)
            column = min(int(x // options.bin), columns - 1)
            grid[row][column] = max(grid[row][column], drop)
        print(f"  map, worst drop per {options.bin:g} um bin in 0.01% of the supply, north at the top:")
        for row in reversed(range(rows)):
            cells = " ".join(f"{round(10000 * value / supply):4d}" for value in grid[row])
            print(f"  y {row * options.bin:5.1f} {cells}")


if __name__ == "__main__":
    main()
