#!/usr/bin/env python3
"""Run record excerpts from sign-off and the flow"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PATH_COUNT = 5
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLOW_CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk_core", "clk_fab")

# Unit names by hierarchical prefix, the longest prefix first
UNITS = (
    (("u_control", "u_weight_loader"), "weight loader"),
    (("u_control", "u_ahb_slave"), "AHB slave and crossing"),
    (("u_control", "u_core_access"), "AHB slave and crossing"),
    (("u_control", "g_sram"), "SRAM"),
    (("u_input_stage",), "input stage"),
    (("u_delay_line",), "input stage"),
    (("u_sample_tags",), "input stage"),
    (("u_reset_tree",), "reset tree"),
    (("u_layer1",), "layer 1"),
    (("u_layer2",), "layer 2"),
    (("g_output_neuron",), "output layer"),
    (("u_residual",), "residual and output"),
    (("u_output_stage",), "residual and output"),
)

# Check kinds in a slack line, by the min or max analysis that gives them
SETUP_KINDS = {"setup", "output setup", "recovery", "gating setup"}
HOLD_KINDS = {"hold", "output hold", "removal", "gating hold"}

CLOCK_LINE = re.compile(r"^(?P<corner>slow|fast) (?P<clock>\w+) (?P<kind>latency|register skew|SRAM latency) ")
CLOCK_PATTERNS = {
    "latency": re.compile(
        r"^(slow|fast) \w+ latency mean (?P<mean>[-0-9.]+) ps, (?P<minimum>[-0-9.]+) to (?P<maximum>[-0-9.]+) ps, "
        r"port register furthest from the mean by [-0-9.]+ ps at \S+$"),
    "register skew": re.compile(
        r"^(slow|fast) \w+ register skew (?P<skew>[-0-9.]+) ps over (?P<count>\d+) registers, "
        r"(?P<minimum>[-0-9.]+) ps at \S+ to (?P<maximum>[-0-9.]+) ps at \S+$"),
    "SRAM latency": re.compile(
        r"^(slow|fast) \w+ SRAM latency mean (?P<mean>[-0-9.]+) ps, (?P<minimum>[-0-9.]+) to (?P<maximum>[-0-9.]+) ps "
        r"over (?P<count>\d+) clock pins$"),
}
CLOCK_SLEW = re.compile(r"^(slow|fast) (clock slew worst|over) ")
SCAN_SLEW = re.compile(
    r"^scan_en: (?P<corner>slow|fast) slew worst (?P<slew>[0-9.]+) ps at (?P<pin>\S+), (?P<pins>\d+) pins$")
SCAN_ARRIVAL = re.compile(
    r"^scan_en: (?P<corner>slow|fast) (?P<clock>clk_core|clk_fab) arrival worst (?P<arrival>[-0-9.]+) ps at "
    r"(?P<pin>\S+), slack (?P<slack>[-0-9.]+) ps$")
CONGESTION_ROW = re.compile(
    r"^(?P<layer>\w+)\s+(?P<resource>\d+)\s+(?P<demand>\d+)\s+(?P<usage>[0-9.]+)%\s+"
    r"(?P<horizontal>\d+)\s*/\s*(?P<vertical>\d+)\s*/\s*(?P<total>\d+)$")
FIRST_OVERFLOW = re.compile(
    r"Overflow of the first routes: (?P<tracks>\d+) tracks on (?P<edges>\d+) gcell edges")
TIGHTEST = re.compile(
    r"Tightest area (?P<area>\(.*\)) um: (?P<fill>[0-9.]+)% of what detailed routing can fill; "
    r"(?P<die>[0-9.]+)% of the die is above 100%")


class RecordError(Exception):
    pass


def progress(text):
    print(f"record_excerpts: {text}", file=sys.stderr)


def need(path):
    if not path.is_file():
        raise RecordError(f"missing input {path}")
    progress(f"reading {path}")
    return path


def ps(value_ns):
    return f"{value_ns * 1000.0:.1f}"


def literal(name):
    return f"``{name}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


# Units

def unit_of(name):
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    parts = [re.sub(r"\[\d+\]$", "", part) for part in instance.split(".")]
    for prefix, unit in UNITS:
        if tuple(parts[:len(prefix)]) == prefix:
            return unit
    raise RecordError(f"no unit for {name}")


def path_unit(start, end):
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    return start_unit if start_unit == end_unit else f"{start_unit} -> {end_unit}"


# Sign-off report

def read_report(signoff_dir):
    report = json.loads(need(signoff_dir / "report.json").read_text())
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise RecordError(f"report.json has no '{key}'")
    figures = report["figures"]
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise RecordError(f"report.json has no figure {key}")
                slacks[mode, corner, kind] = float(figures[key])
    return report, slacks


def verdict_lines(report, slacks):
    statuses = {}
    for name, check in report["checks"].items():
        statuses.setdefault(check.get("status", "unknown"), []).append(name)
    passed = len(statuses.pop("pass", []))
    summary = f"{passed} checks passed"
    for status, names in sorted(statuses.items()):
        label = "not applicable" if status == "n/a" else status
        summary += f", {len(names)} {label} ({', '.join(names)})"
    if report.get("not_run"):
        summary += f", not run: {', '.join(report['not_run'])}"
    lines = [f"Sign-off verdict of ``{report.get('name', '?')}``: **{report['verdict']}**. {summary}.", ""]

    rows = []
    for mode in MODES:
        row = [mode]
        row += [ps(slacks[mode, corner, "setup"]) for corner in CORNERS]
        row += [ps(slacks[mode, corner, "hold"]) for corner in CORNERS]
        rows.append(row)
    header = ["Mode"] + [f"Setup {corner}" for corner in CORNERS] + [f"Hold {corner}" for corner in CORNERS]
    lines += list_table("Worst slack in ps, report.json", header, rows)

    notes = report["checks"].get("slack", {}).get("notes", [])
    for note in notes:
        lines += [f"Slack check note: {note}.", ""]
    return lines


# Endpoint slack

def read_slacks(path, analysis):
    """Worst slack line of each endpoint for one analysis, and the file's own worst figure."""
    worst_by_endpoint = {}
    stated_worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == analysis:
            try:
                stated_worst = float(fields[2])
            except ValueError:
                raise RecordError(f"{path}:{number}: worst slack '{fields[2]}' is not a number")
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise RecordError(f"{path}:{number}: slack line of {len(fields)} fields: {line}")
        _, line_analysis, kind, _, slack, endpoint, startpoint = fields
        if kind not in SETUP_KINDS | HOLD_KINDS:
            raise RecordError(f"{path}:{number}: unknown check '{kind}'")
        if (kind in SETUP_KINDS) != (line_analysis == "max"):
            raise RecordError(f"{path}:{number}: {kind} check under {line_analysis}: {line}")
        if line_analysis != analysis:
            continue
        try:
            value = float(slack)
        except ValueError:
            raise RecordError(f"{path}:{number}: slack '{slack}' is not a number")
        if not math.isfinite(value) or not endpoint or not startpoint:
            raise RecordError(f"{path}:{number}: unreadable slack line: {line}")
        if endpoint not in worst_by_endpoint or value < worst_by_endpoint[endpoint][0]:
            worst_by_endpoint[endpoint] = (value, startpoint, kind)
    if not worst_by_endpoint:
        raise RecordError(f"{path}: no {analysis} slack lines")
    return worst_by_endpoint, stated_worst


