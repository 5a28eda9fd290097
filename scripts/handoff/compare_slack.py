#!/usr/bin/env python3
"""The standalone read of a hand-off SDC against the level's final session at the same grade and mode.

    compare_slack.py compare --sdc HANDOFF.sdc --mode func|shift --references TABLE --picks PICKS
                             --final FINAL.csv --alone ALONE.csv [--other OTHER.csv]
    compare_slack.py table -o OUT.csv SDC=ALONE.csv ...

compare passes when the final session picked the registers of the final stage's table, the SDC names
exactly those, and every port's setup and hold slack at each corner of the read alone equals the
final session's as printed. OTHER is the same SDC read by a second timer: it is listed, with the
largest difference on inputs and on outputs, and not judged. table gathers the reads alone into the
hand-off's port slack table. The last line is PASS or FAIL: reason; exit 1 on a fail, 2 where it
cannot run."""

import argparse
import csv
import pathlib
import re
import sys

REFERENCE = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
COLUMNS = ["port", "direction", "corner", "setup_ps", "hold_ps"]


class CannotRun(Exception):
    pass


def read_rows(path, columns):
    try:
        with path.open(newline="") as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    reader = csv.DictReader(lines, delimiter="\t" if path.suffix in (".tsv", ".picks") else ",")
    if reader.fieldnames is None or reader.fieldnames[:len(columns)] != columns:
        raise CannotRun(f"{path}: expected the columns {', '.join(columns)}")
    return list(reader)


def slack_table(path):
    """{(port, direction, corner): (setup, hold)} as printed."""
    table = {}
    for row in read_rows(path, COLUMNS):
        key = (row["port"], row["direction"], row["corner"])
        if key in table:
            raise CannotRun(f"{path}: {key[0]} at {key[2]} twice")
        table[key] = (row["setup_ps"], row["hold_ps"])
    if not table:
        raise CannotRun(f"{path}: no ports")
    return table


def picks(path, mode):
    found = {}
    for row in read_rows(path, ["mode", "clock", "pin"]):
        if row["mode"] == mode:
            found[row["clock"]] = row["pin"]
    return found


def compare(args):
    faults = []
    table = picks(args.references, args.mode)
    session = picks(args.picks, args.mode)
    if not table:
        raise CannotRun(f"{args.references}: no rows of mode {args.mode}")
    for clock, pin in sorted(table.items()):
        print(f"reference {clock}: {pin} (final stage), {session.get(clock, 'none')} (final session)")
        if session.get(clock) != pin:
            faults.append(f"the final session picked {session.get(clock, 'nothing')} for {clock}, "
                          f"the final stage {pin}")
    if set(session) != set(table):
        faults.append(f"the final session picked for {', '.join(sorted(session))}, "
                      f"the final stage for {', '.join(sorted(table))}")

    try:
        text = args.sdc.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {args.sdc}: {error}")
    named = {}
    for clock, pattern in REFERENCE.findall(text):
        named.setdefault(clock, set()).add(pattern.replace("\\[", "[").replace("\\]", "]"))
    for clock in sorted(set(named) | set(table)):
        if named.get(clock) != {table.get(clock)}:
            faults.append(f"{args.sdc} names {', '.join(sorted(named.get(clock, []))) or 'nothing'} "
                          f"for {clock}, the final stage picked {table.get(clock, 'nothing')}")

    final = slack_table(args.final)
    alone = slack_table(args.alone)
    if set(final) != set(alone):
        missing = sorted(set(final) - set(alone))[:5]
        extra = sorted(set(alone) - set(final))[:5]
        faults.append(f"the two sessions time different ports (only in the final session: {missing}, "
                      f"only alone: {extra})")
    differences = [(key, final[key], alone[key]) for key in sorted(set(final) & set(alone))
                   if final[key] != alone[key]]
    print(f"port slack: {len(final)} rows of port and corner, {len(differences)} differ")
    for (port, _, corner), (setup, hold), (setup_alone, hold_alone) in differences[:20]:
        print(f"  {port} {corner}: setup {setup} / {setup_alone}, hold {hold} / {hold_alone} "
              "(final session / alone)")
    if differences:
        faults.append(f"{len(differences)} port slacks of the read alone differ from the final session's")

    if args.other:
        other = slack_table(args.other)
        if set(other) != set(alone):
            faults.append(f"{args.other} times other ports than the read alone")
        else:
            report_other(other, alone, args.other)

    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL: {faults[0]}" if faults else "PASS")
    return 1 if faults else 0


def report_other(other, alone, path):
    """The largest difference of the second timer's read from the first's, on inputs and outputs."""
    worst = {}
    for key, values in other.items():
        for check, mine, theirs in zip(("setup", "hold"), alone[key], values):
            if "none" in (mine, theirs):
                if mine != theirs:
                    print(f"  {path}: {key[0]} {key[2]} {check} {theirs}, alone {mine}")
                continue
            difference = float(theirs) - float(mine)
            if abs(difference) >= abs(worst.get(key[1], (0.0,))[0]):
                worst[key[1]] = (difference, key, check)
    for side in sorted(worst):
        difference, (port, _, corner), check = worst[side]
        print(f"second timer: largest difference on {side}s {difference:+.3f} ps ({port} {corner} {check})")


def table(args):
    rows = []
    for item in args.reads:
        sdc, _, path = item.partition("=")
        if not path:
            raise CannotRun(f"expected SDC=FILE, not {item}")
        for (port, direction, corner), (setup, hold) in slack_table(pathlib.Path(path)).items():
            rows.append([sdc, port, direction, corner, setup, hold])
    lines = ["# Generated by scripts/handoff/compare_slack.py: worst slack in ps of each port at SS (slow) "
             "and FF (fast), with each hand-off SDC read alone with the hand-off netlist, parasitics and "
             "Liberty views; equal to the level's final session",
             "sdc,port,direction,corner,setup_ps,hold_ps"]
    lines += [",".join(row) for row in rows]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"port slack table: {len(rows)} rows in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("--sdc", type=pathlib.Path, required=True)
    one.add_argument("--mode", required=True, choices=["func", "shift"])
    one.add_argument("--references", type=pathlib.Path, required=True)
    one.add_argument("--picks", type=pathlib.Path, required=True)
    one.add_argument("--final", type=pathlib.Path, required=True)
    one.add_argument("--alone", type=pathlib.Path, required=True)
    one.add_argument("--other", type=pathlib.Path)
    gather = commands.add_parser("table")
    gather.add_argument("-o", "--output", type=pathlib.Path, required=True)
    gather.add_argument("reads", nargs="+", metavar="SDC=FILE")
    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else table(args)
    except CannotRun as error:
        print(f"FAIL: cannot run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
