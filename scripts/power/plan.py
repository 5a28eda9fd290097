#!/usr/bin/env python3
"""Expected saving of each clock gate of the gating plan, and each level's power goal.

Inputs: the plan (doc/power/gates.csv: level, gate, the baseline's sink instances as glob
patterns, and the share of a sink's internal power that the gate's clock carries), each level's
baseline sign-off run (power/instances.tsv and report.json), and the log of one workload run of
the gated RTL with scripts/power/gate_duty.sv bound in (a DUTY line a gate: edges open, edges).

A gate saves the internal power of its sinks in the cycles it is shut:
    saving = sum(internal power of the sinks) x share x (1 - open share)
and costs what the partition's replica gate costs in the baseline (a gate's clock pin toggles
in every cycle). The macros' internal power is their clock pins' (the fake models put it on the
clock edges), so for them the estimate is close; for flops the internal power also holds some
that follows the data, so their saving is an upper bound. A partition's saving counts eight
times at the top, where each partition enters with its own run's power.

The goal of a level is the predicted figure plus a tenth of the predicted saving, and at most
the ceiling given (a fifth below release 1.1's figure).
"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

PARTITIONS = 8


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def matcher(patterns):
    """Names that match any pattern, where * stands for any text and all else is literal."""
    expression = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns)
    return re.compile(f"^(?:{expression})$").match


def read_instances(run):
    power = {}
    with open(run / "power" / "instances.tsv") as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for row in reader:
            power[row[0]] = (row[1], float(row[2]) * 1e3, float(row[5]) * 1e3)
    return power


def read_duty(path):
    """gate path below the level (u_sliceN stripped) -> open share, averaged over copies"""
    shares = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if not line.startswith("DUTY "):
                continue
            _, name, opened, cycles = line.split()
            name = name.replace(".u_duty", "")
            name = re.sub(r"^caf_tb\.dut\.", "", name)
            level = "fundao_caf"
            match = re.match(r"u_slice\d\.(.*)", name)
            if match:
                name, level = match.group(1), "lag_slice"
            if int(cycles) == 0:
                fail(f"gate {name} saw no clock")
            shares[(level, name)].append(int(opened) / int(cycles))
    if not shares:
        fail(f"no DUTY lines in {path}")
    return {key: sum(values) / len(values) for key, values in shares.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", type=pathlib.Path, default=pathlib.Path("doc/power/gates.csv"))
    parser.add_argument("--run", nargs=2, action="append", metavar=("LEVEL", "FOLDER"), required=True)
    parser.add_argument("--duty", type=pathlib.Path, required=True)
    parser.add_argument("--ceiling", nargs=2, action="append", metavar=("LEVEL", "MW"), default=[])
    parser.add_argument("--rst", type=pathlib.Path)
    args = parser.parse_args()

    runs = {level: pathlib.Path(folder) for level, folder in args.run}
    ceilings = {level: float(value) for level, value in args.ceiling}
    instances = {level: read_instances(folder) for level, folder in runs.items()}
    totals = {level: json.loads((folder / "report.json").read_text())["figures"]["power_mw"]
              for level, folder in runs.items()}
    duty = read_duty(args.duty)

    # a gate's own cost: the baseline replica gate of the partition
    gate_cost = instances["lag_slice"].get("u_replica_gate.u_cell")
    if gate_cost is None:
        fail("no u_replica_gate.u_cell in the partition's baseline")
    gate_cost = gate_cost[2]

    rows = []
    with open(args.plan) as handle:
        for entry in csv.DictReader(handle):
            level, gate = entry["level"], entry["gate"]
            patterns = entry["sinks"].split()
            match = matcher(patterns)
            sinks = [name for name in instances[level] if match(name)]
            if not sinks:
                fail(f"{gate}: no baseline instance matches {patterns}")
            internal = sum(instances[level][name][1] for name in sinks)
            match = matcher([gate])
            copies = [key for key in duty if key[0] == level and match(key[1])]
            if not copies:
                fail(f"{gate}: no DUTY line")
            opened = sum(duty[key] for key in copies) / len(copies)
            saving = internal * float(entry["share"]) * (1 - opened)
            cost = gate_cost * len(copies)
            rows.append((level, gate, len(copies), len(sinks), internal, opened, saving, cost))

    lines = ["Expected saving of each gate, from the baseline's power by instance and the gated RTL's share of "
             "open cycles on the workload", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - level", "     - gate", "     - sinks", "     - sinks' internal mW", "     - open",
             "     - saving mW", "     - gate cost mW"]
    saving = collections.Counter()
    for level, gate, copies, sinks, internal, opened, save, cost in rows:
        count = f"{copies} x " if copies > 1 else ""
        lines += [f"   * - {level}", f"     - ``{gate}``", f"     - {count}{sinks // copies if copies > 1 else sinks}",
                  f"     - {internal:.3f}", f"     - {100 * opened:.2f}%", f"     - {save:.3f}", f"     - {cost:.4f}"]
        saving[level] += save - cost
    lines.append("")

    predicted = {}
    partition_saving = saving["lag_slice"]
    predicted["lag_slice"] = totals["lag_slice"] - partition_saving
    top_saving = saving["fundao_caf"] + PARTITIONS * partition_saving
    predicted["fundao_caf"] = totals["fundao_caf"] - top_saving
    goals = {}
    lines += ["Each level's prediction and goal (power_mw)", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - level", "     - baseline mW", "     - predicted saving mW", "     - predicted mW",
              "     - goal mW (predicted + a tenth of the saving)", "     - ceiling mW"]
    for level, level_saving in (("lag_slice", partition_saving), ("fundao_caf", top_saving)):
        goal = predicted[level] + level_saving / 10
        ceiling = ceilings.get(level)
        if ceiling is not None:
            goal = min(goal, ceiling)
        goals[level] = goal
        lines += [f"   * - ``{level}``", f"     - {totals[level]:.2f}", f"     - {level_saving:.2f}",
                  f"     - {predicted[level]:.2f}", f"     - {goal:.1f}", f"     - {ceiling if ceiling else '-'}"]
    lines.append("")
    text = "\n".join(lines)
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text(".. Generated by scripts/power/plan.py; do not edit.\n\n" + text)
    print(text)
    for level, goal in goals.items():
        print(f"GOAL {level} power_mw max {goal:.1f}")


if __name__ == "__main__":
    main()
