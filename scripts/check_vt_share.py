#!/usr/bin/env python3
"""Threshold-voltage share of a placed or routed dpd"""

import argparse
import re
import sys
from pathlib import Path

# Physical-only cells, left out of the count
PHYSICAL = re.compile(r"TAP|FILL|DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the placed components
    print(f"check_vt_share: reading {args.def_file}")
    text = Path(args.def_file).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print("check_vt_share: FAIL: no COMPONENTS section")
        return 2

    # Count standard cells by flavour
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        cell = match.group(2)
        if cell.startswith("fakeram") or PHYSICAL.search(cell):
            continue
        flavour = FLAVOUR.search(cell)
        if not flavour:
            unknown.append(cell)
            continue
        counts[flavour.group(1)] += 1
    if unknown:
        print(f"check_vt_share: FAIL: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print("check_vt_share: FAIL: no standard cells")
        return 2

    # Report and judge
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"check_vt_share: {label} {counts[name]} cells, {100.0 * counts[name] / total:.1f}%")
    share = 100.0 * counts["SL"] / total
    print(f"check_vt_share: {total} standard cells, tap, fill and decap cells left out")
    if share > args.limit:
        print(f"check_vt_share: FAIL: SLVT {share:.1f}% is over {args.limit:.1f}%")
        return 1
    print(f"check_vt_share: PASS: SLVT {share:.1f}%, limit {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
