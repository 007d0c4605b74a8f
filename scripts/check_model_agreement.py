#!/usr/bin/env python3
"""Model against RTL on the committed cases"""

import argparse
import json
import os
import pathlib
import subprocess
import sys

import simulation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases_to_events
import dpd_model

BENCH = "tests/model/dpd_events_tb.sv"
TOP = "dpd_events_tb"
SHOWN = 10


def read_output(path, name, problems):
    """Cycle lines, write records and swap records of one output file."""
    cycles, writes, swaps = {}, {}, []
    if not os.path.exists(path):
        problems.append(f"{name}: {path} is missing")
        return cycles, writes, swaps
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "write" and len(words) == 7:
                writes[int(words[1])] = words[2:]
            elif words[0] == "swap" and len(words) == 9:
                swaps.append(words[1:])
            elif words[0].isdigit() and len(words) == 9:
                cycles[int(words[0])] = words[1:]
            else:
                problems.append(f"{name}: line {number} cannot be read: {text.strip()}")
    return cycles, writes, swaps


def compare(model_path, rtl_path):
    problems = []
    model_cycles, model_writes, model_swaps = read_output(model_path, "model", problems)
    rtl_cycles, rtl_writes, _ = read_output(rtl_path, "RTL", problems)
    if problems:
        return problems, {}

    # Every cycle, all nine values
    if sorted(model_cycles) != list(range(len(model_cycles))) or not model_cycles:
        problems.append("model: the cycles are not numbered 0 to N - 1")
    missing = sorted(set(model_cycles) - set(rtl_cycles))
    if missing:
        problems.append(f"RTL: {len(missing)} cycles missing, from cycle {missing[0]}")
    if set(rtl_cycles) - set(model_cycles):
        problems.append(f"RTL: {len(set(rtl_cycles) - set(model_cycles))} cycles beyond the model's run")
    differing = [cycle for cycle in sorted(model_cycles) if cycle in rtl_cycles and model_cycles[cycle] != rtl_cycles[cycle]]
    for cycle in differing[:SHOWN]:
        problems.append(f"cycle {cycle}: model {' '.join(model_cycles[cycle])}, RTL {' '.join(rtl_cycles[cycle])}")
    if differing:
        problems.append(f"{len(differing)} of {len(model_cycles)} cycles differ")

    # Every write response, inside the window that the model allowed
    for line, (address, data, response, cycle, deadline) in sorted(model_writes.items()):
        if line not in rtl_writes:
            problems.append(f"write of line {line}: no RTL record")
            continue
        rtl_address, rtl_data, rtl_response, issue, complete = rtl_writes[line]
        if (rtl_address, rtl_data) != (address, data):
            problems.append(f"write of line {line}: RTL wrote {rtl_data} to {rtl_address}, model {data} to {address}")
        if rtl_response != response:
            problems.append(f"write of line {line} to {address}: RTL {rtl_response}, model {response}")
        if int(issue) < int(cycle) or int(complete) > int(deadline):
            problems.append(f"write of line {line}: on the bus from cycle {issue} to {complete}, outside its window "
                            f"{cycle} to {deadline}")
    if set(rtl_writes) - set(model_writes):
        problems.append(f"RTL: {len(set(rtl_writes) - set(model_writes))} writes that the model does not have")

    figures = {
        "cycles": len(model_cycles),
        "dac": sum(values[0] == "1" for values in model_cycles.values()),
        "tap": sum(values[3] == "1" for values in model_cycles.values()),
        "writes": len(model_writes),
        "errors": sum(values[2] == "ERROR" for values in model_writes.values()),
        "swaps": [swap for swap in model_swaps if swap[4] == "accepted"],
        "rejected": [swap for swap in model_swaps if swap[4] != "accepted"],
        "bus": max((int(values[4]) - int(values[3]) for values in rtl_writes.values()), default=0),
        "slack": min((int(model_writes[line][4]) - int(values[4]) for line, values in rtl_writes.items()
                      if line in model_writes), default=0),
    }
    return problems, figures


