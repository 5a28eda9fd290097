#!/usr/bin/env python3
"""Manifest of the hand-off folder: the release, its outline and where its top came from, then each
file with its size in bytes and its SHA-256."""

import argparse
import hashlib
import os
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
    parser.add_argument("--release", required=True, help="the release whose views these are (1.5, say)")
    parser.add_argument("--outline", default=os.environ.get("CAF_OUTLINE") or "base",
                        help="the outline of the views (base or square); default CAF_OUTLINE, else base")
    parser.add_argument("--top-from", required=True, help="the build folder of the top's layout")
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
    # The file names are the same in every release and outline, so the first line says which this is.
    lines = [f"release {args.release}, {args.outline} outline, top from {args.top_from}", ""]
    lines += [f"{'file':{width}}  {'bytes':>11}  sha256"]
    lines += [f"{name:{width}}  {size:11d}  {sha}" for name, size, sha in rows]
    target = folder / "MANIFEST"
    temporary = folder / "MANIFEST.new"
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(target)
    total = sum(size for _, size, _ in rows)
    print(f"manifest: release {args.release}, {args.outline} outline, {len(rows)} files, {total} bytes "
          f"in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
