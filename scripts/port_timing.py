#!/usr/bin/env python3
"""Port timing of the hand-off models"""

import argparse
import re
import sys
from pathlib import Path

from check_views import cell_view, netlist_ports, sdc_commands

# Port groups in the order of the integration notes: name, mode, ports, direction
GROUPS = [
    ("cfr_*", "func", r"^cfr_", "input"),
    ("rst_core_n", "func", r"^rst_core_n$", "input"),
    ("dac_blank", "func", r"^dac_blank$", "input"),
    ("dac_*", "func", r"^dac_(valid|i|q)", "output"),
    ("tap_*", "func", r"^tap_", "output"),
    ("ahb_* in", "func", r"^ahb_", "input"),
    ("rst_fab_n", "func", r"^rst_fab_n$", "input"),
    ("ahb_* out", "func", r"^ahb_", "output"),
    ("scan_in", "shift", r"^scan_in", "input"),
    ("scan_en", "shift", r"^scan_en$", "input"),
    ("scan_out", "shift", r"^scan_out", "output"),
]


def say(text):
    print(f"port_timing: {text}", flush=True)


def constraints(path):
    """Clock periods and setup and hold uncertainty, and {port: {(clock, min or max): delay}} of an SDC"""
    periods = {}
    uncertainty = {}
    delays = {}
    for command in sdc_commands(path):
        clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+)", command)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        margin = re.search(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", command)
        if margin:
            uncertainty[(margin.group(3), margin.group(1))] = float(margin.group(2))
        delay = re.search(r"^set_(?:input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
                          r".*\[get_ports \{(\S+)\}\]$", command)
        if delay:
            delays.setdefault(delay.group(4), {})[(delay.group(2), delay.group(3))] = float(delay.group(1))
    return periods, uncertainty, delays