def check_vectors(model_path, cases, guard_cycles):
    """Model output against the expected samples of samples.mem, through the tap."""
    problems = []
    _, samples = cases_to_events.read_cases(pathlib.Path(cases))
    expected = [(dpd_model.to_signed(line >> 48, 16), dpd_model.to_signed(line >> 32, 16))
                for line in cases_to_events.read_mem(pathlib.Path(cases) / "samples.mem")]
    cycles, _, _ = read_output(model_path, "model", problems)
    if problems:
        return problems
    index = 0
    blanked = 0
    for cycle in sorted(cycles):
        values = [int(value) for value in cycles[cycle]]
        if not values[0]:
            continue
        if index >= len(samples) or cycle + 1 not in cycles:
            problems.append(f"cycle {cycle}: a DAC sample beyond the {len(samples)} of samples.mem")
            break
        tap = [int(value) for value in cycles[cycle + 1]]
        if tuple(tap[4:6]) != samples[index][:2]:
            problems.append(f"sample {index}: tap_in {tap[4:6]}, samples.mem input {samples[index][:2]}")
        if tap[3]:
            got = (values[1], values[2])
            if got != expected[index] or tuple(tap[6:8]) != got:
                problems.append(f"sample {index}: dac {got}, tap_out {tuple(tap[6:8])}, samples.mem {expected[index]}")
        else:
            blanked += 1
            if values[1:3] != [0, 0] or tap[6:8] != [0, 0]:
                problems.append(f"sample {index}: blanked but dac {values[1:3]}, tap_out {tap[6:8]}")
        index += 1
    if index != len(samples):
        problems.append(f"{index} DAC samples, samples.mem has {len(samples)}")
    planned = sum(count + guard_cycles for _, count in cases_to_events.BLANKS)
    if blanked != planned:
        problems.append(f"{blanked} samples blanked, the event file blanks {planned} with {guard_cycles} guard "
                        f"samples after each blank")
    print(f"model_agreement: model against samples.mem: {index} samples, {index - blanked} compared on dac_* and "
          f"tap_out_*, {blanked} blanked ({guard_cycles} guard samples after each blank), {len(problems)} problems",
          flush=True)
    return problems[:SHOWN]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model-dir", default="model", help="folder of the model to run")
    parser.add_argument("--guard-cycles", type=int, default=0,
                        help="samples that stay zero after each blank, besides the blanked ones")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--models", nargs="+", help="cell and SRAM models for the simulation")
    parser.add_argument("--simulator", help="simulator command template")
    parser.add_argument("--fab-phase-ps", type=int, default=317)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model-output", help="compare this model output instead of running the model")
    parser.add_argument("--rtl-output", help="compare this RTL output instead of simulating")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # Write the event file and run the model on it
    model_path = args.model_output
    if not model_path:
        events = os.path.join(args.work, "events.txt")
        model_path = os.path.join(args.work, "model.out")
        for command in (["python3", "tests/model/cases_to_events.py", "--cases", args.cases, "--out", events],
                        ["python3", os.path.join(args.model_dir, "dpd_model.py"), "run", events, "--out", model_path]):
            print(f"model_agreement: {' '.join(command)}", flush=True)
            status = subprocess.run(command).returncode
            if status != 0:
                print(f"check_model_agreement: FAIL, exit {status} from {command[1]}")
                return 1
    problems += check_vectors(model_path, args.cases, args.guard_cycles)

    # Simulate the RTL on the same event file
    rtl_path = args.rtl_output
    if not rtl_path:
        if not args.simulator or not args.models:
            print("check_model_agreement: FAIL, no simulator or models given")
            return 1
        rtl_path = os.path.join(args.work, "rtl.out")
        if os.path.exists(rtl_path):
            os.remove(rtl_path)
        rtl = json.load(open(args.design))["files"]
        files = [BENCH] + rtl + args.models + [f"+events={events}", f"+out={rtl_path}",
                                               f"+fab_phase_ps={args.fab_phase_ps}"]
        print(f"model_agreement: simulating the RTL on {events}", flush=True)
        status, text, log = simulation.run(args.simulator, TOP, files, args.work, "rtl")
        for line in text.splitlines():
            if line.startswith("events:") or "error" in line.lower():
                print(f"  {line}")
        if status != 0 or "cycles written to" not in text:
            problems.append(f"simulation failed (exit {status}, log {log})")

    # Compare every cycle and every write
    compared, figures = compare(model_path, rtl_path)
    problems += compared
    if figures:
        print(f"model_agreement: {figures['cycles']} cycles compared, {figures['dac']} with dac_valid and "
              f"{figures['tap']} with tap_valid; {figures['writes']} write responses compared ({figures['errors']} "
              f"ERROR); longest write on the bus {figures['bus']} cycles, least margin to a deadline "
              f"{figures['slack']} cycles")
        for swap in figures["swaps"]:
            print(f"model_agreement: swap of line {swap[0]} to bank {swap[1]} set {swap[2]} at sample {swap[3]}, "
                  f"on dac_* from cycle {swap[6]}")
        for swap in figures["rejected"]:
            print(f"model_agreement: swap of line {swap[0]} to target {swap[3]} rejected ({swap[4]})")
    for problem in problems:
        print(f"model_agreement: FAIL {problem}")
    if problems:
        print(f"check_model_agreement: FAIL, {len(problems)} problems")
        return 1
    print("check_model_agreement: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