def path_lines(signoff_dir, slacks):
    lines = []
    touches_sram = False
    for kind, corner, analysis in (("setup", SETUP_CORNER, "max"), ("hold", HOLD_CORNER, "min")):
        for mode in MODES:
            path = need(signoff_dir / "timing" / mode / corner / "sta.tsv")
            endpoints, stated_worst = read_slacks(path, analysis)
            ranked = sorted(endpoints.items(), key=lambda item: (item[1][0], item[0]))
            worst = ranked[0][1][0]

            # Hold the file to its own worst line and to report.json
            if stated_worst is None:
                raise RecordError(f"{path}: no 'worst' line for {kind}")
            for other, source in ((stated_worst, "its 'worst' line"), (slacks[mode, corner, kind], "report.json")):
                if abs(worst - other) > 5e-5:
                    raise RecordError(
                        f"{path}: worst {kind} {ps(worst)} ps disagrees with {source} ({ps(other)} ps)")
            progress(f"{mode} {corner} {kind}: {len(endpoints)} endpoints, worst {ps(worst)} ps")

            rows = []
            for endpoint, (value, startpoint, _) in ranked[:PATH_COUNT]:
                unit = path_unit(startpoint, endpoint)
                touches_sram |= "SRAM" in unit
                rows.append([literal(startpoint), literal(endpoint), unit, ps(value)])
            title = f"{mode}, {kind} at {corner}, worst {len(rows)} of {len(endpoints)} endpoints"
            lines += list_table(title, ["Startpoint", "Endpoint", "Unit", "Slack (ps)"], rows)
    if touches_sram:
        lines += ["Paths at an SRAM rest on its typical-only timing view and are estimates.", ""]
    return lines


