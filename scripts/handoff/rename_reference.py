#!/usr/bin/env python3
"""A bad copy of a hand-off SDC for the standalone read to fail on: the first reference pin's last bit
index moved up by 1000, as a register renamed after the pick or written with another index would be.
A pin without a bit index has _renamed put after its register's name instead.

    rename_reference.py IN.sdc OUT.sdc

It prints the new pin as the SDC writes it, for the check that the read names it when it fails."""
import pathlib
import re
import sys

INDEXED = re.compile(r"(-reference_pin \[get_pins \{[^}]*\\\[)(\d+)(\\\][^}\[]*\}\])")
PLAIN = re.compile(r"(-reference_pin \[get_pins \{[^}]*)(/\w+\}\])")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = map(pathlib.Path, sys.argv[1:])
    try:
        text = source.read_text()
    except OSError as error:
        sys.exit(f"rename_reference: cannot read {source}: {error}")
    first = re.search(r"-reference_pin \[get_pins \{[^}]*\}\]", text)
    if not first:
        sys.exit(f"rename_reference: {source} names no reference pin")
    match = INDEXED.match(text, first.start())
    if match:
        renamed = f"{match.group(1)}{int(match.group(2)) + 1000}{match.group(3)}"
    else:
        match = PLAIN.match(text, first.start())
        renamed = f"{match.group(1)}_renamed{match.group(2)}"
    output.write_text(text[:match.start()] + renamed + text[match.end():])
    print(re.search(r"\{([^}]*)\}", renamed).group(1))


if __name__ == "__main__":
    main()
