#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="dpd_xprop_tb")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--gate-simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Collect the designs to run
    rtl = json.load(open(args.design))["files"]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]
    designs = [("rtl", args.simulator, rtl)]
    for item in args.netlist:
        name, path = item.split("=", 1)
        designs.append((name, args.gate_simulator, path.split(",")))

    # Run each one from power-up
    failed = []
    for name, template, sources in designs:
        print(f"xprop: simulating {name} from {os.path.dirname(sources[0]) if name == 'rtl' else sources[0]}", flush=True)
        status, text, log = simulation.run(template, args.top, sources + args.models + [args.bench], args.work, name)
        for line in text.splitlines():
            if line.startswith("xprop:"):
                print(f"  {line}")
        passed = status == 0 and "XPROP PASS" in text
        print(f"xprop: {name} {'pass' if passed else 'FAIL'} (simulator exit {status}, log {log})", flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print(f"check_xprop: FAIL on {', '.join(failed)}")
        return 1
    print(f"check_xprop: PASS, {len(designs)} designs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