# Clock report

def read_clock_lines(path, prefix):
    """Latency lines of flow/report_clocks.tcl by kind, corner and clock."""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if prefix:
            if not line.startswith(prefix):
                continue
            line = line[len(prefix):]
        if CLOCK_SLEW.match(line):
            continue
        kind = CLOCK_LINE.match(line)
        match = kind and CLOCK_PATTERNS[kind["kind"]].match(line)
        if not match:
            raise RecordError(f"{path}:{number}: unparsed clock line: {line}")
        key = (kind["kind"], FLOW_CORNERS[kind["corner"]], kind["clock"])
        figures = {name: float(value) for name, value in match.groupdict().items()}
        if key in found and found[key] != figures:
            raise RecordError(f"{path}:{number}: a second, different {key[0]} line for {key[2]} at {key[1]}")
        found[key] = figures
    return found


def complete(lines, kind, clocks, source):
    """Whether every clock and corner has a line of this kind; a partial set fails."""
    keys = [(kind, corner, clock) for clock in clocks for corner in FLOW_CORNERS.values()]
    present = [key in lines for key in keys]
    if any(present) and not all(present):
        missing = [f"{clock} at {corner}" for (_, corner, clock), there in zip(keys, present) if not there]
        raise RecordError(f"{source} has no {kind} line for {', '.join(missing)}")
    return all(present)


