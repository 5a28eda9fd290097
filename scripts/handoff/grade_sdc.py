#!/usr/bin/env python3
"""One speed grade's SDC of a level for the hand-off of one outline: the committed SDC with its
grade and outline chosen, its period and budgets written in as numbers, and its reference registers
named, so that a timer or a reader needs neither CAF_GRADE, CAF_OUTLINE nor the sign-off helper.

    grade_sdc.py --grade 1024|1152 [--outline base|square] --references TABLE --mode func|shift IN.sdc OUT.sdc

The selection block is the run of commands that the committed SDCs open with: 'set grade',
'set outline_name', 'if {[info exists ::env(CAF_...)]' and 'switch --'. The block is run in tclsh
with CAF_GRADE and CAF_OUTLINE set, and every variable that it sets is written into the rest of
the file. A file without that block is taken as it stands. A grade or outline that the block
refuses, or a variable of the block left over after the substitution, stops the script.

TABLE is the reference_pins.tsv of the level's final stage: the pin that at_mean_arrival returned
for each mode and clock. The line that sources the helper becomes set_propagated_clock, and each
'set X [at_mean_arrival CLOCK]' becomes 'set X [list -clock CLOCK -reference_pin [get_pins {PIN}]]'
with the pin's brackets escaped. A clock without a row, another form of at_mean_arrival, or any
other source or environment variable left in the file stops the script."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

SELECTION = re.compile(r"^(set (grade|outline_name)\b|if \{\[info exists ::env\(CAF_\w+\)\]|switch -- )")
MARK = "grade_sdc:"
HELPER = re.compile(r"^source[ \t]+\S*/signoff/sdc\.tcl[ \t]*$", re.M)
PICK = re.compile(r"^set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$", re.M)
# Characters of the netlist's register names that a braced get_pins takes as they are, brackets
# aside, which are escaped.
PIN_NAME = re.compile(r"[\w.$\[\]]+(/[\w.$\[\]]+)*/\w+")

# Runs the block and prints each variable that it added, a line a scalar or array element.
PROBE = """
set before [info vars]
if {[catch {eval $::env(GRADE_SDC_BLOCK)} message]} {
    puts "%(mark)s error $message"
    exit 1
}
foreach name [lsort [info vars]] {
    if {$name in $before || $name in {before message}} {
        continue
    }
    if {[array exists $name]} {
        foreach key [lsort [array names $name]] {
            puts "%(mark)s array $name $key [set ${name}($key)]"
        }
    } else {
        puts "%(mark)s scalar $name [set $name]"
    }
}
""" % {"mark": MARK}


def fail(message):
    sys.exit(f"grade_sdc: {message}")


def commands(text):
    """Top-level Tcl commands of the text as (first line index, last line index), braces balanced."""
    lines = text.split("\n")
    found = []
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        if not stripped or stripped.startswith("#"):
            index += 1
            continue
        first = index
        depth = 0
        while True:
            line = re.sub(r"\\.", "", lines[index])
            depth += line.count("{") - line.count("}")
            if depth <= 0 or index == len(lines) - 1:
                break
            index += 1
        found.append((first, index))
        index += 1
    return lines, found


def select(text, source):
    """The selection block's lines and the text around it, less the comment right above it."""
    lines, found = commands(text)
    start = next((number for number, (first, _) in enumerate(found) if SELECTION.match(lines[first])), None)
    if start is None:
        return None, text
    end = start
    while end + 1 < len(found) and SELECTION.match(lines[found[end + 1][0]]) \
            and found[end + 1][0] == found[end][1] + 1:
        end += 1
    first, last = found[start][0], found[end][1]
    above = first
    while above > 0 and lines[above - 1].startswith("#"):
        above -= 1
    block = "\n".join(lines[first:last + 1]) + "\n"
    rest = "\n".join(lines[:above] + lines[last + 1:])
    return block, rest


