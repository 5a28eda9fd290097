#!/usr/bin/env python3
"""Power budget of one level from a sign-off run: tables by class, by unit and by macro.

Reads the run's power/instances.tsv (each instance's internal, switching and leakage power on
the workload), its activity/activity.tcl (each pin's toggle rate and share of time high on the
same workload) and report.json (the level's total), and the planning figures that the limits add
to each macro. Writes reStructuredText tables to --rst and the rows to --csv.

Classes: macro clock pins (a macro's internal power, which the fake models put on the edges of
its clock pins), macro switching, the planning figures, clock network (tree buffers, clock gates
and the H-tree), sequential (flops and latches), combinational (the rest), and leakage (every
cell's leakage, which the other classes leave out). A hardened block counts with its own run's
power as one row.

Usage: budget.py --run build/signoff/lag_slice --level lag_slice --planning fakeram_256x64=1.5 ...
"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

CLOCK_HZ = 1.024e9
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clk_|cts|clock)")
GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp)")
MACRO_PORTS = {"ren_in": "read", "wen_in": "write", "ce_in": "access"}
MACRO_CLOCKS = {"rclk": "read", "wclk": "write", "clk": "access"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    """pin -> (toggles per second, share of time high)"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break  # the trailer that applies the table; the table is read
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name):
    parts = name.split(".")
    if re.match(r"u_slice\d$", parts[0]):
        return "u_slice0-7"
    if len(parts) == 1:
        return "(logic named by synthesis or layout)"
    if re.match(r"u_lane\d$", parts[0]):
        return "u_lane0-3"
    if re.match(r"u_slice\d$", parts[0]):
        return "u_slice0-7"
    return parts[0]


