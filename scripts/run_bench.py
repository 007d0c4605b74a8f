#!/usr/bin/env python3
"""Testbench runs of a design file in the simulator"""

import argparse
import json
import os
import re
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command template")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run (default: every run)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the design's FILE")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Sources, with the bench's timescale in a file of its own ahead of them
    design = json.load(open(args.design))
    bench = design["bench"]
    replaced = dict(item.split("=", 1) for item in args.replace)
    unknown = sorted(set(replaced) - set(design["files"]))
    if unknown:
        print(f"run_bench: FAIL, {', '.join(unknown)} not in {args.design}")
        return 1
    timescale = os.path.join(args.work, "timescale.sv")
    with open(timescale, "w") as out:
        out.write(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    sources = [timescale] + [replaced.get(path, path) for path in design["files"]] + args.models + bench["files"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # Run each one and read its verdict as the sign-off command does
    failed = []
    runs = args.run or bench["plusargs"]
    for plusargs in runs:
        name = re.sub(r"[^A-Za-z0-9=_.-]+", "_", plusargs.replace("+", " ").strip())
        status, text, log = simulation.run(args.simulator, bench["top"], sources + plusargs.split() + [period],
                                           args.work, name)
        lines = text.rstrip().splitlines()
        passed = (status == 0 and any(line.strip() == "BENCH PASS" for line in lines[-8:])
                  and not any(line.startswith("BENCH FAIL") for line in lines))
        figures = " ".join(line[len("FIGURE "):] for line in lines if line.startswith("FIGURE "))
        print(f"run_bench: {plusargs}: {'pass' if passed else 'FAIL'}{', ' + figures if figures else ''} "
              f"(simulator exit {status}, log {log})", flush=True)
        if not passed:
            for line in lines:
                if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
                    print(f"  {line}")
            failed.append(plusargs)

    if failed:
        print(f"run_bench: FAIL, {len(failed)} of {len(runs)} runs")
        return 1
    print(f"run_bench: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