def run_block(block, grade, outline, source):
    """Scalars and arrays that the selection block sets for the grade and outline."""
    env = dict(os.environ, CAF_GRADE=grade, CAF_OUTLINE=outline, GRADE_SDC_BLOCK=block)
    try:
        probe = subprocess.run(["tclsh"], input=PROBE, capture_output=True, text=True, env=env, check=False)
    except OSError as error:
        fail(f"cannot run tclsh: {error}")
    scalars, arrays = {}, {}
    for line in probe.stdout.splitlines():
        words = line.split(" ")
        if words[0] != MARK:
            fail(f"{source}: unexpected output of the selection block: {line}")
        if len(words) >= 3 and words[1] == "error":
            fail(f"{source}: the selection block stops for grade {grade} and outline {outline}: "
                 f"{line.split(' ', 2)[2]}")
        if len(words) == 4 and words[1] == "scalar":
            scalars[words[2]] = words[3]
        elif len(words) == 5 and words[1] == "array":
            arrays.setdefault(words[2], {})[words[3]] = words[4]
        else:
            fail(f"{source}: unreadable line from the selection block: {line}")
    if probe.returncode != 0:
        fail(f"{source}: tclsh ended with exit {probe.returncode}: {probe.stderr.strip()}")
    return scalars, arrays


def read_references(path, mode):
    """{clock: pin} of the mode from the final stage's table."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:3] != ["mode", "clock", "pin"]:
        fail(f"{path}: not a table of reference pins (mode, clock, pin, ...)")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3:
            fail(f"{path}:{number}: unreadable row: {line}")
        if fields[0] != mode:
            continue
        clock, pin = fields[1], fields[2]
        if clock in pins:
            fail(f"{path}:{number}: a second row for {clock} in mode {mode}")
        if not PIN_NAME.fullmatch(pin):
            fail(f"{path}:{number}: {pin!r} is not a register pin name that this script can write")
        pins[clock] = pin
    return pins


def escaped(pin):
    return pin.replace("[", "\\[").replace("]", "\\]")


def resolve(text, pins, source, table):
    """The text with the helper's source line and each at_mean_arrival pick written out."""
    if not HELPER.search(text):
        fail(f"{source}: no line that sources the sign-off helper")
    text = HELPER.sub("# The trees are built, so the clocks are propagated, as the final session had them.\n"
                      "set_propagated_clock [all_clocks]", text, count=1)
    used = set()

    def named(match):
        variable, clock = match.groups()
        if clock not in pins:
            fail(f"{source}: {table} has no reference pin of {clock} in this mode")
        used.add(clock)
        return f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{escaped(pins[clock])}}}]]"

    text = PICK.sub(named, text)
    for number, line in enumerate(text.split("\n"), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        for word in ("at_mean_arrival", "mean_clock_arrival", "source", "::env"):
            if re.search(rf"(^|[\s\[;]){re.escape(word)}\b", code):
                fail(f"{source}: '{word}' is left in the hand-off file (line {number}): {line.strip()}")
    if not used:
        fail(f"{source}: sources the helper but picks no reference register")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=["1024", "1152"])
    parser.add_argument("--outline", default=os.environ.get("CAF_OUTLINE") or "base",
                        help="outline whose budgets are written in; default CAF_OUTLINE, else base")
    parser.add_argument("--references", type=pathlib.Path, required=True,
                        help="reference_pins.tsv of the level's final stage")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        text = args.source.read_text()
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")

    block, rest = select(text, args.source)
    scalars, arrays = run_block(block, args.grade, args.outline, args.source) if block else ({}, {})
    if block and "core_period" not in scalars and re.search(r"^set grade\b", block, re.M):
        fail(f"{args.source}: grade {args.grade} sets no core_period")
    for name, value in scalars.items():
        rest = re.sub(rf"\${name}\b(?!\()", lambda _: value, rest)
    for name, values in arrays.items():
        for key, value in values.items():
            rest = rest.replace(f"${name}({key})", value)
    names = "|".join(re.escape(name) for name in [*scalars, *arrays])
    left = re.findall(rf"\$(?:{names})\b(?:\(\w+\))?", rest) if names else []
    if left:
        fail(f"{args.source}: {', '.join(sorted(set(left)))} left after the substitution")

    rest = resolve(rest, read_references(args.references, args.mode), args.source, args.references)

    speed = "1.024" if args.grade == "1024" else "1.152"
    of_outline = "" if args.outline == "base" else f" of the {args.outline} outline"
    if "core_period" in scalars:
        head = (f"# Generated by scripts/handoff/grade_sdc.py from {args.source.as_posix()} for the {speed} GHz grade"
                f"{of_outline} (core clock {scalars['core_period']} ps); do not edit.\n")
    else:
        head = (f"# Generated by scripts/handoff/grade_sdc.py from {args.source.as_posix()}{of_outline or ' of the base outline'}, "
                f"for both grades; do not edit.\n")
    head += (f"# Reference registers: at_mean_arrival's picks in the level's final session "
             f"({args.references.as_posix()}).\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(head + rest)


if __name__ == "__main__":
    main()