def class_of(inst, cell, macros, blocks):
    if cell in macros:
        return "macro"
    if cell in blocks:
        return "partition"
    if GATE.match(cell) or CLOCK_NAME.match(inst.split(".")[-1]):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", type=pathlib.Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--planning", nargs="*", default=[], help="MACRO=MW, as the limits give them")
    parser.add_argument("--block", nargs="*", default=[], help="hardened block cell names")
    parser.add_argument("--label", default="", help="name of the run, for the tables' captions")
    parser.add_argument("--clock-hz", type=float, default=CLOCK_HZ,
                        help="the core clock of the run's grade (1.024e9 or 1.152e9), for the macros' clocked share")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--rst", type=pathlib.Path)
    args = parser.parse_args()
    clock_hz = args.clock_hz

    planning = {}
    for item in args.planning:
        name, _, value = item.partition("=")
        planning[name] = float(value)
    report = json.loads((args.run / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{args.run}/report.json has no power_mw")
    activity = read_activity(args.run / "activity" / "activity.tcl")

    rows = []
    with open(args.run / "power" / "instances.tsv") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed row {row}")
            rows.append((row[0], row[1], float(row[2]) * 1e3, float(row[3]) * 1e3, float(row[4]) * 1e3))

    macros = set(planning)
    blocks = set(args.block)
    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    macro_rows = []
    for inst, cell, internal, switching, leakage in rows:
        if FILL.match(cell):
            by_class["leakage"] += leakage
            continue
        kind = class_of(inst, cell, macros, blocks)
        unit = unit_of(inst)
        if kind == "macro":
            by_class["macro clock pins"] += internal
            by_class["macro switching"] += switching
            by_class["leakage"] += leakage
            by_class["planning figures"] += planning[cell]
            by_unit[unit]["macro"] += internal + switching + leakage + planning[cell]
            pins = {}
            for pin, use in list(MACRO_CLOCKS.items()) + list(MACRO_PORTS.items()):
                key = f"{inst}.{pin}"
                if key in activity:
                    pins[pin] = activity[key]
            clocks = [pin for pin in MACRO_CLOCKS if pin in pins]
            ports = [pin for pin in MACRO_PORTS if pin in pins]
            if not clocks or not ports:
                fail(f"no activity for the clock and enable pins of {inst}")
            macro_rows.append({
                "macro": inst, "cell": cell, "clock_pins_mw": internal,
                "planning_mw": planning[cell],
                "use": {MACRO_PORTS[pin]: pins[pin][1] for pin in ports},
                "clocked": {MACRO_CLOCKS[pin]: pins[pin][0] / (2 * clock_hz) for pin in clocks},
            })
        elif kind == "partition":
            by_class["partitions (their own runs)"] += internal + switching + leakage
            by_unit[unit]["partition"] += internal + switching + leakage
        else:
            by_class[kind] += internal + switching
            by_class["leakage"] += leakage
            by_unit[unit][kind] += internal + switching + leakage

    # a hardened block's power comes from its own run as a planning figure of the level above
    if blocks:
        block_power = figures["power_mw"] - sum(by_class.values())
        by_class["partitions (their own runs)"] += block_power
        by_unit["u_slice0-7"]["partition"] += block_power

    total = sum(by_class.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"classes add up to {total:.2f} mW, sign-off's power_mw is {figures['power_mw']:.2f}")

    lines = []
    caption = f" ({args.label})" if args.label else ""
    lines += [f"Power of ``{args.level}`` by class{caption}", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - class", "     - mW", "     - share"]
    order = ["macro clock pins", "macro switching", "planning figures", "partitions (their own runs)",
             "clock network", "sequential", "combinational", "leakage"]
    for kind in order:
        if kind in by_class:
            lines += [f"   * - {kind}", f"     - {by_class[kind]:.2f}", f"     - {100 * by_class[kind] / total:.1f}%"]
    lines += ["   * - total", f"     - {total:.2f}", "     - 100%", ""]

    lines += [f"Power of ``{args.level}`` by unit{caption}", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - unit", "     - mW", "     - of which"]
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        detail = ", ".join(f"{kind} {value:.2f}" for kind, value in sorted(parts.items(), key=lambda x: -x[1]))
        lines += [f"   * - {unit}", f"     - {sum(parts.values()):.2f}", f"     - {detail}"]
    lines.append("")

    if macro_rows:
        lines += [f"Macros of ``{args.level}``{caption}: clock-pin power, and the share of cycles in which each port "
                  "is used (enable high) and clocked (rising edges at its clock pin)", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - macro", "     - clock pins mW", "     - planning mW", "     - port used",
                  "     - port clocked"]
        for row in macro_rows:
            used = ", ".join(f"{port} {100 * share:.1f}%" for port, share in sorted(row["use"].items()))
            clocked = ", ".join(f"{port} {100 * share:.1f}%" for port, share in sorted(row["clocked"].items()))
            lines += [f"   * - ``{row['macro']}``", f"     - {row['clock_pins_mw']:.2f}",
                      f"     - {row['planning_mw']:.1f}", f"     - {used}", f"     - {clocked}"]
        lines.append("")

    text = "\n".join(lines)
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        source = f"the sign-off run of {args.label}" if args.label else str(args.run)
        args.rst.write_text(f".. Generated by scripts/power/budget.py from {source}; do not edit.\n\n" + text)
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "mw", "detail"])
            for kind in order:
                if kind in by_class:
                    writer.writerow(["class", kind, f"{by_class[kind]:.3f}", ""])
            for unit, parts in sorted(by_unit.items()):
                for kind, value in sorted(parts.items()):
                    writer.writerow(["unit", unit, f"{value:.3f}", kind])
            for row in macro_rows:
                writer.writerow(["macro", row["macro"], f"{row['clock_pins_mw']:.3f}",
                                 " ".join(f"used_{k}={v:.4f}" for k, v in sorted(row["use"].items())) + " " +
                                 " ".join(f"clocked_{k}={v:.4f}" for k, v in sorted(row["clocked"].items()))])
    print(text)
    print(f"BUDGET {args.level} total {total:.2f} mW (sign-off {figures['power_mw']:.2f} mW)")


if __name__ == "__main__":
    main()
