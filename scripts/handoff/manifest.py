#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size in bytes and its SHA-256."""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="the hand-off folder; the manifest is FOLDER/MANIFEST")
    parser.add_argument("files", nargs="+", type=pathlib.Path, help="files inside the folder")
    args = parser.parse_args()

    folder = args.folder.resolve()
    rows = []
    for path in args.files:
        real = path.resolve()
        if not real.is_file():
            print(f"manifest: cannot run: no file {path}", file=sys.stderr)
            return 2
        if folder not in real.parents:
            print(f"manifest: cannot run: {path} is not inside {args.folder}", file=sys.stderr)
            return 2
        rows.append((str(real.relative_to(folder)), real.stat().st_size, digest(real)))

    rows.sort()
    width = max(len(name) for name, _, _ in rows)
    lines = [f"{'file':{width}}  {'bytes':>11}  sha256"]
    lines += [f"{name:{width}}  {size:11d}  {sha}" for name, size, sha in rows]
    target = folder / "MANIFEST"
    temporary = folder / "MANIFEST.new"
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(target)
    print(f"manifest: {len(rows)} files, {sum(size for _, size, _ in rows)} bytes in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
