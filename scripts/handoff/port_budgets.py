#!/usr/bin/env python3
"""Port budgets of a level in each mode, as a CSV table, from its SDC files and its RTL ports."""

import argparse
import fnmatch
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Lines that set no budget, by their first word
IGNORED = {"create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate",
           "set_driving_cell", "set_load", "source", "set_max_delay", "set_false_path",
           "set_min_delay", "set_multicycle_path", "set_propagated_clock"}

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*(//.*)?$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(.*)$")
CLOCK_VARIABLE = re.compile(r"^set\s+(\w+)\s+\[(?:at_mean_arrival\s+(\w+)|list\s+-clock\s+(\w+)\s+"
                            r"-reference_pin\s+\[get_pins\s+\{[^}]+\}\])\]$")
PLAIN_VARIABLE = re.compile(r"^set\s+\w+\s+\[get_lib_cells\b.*\]$")
CREATE_CLOCK = re.compile(r"\[get_ports\s+\{?([\w\s*\[\]]+?)\}?\]")


class CannotRun(Exception):
    pass


def read_ports(path, module):
    """Ports of the module in declaration order: name, direction, width text."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    start = re.search(rf"^\s*module\s+{module}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"{path}: no module {module}")
    ports = []
    for number, line in enumerate(text[start.end():].splitlines(), text[:start.end()].count("\n") + 1):
        if line.strip().startswith(");"):
            break
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot parse the port line: {line.strip()}")
        direction, bus, high, low, name = match.group(1, 2, 3, 4, 5)
        ports.append((name, direction, f"[{high}:{low}]" if bus else ""))
    else:
        raise CannotRun(f"{path}: the port list of {module} has no end")
    if not ports:
        raise CannotRun(f"{path}: {module} has no ports")
    return ports


def logical_lines(path):
    """Lines of the file with comments dropped and backslash continuations joined."""
    try:
        raw = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    pending = ""
    first = 0
    for number, line in enumerate(raw, 1):
        if not pending:
            first = number
        stripped = line.strip()
        if stripped.startswith("#") and not pending:
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        text = (pending + stripped).strip()
        pending = ""
        if text:
            yield first, text
    if pending:
        raise CannotRun(f"{path}: the file ends inside a continued line")


def port_names(words, path, number):
    """Port patterns of a [get_ports ...] argument."""
    text = " ".join(words)
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", text)
    if not match:
        raise CannotRun(f"{path}:{number}: expected one [get_ports ...] at the end: {text}")
    return (match.group(1) or match.group(2)).split()


def read_budgets(path, ports):
    """{(port, kind): {"min": ps, "max": ps, "clock": name}} of one SDC file, and its clock ports."""
    clocks = {}
    clock_ports = set()
    budgets = {}
    names = [name for name, _, _ in ports]
    for number, line in logical_lines(path):
        word = line.split()[0]
        if word == "create_clock":
            for pattern in CREATE_CLOCK.findall(line):
                clock_ports.update(pattern.split())
            continue
        if word in IGNORED or PLAIN_VARIABLE.match(line):
            continue
        match = CLOCK_VARIABLE.match(line)
        if match:
            clocks[match.group(1)] = match.group(2) or match.group(3)
            continue
        match = DELAY.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot parse: {line}")
        kind = "input" if match.group(1) == "set_input_delay" else "output"
        words = match.group(2).replace("{*}", "*").split()
        clock = None
        sides = []
        value = None
        index = 0
        while index < len(words) and not words[index].startswith("["):
            word = words[index]
            if word.startswith("*$"):
                variable = word[2:]
                if variable not in clocks:
                    raise CannotRun(f"{path}:{number}: ${variable} is no clock set by at_mean_arrival")
                clock = clocks[variable]
            elif word == "-clock" and index + 1 < len(words):
                index += 1
                clock = words[index]
            elif word in ("-min", "-max"):
                sides.append(word[1:])
            elif word in ("-add_delay", "-rise", "-fall"):
                raise CannotRun(f"{path}:{number}: {word} is not taken into the table: {line}")
            elif re.fullmatch(r"-?\d+(\.\d+)?", word):
                value = float(word)
            else:
                raise CannotRun(f"{path}:{number}: cannot parse {word!r}: {line}")
            index += 1
        if clock is None or value is None:
            raise CannotRun(f"{path}:{number}: a delay needs a clock and a value: {line}")
        for pattern in port_names(words[index:], path, number):
            matched = [name for name in names if fnmatch.fnmatchcase(name, pattern)]
            if not matched:
                raise CannotRun(f"{path}:{number}: {pattern} matches no port")
            for name in matched:
                entry = budgets.setdefault((name, kind), {"clock": clock})
                if entry["clock"] != clock:
                    raise CannotRun(f"{path}:{number}: {name} is budgeted against two clocks")
                for side in sides or ("min", "max"):
                    entry[side] = value
    return budgets, clock_ports


def shown(path):
    try:
        return path.resolve().relative_to(ROOT)
    except ValueError:
        return path


def number_text(value):
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="lag_slice")
    parser.add_argument("--rtl", type=pathlib.Path, help="default rtl/LEVEL.sv")
    parser.add_argument("--sdc", nargs="+", type=pathlib.Path, metavar="MODE=FILE",
                        help="default func and shift from constraints/LEVEL_MODE.sdc")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rtl = args.rtl or ROOT / "rtl" / f"{args.level}.sv"
    modes = {}
    for item in args.sdc or [f"{mode}=constraints/{args.level}_{mode}.sdc" for mode in ("func", "shift")]:
        mode, _, file = str(item).partition("=")
        if not file:
            raise CannotRun(f"--sdc wants MODE=FILE, not {item}")
        modes[mode] = pathlib.Path(file)

    ports = read_ports(rtl, args.level)
    read = {mode: read_budgets(path if path.is_absolute() else ROOT / path, ports)
            for mode, path in modes.items()}
    rows = []
    for name, direction, width in ports:
        for mode, (budgets, clock_ports) in read.items():
            if name in clock_ports:
                continue
            kind = "output" if direction == "output" else "input"
            other = "input" if kind == "output" else "output"
            entry = budgets.get((name, kind))
            if entry is None or "min" not in entry or "max" not in entry:
                raise CannotRun(f"{modes[mode]}: {direction} {name} has no {kind} delay with both min and max")
            if (name, other) in budgets:
                raise CannotRun(f"{modes[mode]}: {direction} {name} has an {other} delay")
            rows.append([name + width, mode, kind, number_text(entry["min"]), number_text(entry["max"]),
                         entry["clock"]])

    sources = [str(path) for path in [*modes.values(), shown(rtl)]]
    sources = ", ".join(sources[:-1]) + " and " + sources[-1]
    lines = [f"# Generated by scripts/handoff/port_budgets.py from {sources}; "
             "delays in ps from the clock's mean arrival at the level's registers",
             "port,mode,delay,min_ps,max_ps,clock"]
    lines += [",".join(row) for row in rows]
    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_name(args.output.name + ".new")
    temporary.write_text(text)
    temporary.replace(args.output)
    print(f"port_budgets: {len(rows)} rows in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"port_budgets: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
