#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs under several seeds"""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def infer_window(path, columns, rows, width, height):
    """The grid square that holds most of the small shapes of one window's cut layout"""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = Counter()
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            box = shape.dbbox()
            if box.empty() or max(box.width(), box.height()) > SMALL_UM:
                continue
            centre = box.center()
            column = min(columns - 1, max(0, int(centre.x / (width / columns))))
            row = min(rows - 1, max(0, int(centre.y / (height / rows))))
            counts[column, row] += 1
    if not counts:
        fail(f"{path} holds no small shapes")
    (square, count), *rest = counts.most_common(2) + [((None, None), 0)]
    if rest[0][1] == count:
        fail(f"{path}: squares {square} and {rest[0][0]} hold the same number of small shapes")
    return square, count / sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="SEED=FOLDER of a sign-off run with the drc check")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the runs judged")
    args = parser.parse_args()

    try:
        text = Path(args.def_path).read_text()
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error}")
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not die or not units:
        fail(f"no DIEAREA or UNITS in {args.def_path}")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    print(f"drc_windows: die {width} x {height} um, {columns} x {rows} = {columns * rows} windows")
    drawn = Counter()
    markers = Counter()
    lowest = 1.0
    for entry in args.runs:
        seed, _, folder = entry.partition("=")
        folder = Path(folder)
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, ValueError) as error:
            fail(f"seed {seed}: cannot read {folder}/report.json: {error}")
        check = report.get("checks", {}).get("drc")
        if not check or check.get("status") != "pass":
            fail(f"seed {seed}: the drc check did not pass in {folder} ({check.get('status') if check else 'not run'})")
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.name)[0]))
        noted = [note for note in check.get("notes", []) if "windows" in note]
        if not files or not noted:
            fail(f"seed {seed}: no window layouts or no window note in {folder}")
        squares = set()
        for path in files:
            square, share = infer_window(path, columns, rows, width, height)
            lowest = min(lowest, share)
            squares.add(square)
        if len(squares) != len(files):
            fail(f"seed {seed}: {len(files)} window layouts map to {len(squares)} squares")
        new = squares - set(drawn)
        drawn.update(squares)
        markers[seed] = judged
        violations = (folder / "drc" / "violations.txt").read_text().splitlines()
        print(f"drc_windows: seed {seed}: {len(squares)} windows, {len(new)} not drawn before, {len(drawn)} so far; "
              f"{judged} judged markers, {stock} stock markers ({len(violations)} lines in violations.txt); "
              f"command's note: {noted[0]}")
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    print(f"drc_windows: {len(drawn)} of {columns * rows} windows drawn by {len(args.runs)} seeds, "
          f"judged markers {sum(value or 0 for value in markers.values())}; "
          f"each window inferred with at least {100 * lowest:.0f}% of its small shapes in one square")
    print("drc_windows: map, north row first; the number is how many seeds drew the window, . for none")
    for row in reversed(range(rows)):
        print("drc_windows:   " + " ".join(f"{drawn[column, row]:2d}" if drawn[column, row] else " ." for column in range(columns)))
    if missing:
        print(f"drc_windows: {len(missing)} windows drawn by no seed (column, row from the south-west corner): "
              f"{' '.join(f'{column},{row}' for column, row in missing)}")


if __name__ == "__main__":
    main()
