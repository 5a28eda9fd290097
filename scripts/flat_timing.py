#!/usr/bin/env python3
"""Flat timing of the routed top with all eight partitions, by mode and corner."""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

import outline

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"
COPIES = 8
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
LIBRARY_LISTS = {"SS": "SLOW_LIBS", "FF": "FAST_LIBS"}
FIGURES = ("partitions", "unannotated", "reference", "setup", "hold", "input_hold", "registers", "macros", "insertion",
           "skew")
LANES = 4
CHECKS = ("setup", "hold")
GROUPS = {"srf_in": "srf in", "srf_out": "srf out", "pk_out": "pk out", "ctl_out": "ctl out"}


report = {"path": None, "lines": []}


def say(line=""):
    print(line)
    report["lines"].append(line)


def finish(status, line):
    say(line)
    if report["path"]:
        report["path"].write_text("\n".join(report["lines"]) + "\n")
    sys.exit(status)


def cannot_run(reason):
    finish(2, f"FAIL: cannot run, {reason}")


def libraries(corner):
    """The corner's Liberty files as the Makefile lists them, from the environment or from make."""
    name = LIBRARY_LISTS[corner]
    text = os.environ.get(name)
    if not text:
        try:
            text = subprocess.run(
                ["make", "-s", "--no-print-directory", f"--eval=print-libraries: ; @echo $({name})",
                 "print-libraries"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
        except (OSError, subprocess.CalledProcessError) as error:
            cannot_run(f"{name} is not set and make could not give it ({error})")
    files = text.split()
    if not files:
        cannot_run(f"{name} is empty")
    for path in files:
        if not pathlib.Path(path).is_file():
            cannot_run(f"no Liberty file {path}")
    return files


def linkable_copy(source, target):
    """Copy of a netlist without the cells that have no pins (fillers and taps)."""
    empty = re.compile(r"\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
    with source.open() as lines, target.open("w") as copy:
        for line in lines:
            if not empty.match(line):
                copy.write(line)


def run_session(timer, mode, corner, sdc, files, out):
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out), FLAT_SDC=str(sdc),
               FLAT_ARRIVALS=str(arrivals_file(out, mode, corner)), **files)
    log = out / f"{mode}_{corner}.log"
    with log.open("w") as stream:
        try:
            run = subprocess.run(shlex.split(timer) + [str(TCL)], cwd=ROOT, env=env, stdout=stream,
                                 stderr=subprocess.STDOUT)
        except OSError as error:
            stream.write(f"{error}\n")
            return mode, corner, None, log
    return mode, corner, run.returncode, log


def arrivals_file(folder, mode, corner):
    return folder / f"{mode}_{corner}.arrivals.tsv"


def read_arrivals(path):
    """Clock arrival of every sink of a session, midway between early and late, in ps."""
    arrivals = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        try:
            arrivals[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            cannot_run(f"unreadable line in {path}: {line}")
    if not arrivals:
        cannot_run(f"no arrivals in {path}")
    return arrivals


def read_figures(log):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("figure "):
            words = line.split()
            figures[words[1]] = words[2:]
    return figures


def number(figures, name, index, log):
    try:
        return float(figures[name][index])
    except (KeyError, IndexError, ValueError):
        cannot_run(f"no figure {name} in {log}")


def read_rows(log):
    rows = {}
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("row "):
            continue
        key, colon, values = line.partition(" : ")
        if not colon:
            cannot_run(f"unreadable line in {log}: {line}")
        key = tuple(key.split()[1:])
        if key in rows:
            cannot_run(f"row {' '.join(key)} twice in {log}")
        rows[key] = values.split()
    return rows


class Rows:
    """The table rows of one session, each taken once, so that a missing, extra or garbled row
    stops the run instead of leaving a gap in a table."""

    def __init__(self, log):
        self.log = log
        self.rows = read_rows(log)

    def take(self, *key):
        if key not in self.rows:
            cannot_run(f"no row {' '.join(key)} in {self.log}")
        return self.rows.pop(key)

    def bad(self, key):
        cannot_run(f"unreadable row {' '.join(key)} in {self.log}")

    def values(self, key, kinds):
        """None for a row of "none", else its values converted by kinds."""
        values = self.take(*key)
        if values == ["none"]:
            return None
        if len(values) != len(kinds):
            self.bad(key)
        try:
            converted = [kind(value) for kind, value in zip(kinds, values)]
        except ValueError:
            self.bad(key)
        if any(isinstance(value, float) and not math.isfinite(value) for value in converted):
            self.bad(key)
        return converted

    def finish(self):
        if self.rows:
            cannot_run(f"row {' '.join(next(iter(self.rows)))} is not expected in {self.log}")


def clock_time(text):
    return None if text == "-" else float(text)


def masters(text):
    """{master: count} from "HB1xp67_ASAP7_75t_R*2,BUFx2_ASAP7_75t_R*1", or {} from "-"."""
    found = {}
    if text == "-":
        return found
    for entry in text.split(","):
        master, star, count = entry.rpartition("*")
        if not star or not master or master in found:
            raise ValueError(text)
        found[master] = int(count)
    return found


def stages(text):
    return None if text == "none" else int(text)


def read_tables(log, chain, faults, session):
    """The hop, broadcast and merger rows of one session, with the faults they show."""
    rows = Rows(log)
    tables = {"hops": {}, "broadcast": {}, "merger": {}}

    for first, second in zip(chain, chain[1:]):
        for check in CHECKS:
            key = ("hop", first, second, check)
            hop = rows.values(key, (float, clock_time, clock_time, int, masters))
            if hop is None:
                faults.append(f"hop {first} {second} {check} {session} no path")
            elif hop[3] != sum(hop[4].values()):
                rows.bad(key)
            tables["hops"][first, second, check] = hop

    for partition in chain:
        entry = {}
        for check in CHECKS:
            slack = rows.values(("broadcast", partition, check), (float,))
            if slack is None:
                faults.append(f"broadcast {partition} {check} {session} no path")
            entry[check] = None if slack is None else slack[0]
        entry["launching"], entry["stages"] = rows.values(("broadcast", partition, "stages"), (int, stages))
        if entry["launching"] == 0:
            faults.append(f"broadcast {partition} {session} no launching register")
        tables["broadcast"][partition] = entry
    source = rows.values(("source",), (int, int, int, str))
    tables["source"] = source
    depths = {entry["stages"] for entry in tables["broadcast"].values()}
    if source is None or source[0] == 0 or None in depths:
        faults.append(f"broadcast {session} no common source")
    elif len(depths) > 1 or source[1]:
        faults.append(f"broadcast {session} uneven stages from the common source")

    tables["lanes"] = {}
    for bus in ("bc_i", "bc_q"):
        key = ("lanes", chain[0], bus)
        values = rows.take(*key)
        lanes = {}
        if values != ["none"]:
            for value in values:
                lane, equals, depth = value.partition("=")
                if not equals or lane in lanes or not depth.isdigit():
                    rows.bad(key)
                lanes[lane] = int(depth)
        if len(lanes) != LANES or len(set(lanes.values())) != 1:
            faults.append(f"lanes {bus} {session} {len(lanes)} lanes at stages "
                          f"{','.join(map(str, lanes.values())) or 'none'}")
        tables["lanes"][bus] = lanes

    for partition in chain:
        for group in GROUPS:
            for check in CHECKS:
                slack = rows.values(("merger", partition, group, check), (float,))
                if slack is None:
                    faults.append(f"merger {partition} {group} {check} {session} no path")
                tables["merger"][partition, group, check] = None if slack is None else slack[0]

    rows.finish()
    return tables


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def list_table(header, rows):
    say(".. list-table::")
    say("   :header-rows: 1")
    say()
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            say(f"   {'*' if index == 0 else ' '} - {cell}")
    say()


def print_tables(mode, corners, chain, tables):
    """The session tables of one mode as reStructuredText, corners side by side in a cell."""
    names = " / ".join(corners)

    def across(values):
        return " / ".join(values)

    def cells(hop):
        if hop is None:
            return "none"
        listed = ", ".join(f"{count} ``{master}``" for master, count in sorted(hop[4].items()))
        return f"{hop[3]} ({listed})" if listed else str(hop[3])

    def clocks(hop):
        if hop is None:
            return "none"
        return " : ".join("-" if time is None else f"{time:.1f}" for time in hop[1:3])

    def slack(hop):
        return slack_text(None if hop is None else hop[0])

    say(f"Replica hops, {mode} mode")
    say()
    rows = []
    for first, second in zip(chain, chain[1:]):
        setups = [tables[corner]["hops"][first, second, "setup"] for corner in corners]
        holds = [tables[corner]["hops"][first, second, "hold"] for corner in corners]
        hold_cells = [cells(hop) for hop in holds]
        if len(set(hold_cells)) > 1:
            hold_cells = [f"{corner} {text}" for corner, text in zip(corners, hold_cells)]
        rows.append([f"``{first}`` to ``{second}``", across(map(slack, setups)), across(map(slack, holds)),
                     across(map(clocks, holds)), ", ".join(dict.fromkeys(hold_cells))])
    list_table(["hop", f"setup {names} (ps)", f"hold {names} (ps)",
                f"clock at launch : capture, hold path, {names} (ps)", "top cells on the hold path"], rows)

    # The structure is the same at every corner, so the first one gives it.
    first_corner = tables[corners[0]]
    say(f"Broadcast, {mode} mode")
    say()
    rows = []
    for partition in chain:
        entries = [tables[corner]["broadcast"][partition] for corner in corners]
        stages = first_corner["broadcast"][partition]["stages"]
        rows.append([f"``{partition}``", str(entries[0]["launching"]), "none" if stages is None else str(stages),
                     across(slack_text(entry["setup"]) for entry in entries),
                     across(slack_text(entry["hold"]) for entry in entries)])
    list_table(["partition", "launching registers", "stages from the common source",
                f"setup {names} (ps)", f"hold {names} (ps)"], rows)
    source = first_corner["source"]
    if source:
        units = " and ".join(f"``{unit}``" for unit in source[3].split(","))
        say(f"Common source: {source[0]} registers of the top feed every partition, {source[1]} of them at "
            f"uneven stages. The nearest are {source[2]} registers of {units}.")
    for bus, lanes in first_corner["lanes"].items():
        listed = ", ".join(f"{lane} {depth}" for lane, depth in lanes.items()) or "none"
        say(f"Stages from ``{chain[0]}/{bus}`` to the first register of each lane: {listed}.")
    say()

    for corner in corners:
        merger = tables[corner]["merger"]
        say(f"Partitions to the merger, {mode} mode, {corner}, setup / hold (ps)")
        say()
        rows = [[f"``{partition}``"] + [across(slack_text(merger[partition, group, check]) for check in CHECKS)
                                        for group in GROUPS]
                for partition in chain]
        list_table(["partition", *GROUPS.values()], rows)


def run_sessions(args):
    sdcs = {mode: ROOT / "constraints" / f"fundao_caf_{mode}.sdc" for mode in args.modes}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if mode not in sdcs or not path:
            cannot_run(f"--sdc {entry} names no mode of {' '.join(args.modes)}")
        sdcs[mode] = pathlib.Path(path).resolve()
    needed = [args.top_netlist, args.partition_netlist, *sdcs.values(), TCL]
    for corner in args.corners:
        needed += [pathlib.Path(args.top_spef.replace("CORNER", corner)),
                   pathlib.Path(args.partition_spef.replace("CORNER", corner))]
    for path in needed:
        if not path.is_file():
            cannot_run(f"no file {path}")

    # run-time copies of the netlists
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    top_netlist = out / "fundao_caf.v"
    partition_netlist = out / "lag_slice.v"
    linkable_copy(args.top_netlist, top_netlist)
    linkable_copy(args.partition_netlist, partition_netlist)
    report["path"] = out / "flat_timing.rpt"

    corner_libraries = {corner: libraries(corner) for corner in args.corners}
    sessions = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                files = {"FLAT_LIBS": " ".join(corner_libraries[corner]),
                         "FLAT_TOP_NETLIST": str(top_netlist), "FLAT_PARTITION_NETLIST": str(partition_netlist),
                         "FLAT_TOP_SPEF": str(pathlib.Path(args.top_spef.replace("CORNER", corner)).resolve()),
                         "FLAT_PARTITION_SPEF":
                             str(pathlib.Path(args.partition_spef.replace("CORNER", corner)).resolve()),
                         "FLAT_CHAIN": " ".join(args.chain), "CAF_GRADE": args.grade,
                         "FLAT_CLOCKS_ONLY": "1" if args.reference_only else "0"}
                sessions.append(pool.submit(run_session, args.timer, mode, corner, sdcs[mode], files, out))
    return [session.result() for session in sessions]


def saved_sessions(args):
    """The logs of an earlier run, judged again without the timer."""
    results = []
    for mode in args.modes:
        for corner in args.corners:
            log = args.logs / f"{mode}_{corner}.log"
            if not log.is_file():
                cannot_run(f"no file {log}")
            results.append((mode, corner, 0, log))
    return results


def reference_table(args, results):
    """The reference register of each session, the table that the ECO stage derives its input hold
    allowance from."""
    lines = ["mode\tcorner\treference\tarrival_ps\tmean_ps\tsinks"]
    for mode, corner, status, log in results:
        figures = read_figures(log)
        if status != 0:
            cannot_run(f"the {mode} {corner} session ended with exit {status} (see {log})")
        for name in ("partitions", "unannotated", "reference"):
            if name not in figures:
                cannot_run(f"no figure {name} in {log}")
        if number(figures, "partitions", 0, log) != COPIES:
            cannot_run(f"{figures['partitions'][0]} partitions in the top, not {COPIES} ({log})")
        if figures["unannotated"] != ["0", "0"]:
            cannot_run("drivers without parasitics, {} in all and {} in part ({})".format(*figures["unannotated"], log))
        if len(figures["reference"]) != 4:
            cannot_run(f"unreadable reference figure in {log}")
        read_arrivals(arrivals_file(log.parent, mode, corner))
        lines.append("\t".join([mode, corner, *figures["reference"]]))
        say(f"{mode} {corner}: reference {figures['reference'][0]} at {float(figures['reference'][1]):.1f} ps, "
            f"mean {float(figures['reference'][2]):.1f} ps over {figures['reference'][3]} sinks")
    (args.out.resolve() / "flat_reference.tsv").write_text("\n".join(lines) + "\n")
    finish(0, "PASS")


# The ECO stage's trim guard, which covers any part of the allowance that is bounded but not derived
TRIM_GUARD = 1.5


def compare_allowance(args, rows, faults):
    """This layout's own difference between the top's and the flat session's reference registers,
    beside the ECO stage's derivation. A difference beyond the allowance and the trim guard fails."""
    try:
        lines = args.allowance.read_text().splitlines()
    except OSError as error:
        cannot_run(f"cannot read the input hold allowance's derivation: {error}")
    derived = {}
    allowance = None
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "allowance" and len(fields) == 2:
            allowance = float(fields[1])
        elif len(fields) == 7:
            derived[fields[0], fields[1]] = (fields[2], float(fields[6]))
        else:
            cannot_run(f"unreadable line in {args.allowance}: {line}")
    if allowance is None:
        cannot_run(f"no allowance line in {args.allowance}")
    say(f"Input hold allowance {allowance:.2f} ps (ECO stage), against this layout's reference registers (ps)")
    say(f"{'mode':6} {'corner':6} {'derived':>8} {'here':>8}  flat reference here")
    for mode, corner, figures in rows:
        key = (mode, {"SS": "slow", "FF": "fast"}[corner])
        if key not in derived:
            cannot_run(f"no derivation for {mode} {corner} in {args.allowance}")
        top, difference = derived[key]
        # a register whose clock the mode stops keeps the functional session's arrival
        folder = (args.logs or args.out).resolve()
        arrivals = read_arrivals(arrivals_file(folder, mode, corner))
        if top not in arrivals and mode != "func" and arrivals_file(folder, "func", corner).is_file():
            arrivals = read_arrivals(arrivals_file(folder, "func", corner))
        if top not in arrivals:
            cannot_run(f"the top's reference {top} is no sink of the {mode} {corner} session")
        here = arrivals[top] - float(figures["reference"][1])
        say(f"{mode:6} {corner:6} {difference:8.2f} {here:8.2f}  {figures['reference'][0]}")
        if here > allowance + TRIM_GUARD:
            faults.append(f"reference offset {mode} {corner} {here:.2f} ps over the allowance and guard")


def main():
    try:
        layout = outline.load()
    except outline.OutlineError as error:
        cannot_run(str(error))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=pathlib.Path, default=layout.top_dir / "final.v")
    parser.add_argument("--partition-netlist", type=pathlib.Path, default=layout.partition_dir / "lag_slice.v")
    parser.add_argument("--top-spef", default=str(layout.top_dir / "final.spef"),
                        help="parasitics of the top; CORNER in the name becomes SS or FF")
    parser.add_argument("--partition-spef", default=str(layout.partition_dir / "lag_slice.spef"),
                        help="parasitics of one partition; CORNER in the name becomes SS or FF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode; default constraints/fundao_caf_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--grade", default="1024", choices=["1024", "1152"],
                        help="speed grade whose core clock and budgets the SDC takes (CAF_GRADE)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(LIBRARY_LISTS))
    parser.add_argument("--chain", nargs="+", default=[f"u_slice{index}" for index in range(COPIES)],
                        help="the partitions in the order the replica passes them")
    parser.add_argument("--timer", default="sta -no_splash -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--out", type=pathlib.Path, default=layout.build(f"targets{layout.suffix}", "flat"))
    parser.add_argument("--reference-only", action="store_true",
                        help="stop each session after the clock arrivals and write the reference table "
                             "flat_reference.tsv into --out (the ECO stage's input hold allowance)")
    parser.add_argument("--allowance", type=pathlib.Path, default=layout.top_dir / "input_hold_allowance.tsv",
                        help="the ECO stage's derivation of the input hold allowance, set beside this "
                             "layout's own reference registers")
    parser.add_argument("--logs", type=pathlib.Path, metavar="DIR",
                        help="judge the session logs MODE_CORNER.log in DIR again, without the timer, "
                             "and write nothing")
    args = parser.parse_args()

    if len(args.chain) != COPIES or len(set(args.chain)) != COPIES:
        cannot_run(f"--chain names {len(set(args.chain))} partitions, not {COPIES}")
    results = saved_sessions(args) if args.logs else run_sessions(args)

    if args.reference_only:
        reference_table(args, results)
    if not args.logs:
        say(f"grade {args.grade} (CAF_GRADE), outline {layout.name} (CAF_OUTLINE), constraints {' '.join(args.modes)}")
    say(f"{'mode':6} {'corner':6} {'setup wns':>10} {'tns':>10} {'hold wns':>10} {'tns':>10} "
          f"{'insertion':>10} {'skew':>8}")
    faults = []
    rows = []
    tables = {mode: {} for mode in args.modes}
    for mode, corner, status, log in results:
        figures = read_figures(log)
        if status is None:
            cannot_run(f"the timer did not start (see {log})")
        if status != 0:
            cannot_run(f"the {mode} {corner} session ended with exit {status} (see {log})")
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            cannot_run(f"no {', '.join(missing)} in {log}")
        if number(figures, "registers", 0, log) == 0:
            cannot_run(f"the core clock reaches no register ({log})")
        if number(figures, "partitions", 0, log) != COPIES:
            cannot_run(f"{figures['partitions'][0]} partitions in the top, not {COPIES} ({log})")
        if figures["unannotated"] != ["0", "0"]:
            cannot_run("drivers without parasitics, {} in all and {} in part ({})".format(*figures["unannotated"], log))
        setup, setup_tns = number(figures, "setup", 0, log), number(figures, "setup", 1, log)
        hold, hold_tns = number(figures, "hold", 0, log), number(figures, "hold", 1, log)
        insertion = number(figures, "insertion", 0, log)
        skew = number(figures, "skew", 0, log)
        say(f"{mode:6} {corner:6} {setup:10.1f} {setup_tns:10.1f} {hold:10.1f} {hold_tns:10.1f} "
              f"{insertion:10.1f} {skew:8.1f}")
        rows.append((mode, corner, figures))
        if setup < 0:
            faults.append(f"setup {mode} {corner} {setup:.1f} ps")
        if hold < 0:
            faults.append(f"hold {mode} {corner} {hold:.1f} ps")
        if corner == "SS" and insertion > INSERTION_LIMIT:
            faults.append(f"insertion {mode} {corner} {insertion:.1f} ps over {INSERTION_LIMIT:.0f}")
        if corner == "SS" and skew > SKEW_LIMIT:
            faults.append(f"skew {mode} {corner} {skew:.1f} ps over {SKEW_LIMIT:.0f}")
        tables[mode][corner] = read_tables(log, args.chain, faults, f"{mode} {corner}")

    say()
    for mode, corner, figures in rows:
        registers, macros = figures["registers"], figures["macros"] + ["-", "-"]
        say(f"{mode} {corner}: {registers[0]} registers at {registers[1]} to {registers[2]} ps, "
              f"{macros[0]} macro clock pins at {macros[1]} to {macros[2]} ps")
        say(f"{mode} {corner}: latest {figures['insertion'][1]}, earliest {figures['skew'][1]}")
        if len(figures["input_hold"]) != 3:
            cannot_run(f"no hold path from the core clock's inputs in the {mode} {corner} session")
        say(f"{mode} {corner}: core inputs' hold {float(figures['input_hold'][0]):+.2f} ps, "
            f"{figures['input_hold'][1]} to {figures['input_hold'][2]}")

    for mode in args.modes:
        say()
        print_tables(mode, args.corners, args.chain, tables[mode])

    say()
    compare_allowance(args, rows, faults)

    if faults:
        finish(1, "FAIL: " + ", ".join(faults))
    finish(0, "PASS")


if __name__ == "__main__":
    main()
