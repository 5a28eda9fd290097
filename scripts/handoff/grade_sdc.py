#!/usr/bin/env python3
"""One speed grade's SDC of a level for the hand-off of one outline: the committed SDC with its
grade and outline chosen and its period and budgets written in as numbers, so that a timer or a
reader needs neither CAF_GRADE nor CAF_OUTLINE.

    grade_sdc.py --grade 1024|1152 [--outline base|square] IN.sdc OUT.sdc

The selection block is the run of commands that the committed SDCs open with: 'set grade',
'set outline_name', 'if {[info exists ::env(CAF_...)]' and 'switch --'. The block is run in tclsh
with CAF_GRADE and CAF_OUTLINE set, and every variable that it sets is written into the rest of
the file. A file without that block, a grade or outline that the block refuses, or a variable of
the block left over after the substitution stops the script."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

SELECTION = re.compile(r"^(set (grade|outline_name)\b|if \{\[info exists ::env\(CAF_\w+\)\]|switch -- )")
MARK = "grade_sdc:"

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
        fail(f"{source}: no selection block (set grade, if ... CAF_GRADE, switch -- $grade)")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, choices=["1024", "1152"])
    parser.add_argument("--outline", default=os.environ.get("CAF_OUTLINE") or "base",
                        help="outline whose budgets are written in; default CAF_OUTLINE, else base")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        text = args.source.read_text()
    except OSError as error:
        fail(f"cannot read {args.source}: {error}")

    block, rest = select(text, args.source)
    scalars, arrays = run_block(block, args.grade, args.outline, args.source)
    if "core_period" not in scalars and re.search(r"^set grade\b", block, re.M):
        fail(f"{args.source}: grade {args.grade} sets no core_period")
    for name, value in scalars.items():
        rest = re.sub(rf"\${name}\b(?!\()", lambda _: value, rest)
    for name, values in arrays.items():
        for key, value in values.items():
            rest = rest.replace(f"${name}({key})", value)
    names = "|".join(re.escape(name) for name in [*scalars, *arrays])
    left = re.findall(rf"\$(?:{names})\b(?:\(\w+\))?", rest)
    if left:
        fail(f"{args.source}: {', '.join(sorted(set(left)))} left after the substitution")

    speed = "1.024" if args.grade == "1024" else "1.152"
    of_outline = "" if args.outline == "base" else f" of the {args.outline} outline"
    if "core_period" in scalars:
        head = (f"# Generated by scripts/handoff/grade_sdc.py from {args.source.as_posix()} for the {speed} GHz grade"
                f"{of_outline} (core clock {scalars['core_period']} ps); do not edit.\n")
    else:
        head = (f"# Generated by scripts/handoff/grade_sdc.py from {args.source.as_posix()}{of_outline or ' of the base outline'}, "
                f"for both grades; do not edit.\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(head + rest)


if __name__ == "__main__":
    main()
