#!/usr/bin/env python3
"""Seed sweep of the testbench"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import sys

import simulation

TESTS = ["workload", "swaps", "rejects", "blank", "resets", "crossing", "directed", "ahb", "saturation"]


def sweep_runs(specs):
    runs = []
    for spec in specs:
        test, first, last = spec.split(":")[:3]
        if test not in TESTS:
            raise SystemExit(f"bench_sweep: unknown test {test}")
        runs += [f"+test={test} +seed={seed}" for seed in range(int(first), int(last) + 1)]
    return runs


def verdict(status, text):
    lines = text.rstrip().splitlines()
    passed = (status == 0 and any(line.strip() == "BENCH PASS" for line in lines[-8:])
              and not any(line.startswith("BENCH FAIL") for line in lines))
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
    if not passed and not errors:
        errors = [f"no verdict, simulator exit {status}"]
    return passed, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", nargs="+", required=True, metavar="TEST:FIRST:LAST", help="tests and seed ranges")
    parser.add_argument("--models", nargs="+", help="cell and SRAM models")
    parser.add_argument("--simulator", help="simulator command template")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", help="CSV of every run's verdict and first error")
    parser.add_argument("--write-design", metavar="FILE",
                        help="write a copy of the design file with the sweep as its runs, and run nothing")
    parser.add_argument("--bench-file", action="append", default=[], metavar="FILE=OTHER",
                        help="in the written design file, take the testbench's OTHER in place of FILE")
    args = parser.parse_args()
    design = json.load(open(args.design))
    bench = design["bench"]
    runs = sweep_runs(args.runs)

    # Design file for another bench harness
    if args.write_design:
        design["bench"]["plusargs"] = runs
        replaced = dict(item.split("=", 1) for item in args.bench_file)
        unknown = sorted(set(replaced) - set(bench["files"]))
        if unknown:
            print(f"bench_sweep: FAIL, {', '.join(unknown)} not in the testbench of {args.design}")
            return 1
        bench["files"] = [replaced.get(path, path) for path in bench["files"]]
        os.makedirs(os.path.dirname(os.path.abspath(args.write_design)), exist_ok=True)
        with open(args.write_design, "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")
        print(f"bench_sweep: wrote {len(runs)} runs to {args.write_design}")
        return 0
    if not args.models or not args.simulator:
        parser.error("--models and --simulator are needed to run the sweep")

    # Sources, with the bench's timescale ahead of them
    os.makedirs(args.work, exist_ok=True)
    timescale = os.path.join(args.work, "timescale.sv")
    with open(timescale, "w") as out:
        out.write(f"`timescale {bench.get('timescale', '1ns/1ps')}\n")
    sources = [timescale] + design["files"] + args.models + bench["files"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    def one(plusargs):
        name = re.sub(r"[^A-Za-z0-9=_.-]+", "_", plusargs.replace("+", " ").strip())
        status, text, log = simulation.run(args.simulator, bench["top"], sources + plusargs.split() + [period],
                                           args.work, name, timeout=600)
        passed, errors = verdict(status, text)
        return plusargs, passed, errors, log

    # Run them side by side and report each as it ends
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs, passed, errors, log in pool.map(one, runs):
            results.append((plusargs, passed, errors, log))
            print(f"bench_sweep: {plusargs}: {'pass' if passed else 'FAIL'}", flush=True)
            for line in errors[:3]:
                print(f"  {line}", flush=True)

    if args.summary:
        with open(args.summary, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["run", "period_ns", "verdict", "first_error", "log"])
            for plusargs, passed, errors, log in results:
                writer.writerow([plusargs, design["clocks"][0]["period_ns"], "pass" if passed else "FAIL",
                                 errors[0] if errors else "", log])

    # Count by test
    for test in TESTS:
        mine = [r for r in results if r[0].startswith(f"+test={test} ")]
        if mine:
            print(f"bench_sweep: {test}: {sum(r[1] for r in mine)} of {len(mine)} pass")
    failed = [r[0] for r in results if not r[1]]
    if failed:
        print(f"bench_sweep: FAIL, {len(failed)} of {len(results)} runs: {', '.join(failed)}")
        return 1
    print(f"bench_sweep: PASS, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
