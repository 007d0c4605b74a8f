#!/usr/bin/env python3
"""Netlist with one scan flop pin tied off"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--flop", required=True, help="instance name without its backslash and $ suffix")
    parser.add_argument("--pin", choices=["SE", "D"], required=True)
    parser.add_argument("--value", choices=["1'b0", "1'b1"], required=True)
    parser.add_argument("--name-file", required=True, help="write the full instance name here")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find exactly one scan flop of that name
    pattern = re.compile(r"^\s*SDFH\w+\s+(\\?" + re.escape(args.flop) + r"(?:\$\S*)?)\s*\(", re.MULTILINE)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print(f"break_capture: FAIL {len(found)} scan flops named {args.flop} in {args.netlist}")
        return 1
    name = found[0].group(1)
    end = text.index(";", found[0].end())

    # Tie the pin to the constant
    statement = text[found[0].end():end]
    connection = re.compile(r"(\." + args.pin + r"\()\s*([^()]*?)\s*(\))")
    match = connection.search(statement)
    if not match:
        print(f"break_capture: FAIL {name} has no {args.pin} connection")
        return 1
    statement = statement[:match.start(2)] + args.value + statement[match.end(2):]
    open(args.out, "w").write(text[:found[0].end()] + statement + text[end:])
    open(args.name_file, "w").write(name + "\n")
    print(f"break_capture: tied {args.pin} of {name} to {args.value}, was {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