def clock_lines(flow_dir, report):
    log = flow_dir / "final.log"
    text_report = flow_dir / "reports" / "clocks.txt"
    if not log.is_file() and not text_report.is_file():
        raise RecordError(f"missing input: neither {log} nor {text_report}")

    # The final log ties the figures to the final stage, while clocks.txt is rewritten by every stage that reports clocks
    sources = []
    if log.is_file():
        progress(f"reading {log}")
        sources.append((log, read_clock_lines(log, "clock: ")))
    else:
        progress(f"no {log}: {text_report} may come from an earlier stage")
    if text_report.is_file():
        progress(f"reading {text_report}")
        sources.append((text_report, read_clock_lines(text_report, "")))
    else:
        progress(f"no {text_report}, using the final log alone")
    if len(sources) == 2 and sources[0][1] != sources[1][1]:
        raise RecordError(f"{text_report} differs from the clock lines of {log}, so another stage wrote it")
    source, lines = sources[0]

    if not complete(lines, "latency", CLOCKS, source):
        raise RecordError(f"{source} lacks the clock latency lines: flow/report_clocks.tcl must print "
                          "'CORNER CLOCK latency mean M ps, MIN to MAX ps, ...' for both clocks at slow and fast")
    split = complete(lines, "register skew", CLOCKS, source)
    srams = complete(lines, "SRAM latency", ("clk_core",), source)

    # Tabulate by clock and corner
    rows = []
    for clock in CLOCKS:
        for corner in FLOW_CORNERS.values():
            latency = lines["latency", corner, clock]
            mean, minimum, maximum = latency["mean"], latency["minimum"], latency["maximum"]
            if not minimum <= mean <= maximum:
                raise RecordError(f"{source}: {clock} at {corner} has its mean outside {minimum} to {maximum} ps")
            row = [clock, corner, f"{mean:.1f}", f"{minimum:.1f}", f"{maximum:.1f}", f"{maximum - minimum:.1f}"]
            if split:
                registers = lines["register skew", corner, clock]
                if abs(registers["skew"] - (registers["maximum"] - registers["minimum"])) > 0.15:
                    raise RecordError(f"{source}: {clock} register skew at {corner} is not its latest less its earliest")
                row.append(f"{registers['skew']:.1f}")
            rows.append(row)
            progress(f"{clock} {corner}: insertion delay {mean:.1f} ps, {minimum:.1f} to {maximum:.1f} ps")
    header = ["Clock", "Corner", "Mean", "Min", "Max", "Skew (max - min)"] + (["Register skew"] if split else [])
    out = list_table(f"Clock insertion delay in ps, {source.name}", header, rows)

    # Say what the figures count
    sentence = ("Insertion delay is the mean of early and late arrival at each clock sink that the flow's clock "
                "report counts. These are the register clock pins and, with this router, the ten SRAM clock pins, "
                "while clock gates are left out. ")
    if split:
        sentence += "The register skew leaves the SRAM clock pins out. "
    else:
        sentence += "The clock report does not split the SRAM clock pins off, so their delay is part of the skew. "
    sentence += "Both skews are" if split else "This skew is"
    sentence += " a spread of insertion delay, not the skew between launch and capture registers"
    skew = report["figures"].get("clock_skew_ns")
    if isinstance(skew, (int, float)):
        sentence += f" that sign-off reports ({ps(skew)} ps)"
    out += [sentence + ".", ""]
    if srams:
        sram_rows = []
        for corner in FLOW_CORNERS.values():
            sram = lines["SRAM latency", corner, "clk_core"]
            sram_rows.append([corner, f"{sram['mean']:.1f}", f"{sram['minimum']:.1f}", f"{sram['maximum']:.1f}",
                              f"{int(sram['count'])}"])
        out += list_table(f"SRAM clock pin insertion delay in ps, {source.name}",
                          ["Corner", "Mean", "Min", "Max", "Pins"], sram_rows)
    return out


# Scan enable

def scan_enable_lines(flow_dir, skip):
    log = flow_dir / "shift.log"
    if skip:
        progress("scan enable left out (--no-scan-enable)")
        return ["The scan-enable arrival and slew were not read for this excerpt.", ""]

    need(log)
    slews = {}
    arrivals = {}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.startswith("scan_en:"):
            continue
        slew = SCAN_SLEW.match(line)
        arrival = SCAN_ARRIVAL.match(line)
        if slew:
            slews[slew["corner"]] = slew
        elif arrival:
            arrivals[(arrival["corner"], arrival["clock"])] = arrival
        else:
            raise RecordError(f"{log}:{number}: unparsed scan_en line: {line}")
    rows = []
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        if corner not in slews:
            raise RecordError(f"{log} has no scan_en slew line at the {corner} corner")
        if int(slews[corner]["pins"]) == 0:
            raise RecordError(f"{log}: the scan_en line counts no pins")
        rows.append([label, "slew", slews[corner]["slew"], "", literal(slews[corner]["pin"])])
        for clock in ("clk_core", "clk_fab"):
            if (corner, clock) not in arrivals:
                raise RecordError(f"{log} has no scan_en arrival line for {clock} at the {corner} corner")
            match = arrivals[(corner, clock)]
            rows.append([label, f"arrival after the {clock} edge", match["arrival"], match["slack"], literal(match["pin"])])
    progress(f"scan_en at SS: slew {slews['slow']['slew']} ps over {slews['slow']['pins']} pins")
    return list_table(f"Scan enable in shift, worst of {slews['slow']['pins']} enable pins, shift.log",
                      ["Corner", "Figure", "Worst (ps)", "Slack (ps)", "Pin"], rows)


