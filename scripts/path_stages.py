#!/usr/bin/env python3
"""Timing ends of dpd by unit and pipeline stage"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Capture registers by unit and by the pipeline stage whose logic ends at them, as in the specification's
# pipeline table. Parameter, control and crossing registers belong to no stage.
NEURON = r"g_neuron\[\d+\]\.u_neuron\."
STAGE_RULES = [
    (r"^u_input_stage\.(sample_copy|valid_copy)", "input", 0),
    (r"^u_input_stage\.(operand_copy|power_previous)", "input", 2),
    (r"^u_input_stage\.", "input", 1),
    (rf"^u_layer1\.{NEURON}u_partial_register", "layer 1", 3),
    (rf"^u_layer1\.{NEURON}u_sum_register", "layer 1", 4),
    (rf"^u_layer1\.{NEURON}result", "layer 1", 5),
    (r"^u_layer1\.activation_copy", "layer 1", 6),
    (rf"^u_layer2\.{NEURON}u_partial_register", "layer 2", 7),
    (rf"^u_layer2\.{NEURON}u_sum_register", "layer 2", 8),
    (rf"^u_layer2\.{NEURON}result", "layer 2", 9),
    (r"^u_layer2\.activation_copy", "layer 2", 10),
    (r"^g_output_neuron\[\d+\]\.u_neuron\.u_partial_register", "output layer", 11),
    (r"^g_output_neuron\[\d+\]\.u_neuron\.u_sum_register", "output layer", 12),
    (r"^g_output_neuron\[\d+\]\.u_neuron\.result", "output layer", 13),
    (r"^u_residual\.", "residual", 14),
    (r"^u_output_stage\.(tap_data|tap_valid)", "tap", 16),
    (r"^u_output_stage\.", "output", 15),
    (r"^(u_layer[12]\.|g_output_neuron)", "layer parameters", None),
    (r"^u_control\.u_weight_loader\.", "weight loader", None),
    (r"^u_control\.", "AHB slave and crossing", None),
    (r"^u_delay_line\.", "delay line", None),
    (r"^u_sample_tags\.", "sample tags", None),
    (r"^u_reset_tree\.", "reset tree", None),
    (r"^(dac_|tap_|scan_out)", "output ports", None),
]


def classify(name):
    register = name.split("/")[0]
    for pattern, unit, stage in STAGE_RULES:
        if re.search(pattern, register):
            return unit, stage
    return "other", None


def label(unit, stage):
    return unit if stage is None else f"{unit}, stage {stage}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="ends listing of flow/report_modes.tcl, worst first")
    parser.add_argument("--worst", type=int, default=20, help="count of worst ends to group")
    args = parser.parse_args()

    path = Path(args.ends)
    if not path.is_file():
        print(f"path_stages: FAIL: no {path}")
        return 1
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"path_stages: FAIL: no ends in {path}")
        return 1
    print(f"path_stages: {len(rows)} ends from {path}")

    # Sum every end by capture stage
    groups = {}
    for row in rows:
        slack = float(row["slack"])
        key = classify(row["endpoint"])
        group = groups.setdefault(key, {"ends": 0, "worst": slack, "failing": 0, "total": 0.0})
        group["ends"] += 1
        group["worst"] = min(group["worst"], slack)
        if slack < 0:
            group["failing"] += 1
            group["total"] += slack
    order = sorted(groups, key=lambda key: (key[1] is None, key[1] if key[1] is not None else 0, key[0]))
    print(f"{'capture unit and stage':34} {'ends':>6} {'worst ps':>9} {'failing':>8} {'TNS ps':>9}")
    for key in order:
        group = groups[key]
        print(f"{label(*key):34} {group['ends']:6d} {group['worst']:9.1f} {group['failing']:8d} {group['total']:9.1f}")

    # Group the worst ends by their launch and capture registers
    worst = rows[:args.worst]
    print(f"\nworst {len(worst)} ends, from {worst[0]['slack']} to {worst[-1]['slack']} ps")
    launches = {}
    for row in worst:
        start = row["startpoint"]
        key = (label(*classify(start)), label(*classify(row["endpoint"])), start, row["start_cell"])
        entry = launches.setdefault(key, {"count": 0, "worst": float(row["slack"]), "levels": []})
        entry["count"] += 1
        entry["levels"].append(int(row["levels"]))
    for (start_stage, end_stage, start, cell), entry in launches.items():
        levels = entry["levels"]
        print(f"{entry['count']:3d} ends, worst {entry['worst']:7.1f} ps, {min(levels)} to {max(levels)} cells: "
              f"{start} ({cell}, {start_stage}) to {end_stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
