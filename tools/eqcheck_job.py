#!/usr/bin/env python3
"""Equivalence job for a flow netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def run(command, cwd):
    print("eqcheck job: " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], cwd=cwd).returncode


def strip_scan_outputs(source, target, port):
    # Turn the scan output port into a plain wire, so that both sides lack it
    text = source.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck job: no module header in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck job: {source} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck job: no output declaration of {port} in {source}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below, since eqcheck refuses links
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # Write the reference from the RTL without the scan outputs
    reference = [
        "gatesyn", "ref", "--top", "dpd", "--remove-port", "scan_out",
        "--findings", inputs / "ref.findings", "-o", inputs / "ref.v", "--threads", args.threads,
    ]
    for library in args.lib:
        reference += ["--lib", os.path.realpath(library)]
    for parameter in args.parameter:
        reference += ["-G", parameter]
    reference += [os.path.realpath(source) for source in args.rtl]
    if run(reference, work) != 0:
        sys.exit("eqcheck job: the reference could not be written")
    findings = (inputs / "ref.findings").read_text() if (inputs / "ref.findings").exists() else ""
    loose = sorted({line.split()[0] for line in findings.splitlines() if line.split()
                    and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")})

    # Copy the netlist without its scan outputs, and the synthesis stages as hints
    strip_scan_outputs(Path(args.netlist), inputs / "net.v", "scan_out")
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
    libraries = []
    for library in args.lib:
        target = inputs / Path(library).name
        shutil.copyfile(os.path.realpath(library), target)
        libraries.append(f"'in/{target.name}'")

    # Scan shift is held off, and both clocks are listed
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'dpd'",
        "verilog_design2_top: 'dpd'",
        f"liberty_files: [{', '.join(libraries)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    if loose:
        print(f"eqcheck job: the reference has {', '.join(loose)}, so an x of the RTL may take any value")

    # Only exit 0 is a proof; 2 is no answer and fails as well
    status = run(["eqcheck", "--config", "job.yaml"], work)
    print(f"eqcheck job: exit {status}, {'equivalent' if status == 0 else 'NOT PROVED'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
