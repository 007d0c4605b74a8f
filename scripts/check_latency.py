#!/usr/bin/env python3
"""Latency equality across RTL and netlists"""

import argparse
import json
import re
import sys

import simulation


def figure(text, name):
    match = re.search(rf"^{name} (-?\d+)$", text, re.MULTILINE)
    return int(match.group(1)) if match else None


def grade_period(path):
    """Return the clk_core period in ps that a grade's constraints set."""
    try:
        text = open(path).read()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    match = re.search(r"^set grade_core_period ([0-9.]+)\s*$", text, re.MULTILINE)
    if not match:
        return None, f"no grade_core_period in {path}"
    return float(match.group(1)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", type=int, required=True)
    parser.add_argument("--grade", action="append", default=[], metavar="SDC=NS",
                        help="a grade's constraints and the specification's latency in ns at its period")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="dpd_latency_tb")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--gate-simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Read each grade's period
    grades = []
    for item in args.grade:
        path, _, specified = item.partition("=")
        period, problem = grade_period(path)
        if problem or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", specified):
            print(f"check_latency: FAIL, {problem or f'no latency in ns given for {path}'}")
            return 1
        digits = len(specified.partition(".")[2])
        grades.append((path, period, float(specified), specified, 0.5 * 10 ** -digits))
        print(f"latency: {path} sets clk_core to {period:g} ps, the specification gives {specified} ns", flush=True)

    # Collect the designs to run
    rtl = json.load(open(args.design))["files"]
    designs = [("rtl", args.simulator, rtl)]
    for item in args.netlist:
        name, path = item.split("=", 1)
        designs.append((name, args.gate_simulator, path.split(",")))

    # Measure each one
    results = []
    for name, template, sources in designs:
        print(f"latency: simulating {name} ({', '.join(sources) if name != 'rtl' else 'the RTL'})", flush=True)
        status, text, log = simulation.run(template, args.top, sources + args.models + [args.bench], args.work, name)
        cycles = figure(text, "latency_cycles")
        info = figure(text, "info_latency")
        problems = []
        if status != 0:
            problems.append(f"simulator exit {status}")
        if "LATENCY PASS" not in text:
            problems.append("no LATENCY PASS")
        if cycles is None:
            problems.append("no latency figure")
        elif cycles != args.frozen:
            problems.append(f"{cycles} cycles, frozen value {args.frozen}")
        # The specification gives each grade's figure to its last digit, so half of that digit is allowed
        for path, period, specified, text_figure, tolerance in grades:
            if cycles is None:
                continue
            nanoseconds = cycles * period / 1000
            matches = abs(nanoseconds - specified) <= tolerance + 1e-9
            print(f"latency: {name} {cycles} cycles at {period:g} ps is {nanoseconds:.3f} ns, "
                  f"specification {text_figure} ns: {'ok' if matches else 'FAIL'}", flush=True)
            if not matches:
                problems.append(f"{nanoseconds:.3f} ns at {period:g} ps, specification {text_figure} ns")
        if info is None:
            problems.append("no INFO latency field")
        elif info != args.frozen:
            problems.append(f"INFO says {info}, frozen value {args.frozen}")
        verdict = "FAIL " + "; ".join(problems) if problems else "ok"
        print(f"latency: {name} measured {cycles}, INFO {info}: {verdict} (log {log})", flush=True)
        if problems:
            for line in text.splitlines():
                if line.startswith("latency:") or "FAIL" in line or "error" in line.lower():
                    print(f"  {line}")
        results.append((name, cycles, info, not problems))

    # Compare every figure with the frozen value
    print(f"\n{'design':<12} {'cycles':>6} {'INFO':>5}  result")
    for name, cycles, info, passed in results:
        print(f"{name:<12} {str(cycles):>6} {str(info):>5}  {'pass' if passed else 'FAIL'}")
    if all(passed for *_, passed in results):
        at_grades = "".join(f", {args.frozen * period / 1000:.3f} ns at {period:g} ps" for _, period, *_ in grades)
        print(f"check_latency: PASS, {len(results)} designs at {args.frozen} cycles{at_grades}")
        return 0
    print(f"check_latency: FAIL, frozen value {args.frozen}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
