#!/usr/bin/env python3
"""Broken scan chain netlists"""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"(\.SI\()(\\\S+ |[^()]*?)(\))")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=["swap", "cut"], required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    found = list(SCAN_INPUT.finditer(text))
    if len(found) < 2:
        print(f"break_chain: only {len(found)} SI connections in {args.netlist}")
        return 1

    # Swap the SI nets of the first and the last scan flop, or tie the first one low
    first, last = found[0], found[-1]
    if args.mode == "swap":
        pieces = [text[:first.start(2)], last.group(2), text[first.end(2):last.start(2)], first.group(2),
                  text[last.end(2):]]
        print(f"break_chain: swapped SI nets {first.group(2).strip()} and {last.group(2).strip()}")
    else:
        pieces = [text[:first.start(2)], "1'b0", text[first.end(2):]]
        print(f"break_chain: cut SI net {first.group(2).strip()}")
    open(args.out, "w").write("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
