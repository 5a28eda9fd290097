#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and in the flat total."""

import argparse
import pathlib
import sys

from netlist import THRESHOLD, cannot_run, copies, kit_masters, logic_cells, outline_layouts, read_modules, root_module

LIMIT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", type=pathlib.Path,
                        help="default the final netlists of the outline that CAF_OUTLINE names")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share in percent")
    args = parser.parse_args()

    if not args.netlists:
        args.netlists = outline_layouts()[0]
    for path in args.netlists:
        if not path.is_file():
            cannot_run(f"no netlist {path}")
    modules = read_modules(args.netlists)
    cells, children = logic_cells(modules, kit_masters())
    top = root_module(modules)
    counts = copies(top, children)

    print(f"{'level':24} {'copies':>6} {'cells':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    faults = []
    totals = {"R": 0, "L": 0, "SL": 0}
    for module in sorted(counts, key=lambda name: (name != top, name)):
        mix = {"R": 0, "L": 0, "SL": 0}
        for _, master, _ in cells[module]:
            mix[THRESHOLD.search(master)[1]] += 1
        total = sum(mix.values())
        if total == 0:
            continue
        share = 100.0 * mix["SL"] / total
        print(f"{module:24} {counts[module]:6d} {total:8d} {mix['R']:7d} {mix['L']:7d} {mix['SL']:7d} {share:6.2f}%")
        if share > args.limit:
            faults.append(f"{module} {share:.2f}%")
        for key in totals:
            totals[key] += counts[module] * mix[key]
    total = sum(totals.values())
    if total == 0:
        cannot_run("no logic cells in the netlists")
    share = 100.0 * totals["SL"] / total
    print(f"{'flat':24} {'':6} {total:8d} {totals['R']:7d} {totals['L']:7d} {totals['SL']:7d} {share:6.2f}%")
    if share > args.limit:
        faults.append(f"flat {share:.2f}%")

    if faults:
        print(f"FAIL: SLVT share over {args.limit:g}% in " + ", ".join(faults))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
