#!/usr/bin/env python3
"""Port budgets of a partition from the top's share and the partition's own share of each group.

Each group's remaining slack at a grade (the period less the 30 ps setup uncertainty and both
shares) is split evenly, so the budget is the top's share plus half of it, rounded to 10 ps.
"""

import argparse
import csv
import math
import sys

PERIODS = {"1024": 976.5625, "1152": 868.0}
UNCERTAINTY = 30.0


def read(path, key):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"derive: no rows in {path}")
    return {row["group"]: float(row[key]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shares", required=True, help="port_shares.tsv of the routed top")
    parser.add_argument("--inside", required=True, help="port_inside.tsv of the routed partition")
    parser.add_argument("-o", "--output", help="write the table here")
    args = parser.parse_args()

    shares = read(args.shares, "share_ps")
    inside = read(args.inside, "inside_ps")
    if set(shares) != set(inside):
        sys.exit(f"derive: groups differ, {sorted(shares)} against {sorted(inside)}")

    lines = ["# Written by scripts/budgets/derive.py from the top's and the partition's shares; do not edit.",
             "grade,group,top_share_ps,partition_share_ps,remaining_ps,budget_ps"]
    for grade, period in PERIODS.items():
        for group in shares:
            remaining = period - UNCERTAINTY - shares[group] - inside[group]
            if remaining < 0:
                sys.exit(f"derive: {group} misses the {grade} grade's cycle by {-remaining:.1f} ps")
            budget = 10 * math.floor((shares[group] + remaining / 2) / 10 + 0.5)
            lines.append(f"{grade},{group},{shares[group]:.1f},{inside[group]:.1f},{remaining:.1f},{budget}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
