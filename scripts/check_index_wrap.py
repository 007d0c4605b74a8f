#!/usr/bin/env python3
"""Swaps across the wrap of the sample index"""

import argparse
import json
import os
import re
import sys

import simulation

BENCH = ["dpd_ref_pkg.sv", "dpd_tb_if.sv", "dpd_bench_pkg.sv"]
WRAP_PACKAGE = "tests/index_wrap/dpd_index_wrap_pkg.sv"
TOP_FILE = "tests/index_wrap/dpd_index_wrap_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--bench-dir", default="tb", help="folder of the testbench packages")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[31, 32])
    parser.add_argument("--top", default="dpd_index_wrap_tb")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    rtl = json.load(open(args.design))["files"]
    if args.rtl_dir:
        rtl = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in rtl]

    # Run each seed; the top goes first so that its timescale reaches the bench package
    failed = []
    for seed in args.seeds:
        name = f"seed{seed}"
        print(f"index_wrap: simulating {name} on {os.path.dirname(rtl[0])} with the bench of {args.bench_dir}",
              flush=True)
        bench = [os.path.join(args.bench_dir, name) for name in BENCH] + [WRAP_PACKAGE]
        files = [TOP_FILE] + rtl + args.models + bench + ["+test=wrap", f"+seed={seed}"]
        status, text, log = simulation.run(args.simulator, args.top, files, args.work, name)
        for line in text.splitlines():
            if line.startswith("index_wrap:") or line.startswith("ERROR") or line.startswith("BENCH"):
                print(f"  {line}")
        parts = re.findall(r"^index_wrap: (wrap|forced) part (passed|FAILED)", text, re.MULTILINE)
        passed = status == 0 and text.rstrip().endswith("BENCH PASS") and parts == [("wrap", "passed"), ("forced", "passed")]
        print(f"index_wrap: {name} {'pass' if passed else 'FAIL'} (simulator exit {status}, log {log})", flush=True)
        if not passed:
            failed.append(name)

    if failed:
        print(f"check_index_wrap: FAIL on {', '.join(failed)}")
        return 1
    print(f"check_index_wrap: PASS, {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
