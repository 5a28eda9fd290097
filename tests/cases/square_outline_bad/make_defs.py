#!/usr/bin/env python3
"""Write the square outline's bad floorplans from the flow's tall partition and square top."""

import argparse
import os
import re

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


def read(path):
    text = open(path).read()
    header = []
    for line in text.splitlines():
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                            "DIEAREA")):
            header.append(line)
    die = [int(n) for n in re.search(r"^DIEAREA(.*);", text, re.M).group(1).split()
           if n.lstrip("-").isdigit()]
    rows = re.findall(r"^ROW .*;$", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    return {"header": header, "die": die, "rows": rows,
            "components": components.splitlines(),
            "pins": [p.strip() + " ;" for p in pins.split(";") if p.strip()]}


def bounding_rows(rows):
    """The rows that set the core's extent, which is all that the checks read of them here."""
    spans = []
    for row in rows:
        words = row.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        spans.append((x, y, x + count * step, row))
    keep = {min(spans, key=lambda s: s[0])[3], min(spans, key=lambda s: s[1])[3],
            max(spans, key=lambda s: s[2])[3], max(spans, key=lambda s: s[1])[3]}
    return [row for row in rows if row in keep]


def write(name, source, header, rows, components, pins=()):
    origin = "/".join(["build"] + source.split(os.sep)[-2:])
    lines = [f"# Written by make_defs.py in this folder from {origin}."] + header + rows
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    if pins:
        lines += [f"PINS {len(pins)} ;"] + list(pins) + ["END PINS"]
    lines.append("END DESIGN")
    with open(os.path.join(HERE, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def placement(line):
    match = re.match(r"(\s*- (\S+) (\S+) \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\w+)(.*)$", line)
    if not match:
        raise SystemExit(f"unparsed macro line: {line}")
    return match


def partition_cases(path):
    design = read(path)
    middle = (design["die"][0] + design["die"][2]) / 2
    rows = bounding_rows(design["rows"])
    macros = [line for line in design["components"] if line.split()[2:3] and
              line.split()[2] in MACROS]
    if len(macros) != 6:
        raise SystemExit(f"{path}: {len(macros)} macros, expected 6")

    # W1: the west column in R0 and the east column in MY, each macro where it stands
    swapped = []
    for line in macros:
        match = placement(line)
        west = int(match.group(4)) < middle
        orient = "N" if west else "FN"
        swapped.append(f"{match.group(1)}{match.group(4)} {match.group(5)}{match.group(6)}"
                       f"{orient}{match.group(8)}")
    write("columns_swapped.def", path, design["header"], rows, swapped)

    # W3: the west column's stage buffer and corner-turn bank 5 um lower, under the surface bank
    gap = []
    for line in macros:
        match = placement(line)
        y = int(match.group(5))
        if int(match.group(4)) < middle and match.group(3) != "fakeram_256x64":
            y -= 5000
        gap.append(f"{match.group(1)}{match.group(4)} {y}{match.group(6)}{match.group(7)}"
                   f"{match.group(8)}")
    write("column_gap.def", path, design["header"], rows, gap)

    # pins: the clock 6 um west of its place, a replica input 11 um up the west edge, and a
    # merger pin on the north edge
    height = design["die"][3]
    pins = []
    for pin in design["pins"]:
        if "+ SPECIAL" in pin or re.search(r"USE (POWER|GROUND)", pin):
            continue
        name = pin.split()[1]
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", pin)
        x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
        if name == "core_clk":
            x -= 6000
        elif name == "rep_in_valid":
            y += 11000
        elif name == "srf_req":
            y, orient = height, "S"
        pins.append(pin[:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {orient}"
                    + pin[match.end():])
    write("pins_moved.def", path, design["header"], rows, macros, pins)


def top_case(path, lef):
    design = read(path)
    slices = [line for line in design["components"] if re.match(r"\s*- u_slice\d ", line)]
    if len(slices) != 8:
        raise SystemExit(f"{path}: {len(slices)} partitions, expected 8")
    x0, y0, x1, y1 = design["die"]

    # the die 15 um wider than the flow's, east of the partitions
    header = [f"DIEAREA ( {x0} {y0} ) ( {x1 + 15000} {y1} ) ;" if line.startswith("DIEAREA")
              else line for line in design["header"]]
    write("wide_die.def", path, header, [], slices)
    size = re.search(r"^\s*SIZE .*;$", open(lef).read(), re.M).group(0).strip()
    with open(os.path.join(HERE, "lag_slice.lef"), "w") as out:
        out.write(f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO lag_slice\n"
                  f"  CLASS BLOCK ;\n  FOREIGN lag_slice 0 0 ;\n  {size}\nEND lag_slice\n"
                  "END LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tall", default=os.path.join(ROOT, "build", "lag_slice_tall", "place.def"))
    parser.add_argument("--square",
                        default=os.path.join(ROOT, "build", "fundao_caf_square", "place.def"))
    parser.add_argument("--tall-lef",
                        default=os.path.join(ROOT, "build", "lag_slice_tall", "lag_slice.lef"))
    args = parser.parse_args()
    partition_cases(args.tall)
    if os.path.exists(args.square):
        top_case(args.square, args.tall_lef)
    else:
        print(f"no {args.square}, wide_die.def left as it is")


if __name__ == "__main__":
    main()
