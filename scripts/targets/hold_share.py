#!/usr/bin/env python3
"""Share of hold buffers in the standard-cell area of each level."""

import argparse
import pathlib
import re
import sys

from netlist import (cannot_run, copies, def_components, kit_masters, logic_cells, outline_layouts, read_modules,
                     root_module)

LIMIT = 8.0
HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_MASTER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", type=pathlib.Path,
                        help="default the final netlists of the outline that CAF_OUTLINE names")
    parser.add_argument("--before", action="append", default=[], metavar="MODULE=DEF",
                        help="a level's layout before its first hold repair")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share in percent")
    args = parser.parse_args()

    before = {}
    if not args.netlists:
        args.netlists, before = outline_layouts()
    for entry in args.before:
        module, _, path = entry.partition("=")
        if not path:
            cannot_run(f"--before {entry} is not MODULE=DEF")
        before[module] = pathlib.Path(path)
    for path in [*args.netlists, *before.values()]:
        if not path.is_file():
            cannot_run(f"no file {path}")

    modules = read_modules(args.netlists)
    cells, children = logic_cells(modules, kit_masters())
    top = root_module(modules)
    counts = copies(top, children)
    for module in before:
        if module not in modules:
            cannot_run(f"--before names {module}, which no netlist holds")

    # Hold buffers
    # The repair names each buffer it adds hold<N>. A name of that form on a cell that is no
    # buffer, or on one that the layout already had before the repair, means the name no longer
    # marks the repair, and the count stops rather than guess.
    print(f"{'level':24} {'copies':>6} {'cells':>8} {'cell um2':>10} {'hold':>6} {'hold um2':>9} {'share':>7}")
    faults = []
    total_area = 0.0
    total_hold = 0.0
    for module in sorted(counts, key=lambda name: (name != top, name)):
        if not cells[module]:
            continue
        earlier = def_components(before[module]) if module in before else set()
        area = sum(cell_area for _, _, cell_area in cells[module])
        hold = []
        for instance, master, cell_area in cells[module]:
            if not HOLD_NAME.match(instance):
                continue
            if not BUFFER_MASTER.match(master):
                cannot_run(f"{module}/{instance} is a {master}, not a buffer")
            if instance in earlier:
                cannot_run(f"{module}/{instance} is already in {before[module]}, before the hold repair")
            hold.append(cell_area)
        share = 100.0 * sum(hold) / area
        print(f"{module:24} {counts[module]:6d} {len(cells[module]):8d} {area:10.2f} {len(hold):6d} "
              f"{sum(hold):9.2f} {share:6.2f}%")
        if share >= args.limit:
            faults.append(f"{module} {share:.2f}%")
        total_area += counts[module] * area
        total_hold += counts[module] * sum(hold)
    if total_area == 0:
        cannot_run("no logic cells in the netlists")
    print(f"{'flat':24} {'':6} {'':8} {total_area:10.2f} {'':6} {total_hold:9.2f} {100.0 * total_hold / total_area:6.2f}%")

    if faults:
        print(f"FAIL: hold buffers at {args.limit:g}% or more of the cell area in " + ", ".join(faults))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