# Global-route congestion

def congestion_lines(flow_dir):
    log = need(flow_dir / "route_global.log")
    lines = log.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report:" in line]
    if not starts:
        raise RecordError(f"{log} has no final congestion report")
    if len(starts) > 1:
        progress(f"{log} has {len(starts)} congestion reports, reading the last")

    # Read the table up to its Total row
    layers = []
    total = None
    for index in range(starts[-1] + 1, len(lines)):
        line = lines[index].strip()
        if line.startswith("["):
            break
        if not line or line.startswith("Layer") or set(line) == {"-"}:
            continue
        match = CONGESTION_ROW.match(line)
        if not match:
            raise RecordError(f"{log}:{index + 1}: unparsed congestion row: {line}")
        if match["layer"] == "Total":
            total = match
            break
        layers.append(match)
    if total is None or not layers:
        raise RecordError(f"{log}: the congestion report has no layers or no Total row")

    text = "\n".join(lines)
    first = FIRST_OVERFLOW.search(text)
    tightest = TIGHTEST.search(text)
    used = [layer for layer in layers if int(layer["resource"]) > 0]
    busiest = max(used, key=lambda layer: float(layer["usage"]))
    progress(f"global route: overflow {total['total']}, usage {total['usage']}%, "
             f"busiest {busiest['layer']} {busiest['usage']}%")

    rows = [[layer["layer"], layer["resource"], layer["demand"], layer["usage"],
             f"{layer['horizontal']} / {layer['vertical']} / {layer['total']}"] for layer in used + [total]]
    out = list_table("Global-route congestion, route_global.log",
                     ["Layer", "Resource", "Demand", "Usage (%)", "Overflow H / V / total"], rows)
    sentence = (f"Global routing left an overflow of {total['total']}, with {total['usage']}% of the tracks "
                f"used and {busiest['layer']} the busiest layer at {busiest['usage']}%.")
    if first:
        sentence += (f" The first routes overflowed by {first['tracks']} tracks on {first['edges']} gcell edges "
                     "before the router removed it.")
    if tightest:
        sentence += (f" The tightest area, {tightest['area']} um, is at {tightest['fill']}% of what detailed "
                     f"routing can fill, and {tightest['die']}% of the die is above 100%.")
    out += [sentence, ""]

    # The router's own congestion file, where it wrote one
    report = flow_dir / "reports" / "congestion.rpt"
    if report.is_file():
        progress(f"reading {report}")
        content = report.read_text()
        entries = len(re.findall(r"^violation type:", content, re.M))
        if content.strip() and not entries:
            raise RecordError(f"{report}: no 'violation type' entry in a non-empty file")
        out += [f"``congestion.rpt`` lists {entries} congested gcell areas.", ""]
    else:
        progress(f"no {report}")
        out += ["The router wrote no ``congestion.rpt``.", ""]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/dpd"), help="sign-off output folder")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"), help="the flow's build folder")
    parser.add_argument("--no-scan-enable", action="store_true", help="leave out the scan-enable figures")
    parser.add_argument("--out", type=Path, help="write the excerpt here instead of stdout")
    args = parser.parse_args()

    try:
        report, slacks = read_report(args.signoff)
        text = verdict_lines(report, slacks)
        text += path_lines(args.signoff, slacks)
        text += clock_lines(args.flow, report)
        text += scan_enable_lines(args.flow, args.no_scan_enable)
        text += congestion_lines(args.flow)
    except (RecordError, OSError, json.JSONDecodeError) as error:
        progress(f"FAIL: {error}")
        return 1

    # Write the excerpt
    excerpt = "\n".join(text).rstrip() + "\n"
    if args.out:
        args.out.write_text(excerpt)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(excerpt)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
