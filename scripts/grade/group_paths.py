#!/usr/bin/env python3
"""Group the failing setup endpoints of read_timing.tcl's tables by their launching and capturing
register words, for the reading of a design at a new clock.

    group_paths.py DIR

reads DIR/*.tsv and writes DIR/groups.txt: for each table, one row a group (start word -> end
word) with its endpoints, worst and total slack and the deepest path's logic depth, worst first.
A line of a table that does not parse stops the script."""
import re
import sys
from pathlib import Path

CELL = re.compile(r"\$_[A-Z0-9_]+_$")


def word(name):
    """A pin's register word: the instance path without the bit index and the cell's suffix,
    a macro's or clock gate's pin by instance and pin, a port by its name without the index."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    inst, pin = name.rsplit("/", 1)
    inst = inst.replace("\\", "")
    if CELL.search(inst) or inst.endswith("_reg"):
        inst = CELL.sub("", inst)
        return re.sub(r"\[\d+\]$", "", inst)
    # macros, clock gates, latches: instance and pin class
    return inst + "/" + re.sub(r"\[\d+\]$", "", pin)


def main():
    folder = Path(sys.argv[1])
    tables = sorted(t for t in folder.glob("*.tsv") if not t.stem.endswith("_all"))
    if not tables:
        sys.exit(f"group_paths: no tables in {folder}")
    out = []
    for table in tables:
        lines = table.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["slack_ps", "start", "end", "depth"]:
            sys.exit(f"group_paths: {table}: unexpected header")
        groups = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"group_paths: {table}:{number}: {line!r} does not parse")
            slack, start, end, depth = float(fields[0]), fields[1], fields[2], int(fields[3])
            key = (word(start), word(end))
            entry = groups.setdefault(key, [0, 0.0, 0.0, 0])
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            entry[2] += slack
            entry[3] = max(entry[3], depth)
        total = sum(g[2] for g in groups.values())
        count = sum(g[0] for g in groups.values())
        out.append(f"{table.stem}: {count} endpoints below zero at SS, total {total:.1f} ps, "
                   f"{len(groups)} groups")
        out.append(f"  {'worst ps':>9} {'total ps':>9} {'ends':>5} {'depth':>5}  start -> end")
        for (start, end), (n, worst, tns, depth) in sorted(groups.items(), key=lambda i: i[1][1]):
            out.append(f"  {worst:9.1f} {tns:9.1f} {n:5d} {depth:5d}  {start} -> {end}")
        out.append("")
    (folder / "groups.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