def latencies(path):
    """Mean clock arrival at the registers of each clock at each corner, from the final layout's clock report"""
    found = re.findall(r"^clock: (slow|fast) (clk_\w+) latency mean ([\d.]+) ps", Path(path).read_text(), re.M)
    return {(corner, clock): float(value) for corner, clock, value in found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="functional SS model")
    parser.add_argument("--fast", required=True, help="functional FF model")
    parser.add_argument("--shift-slow", required=True, help="shift SS model")
    parser.add_argument("--shift-fast", required=True, help="shift FF model")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-report", required=True, help="log of the final layout with its clock latencies")
    parser.add_argument("--slew", type=float, default=20.0, help="clock slew at the clock pin in ps")
    parser.add_argument("--input-slew", type=float, default=20.0, help="data slew at the input pins in ps")
    parser.add_argument("--load", type=float, default=3.0, help="external output load in fF")
    args = parser.parse_args()

    # Read the models, the constraints and the clock latencies
    for path in (args.slow, args.fast, args.shift_slow, args.shift_fast, args.func_sdc, args.shift_sdc,
                 args.netlist, args.clock_report):
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1
    ports = netlist_ports(args.netlist)
    models = {}
    for mode, corner, path in (("func", "slow", args.slow), ("func", "fast", args.fast),
                               ("shift", "slow", args.shift_slow), ("shift", "fast", args.shift_fast)):
        library, _, pins = cell_view(path, args.slew, args.load, args.input_slew)
        models[(mode, corner)] = pins
        say(f"read {library} from {path}")
    sdc = {"func": constraints(args.func_sdc), "shift": constraints(args.shift_sdc)}
    latency = latencies(args.clock_report)
    if len(latency) != 4:
        say(f"FAIL {args.clock_report} gives {len(latency)} of the 4 clock latencies")
        return 1
    say(f"clock slew {args.slew:g} ps at the clock pin, input slew {args.input_slew:g} ps, output load "
        f"{args.load:g} fF; the script adds no derate")

    # Find the worst figure of each group at each corner, for each clock
    rows = []
    unread = []
    for name, mode, pattern, direction in GROUPS:
        members = [port for port in ports if re.match(pattern, port) and ports[port] == direction]
        if not members:
            say(f"FAIL no {direction} matches the group {name}")
            return 1
        clocks = {}
        for port in members:
            slow, fast = models[(mode, "slow")].get(port), models[(mode, "fast")].get(port)
            if slow is None or fast is None:
                say(f"FAIL {port} is missing from the {mode} models")
                return 1
            if direction == "output":
                if not slow["output_clocks"] or slow["output_clocks"] != fast["output_clocks"]:
                    say(f"FAIL {port} has no clock-to-output in both {mode} models")
                    return 1
                for clock in slow["output_clocks"]:
                    figures = clocks.setdefault(clock, {"ports": 0, "late": [], "early": []})
                    figures["ports"] += 1
                    figures["late"].append(slow["late"])
                    figures["early"].append(fast["early"])
                continue
            related = {clock for _, clock in slow["checks"]}
            if related != {clock for _, clock in fast["checks"]}:
                say(f"FAIL {port} has checks against other clocks at SS and FF")
                return 1
            if not related:
                unread.append(port)
                continue
            for clock in related:
                figures = clocks.setdefault(clock, {"ports": 0, "setup": [], "hold": []})
                figures["ports"] += 1
                for corner, pins in (("slow", slow), ("fast", fast)):
                    figures["setup"].append((corner, pins["checks"][("setup", clock)]))
                    figures["hold"].append((corner, pins["checks"][("hold", clock)]))
        for clock, figures in sorted(clocks.items()):
            rows.append((name, mode, direction, clock, figures, members))

    # Print the worst figures, relative to the clock pin
    if unread:
        say(f"inputs without a check in the models, because no register reads them: {' '.join(unread)}")
    print()
    print("Worst port timing of the models, in ps from the clock edge at the block's clock pin")
    print(f"{'group':11} {'mode':5} {'ports':>5} {'clock':8} {'setup SS':>9} {'setup FF':>9} {'hold SS':>8} "
          f"{'hold FF':>8} {'max c2q SS':>11} {'min c2q FF':>11}")
    for name, mode, direction, clock, figures, _ in rows:
        if direction == "input":
            worst = {(kind, corner): max(value for at, value in figures[kind] if at == corner)
                     for kind in ("setup", "hold") for corner in ("slow", "fast")}
            print(f"{name:11} {mode:5} {figures['ports']:5} {clock:8} {worst[('setup', 'slow')]:9.1f} "
                  f"{worst[('setup', 'fast')]:9.1f} {worst[('hold', 'slow')]:8.1f} {worst[('hold', 'fast')]:8.1f} "
                  f"{'':>11} {'':>11}")
        else:
            print(f"{name:11} {mode:5} {figures['ports']:5} {clock:8} {'':>9} {'':>9} {'':>8} {'':>8} "
                  f"{max(figures['late']):11.1f} {min(figures['early']):11.1f}")

    # Set them against the port delays of the constraints, which count from the mean clock arrival at the registers
    print()
    print("Against the port delays of the constraints, which count from the mean clock arrival at the registers")
    print("(clk_core " + ", ".join(f"{corner} {latency[(corner, 'clk_core')]:.1f}" for corner in ("slow", "fast"))
          + " ps, clk_fab " + ", ".join(f"{corner} {latency[(corner, 'clk_fab')]:.1f}" for corner in ("slow", "fast"))
          + " ps after the clock pin), in ps")
    print(f"{'group':11} {'mode':5} {'clock':8} {'period':>7} {'delay':>6} {'setup or c2q':>13} {'allowed':>8} "
          f"{'margin':>7} {'hold or c2q':>12} {'allowed':>8} {'margin':>7}")
    for name, mode, direction, clock, figures, members in rows:
        periods, uncertainty, delays = sdc[mode]
        timed = [port for port in members if (clock, "max") in delays.get(port, {})]
        if clock not in periods or not timed or (clock, "setup") not in uncertainty:
            say(f"FAIL the {mode} constraints do not time {name} against {clock}")
            return 1
        period = periods[clock]
        late = max(delays[port][(clock, "max")] for port in timed)
        early = min(delays[port][(clock, "min")] for port in timed)
        setup_margin, hold_margin = uncertainty[(clock, "setup")], uncertainty[(clock, "hold")]
        slow_latency, fast_latency = latency[("slow", clock)], latency[("fast", clock)]
        if direction == "input":
            # The input arrives its delay after the mean arrival, and must meet the check before the next edge
            setup = max(value for at, value in figures["setup"] if at == "slow")
            setup_allowed = period - setup_margin - late - slow_latency
            hold_slack, hold, hold_allowed = min(
                (early + latency[(at, clock)] - hold_margin - value, value, early + latency[(at, clock)] - hold_margin)
                for at, value in figures["hold"])
            print(f"{name:11} {mode:5} {clock:8} {period:7.1f} {late:6.0f} {setup:13.1f} {setup_allowed:8.1f} "
                  f"{setup_allowed - setup:7.1f} {hold:12.1f} {hold_allowed:8.1f} {hold_slack:7.1f}")
        else:
            # The output must leave in time for its delay before the next mean arrival, and not before the hold
            late_output = max(figures["late"])
            early_output = min(figures["early"])
            late_allowed = period - setup_margin - late + slow_latency
            early_needed = hold_margin - early + fast_latency
            print(f"{name:11} {mode:5} {clock:8} {period:7.1f} {late:6.0f} {late_output:13.1f} {late_allowed:8.1f} "
                  f"{late_allowed - late_output:7.1f} {early_output:12.1f} {early_needed:8.1f} "
                  f"{early_output - early_needed:7.1f}")
    print()
    say("the figures count from the clock pin, so they include the clock insertion delay inside the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
