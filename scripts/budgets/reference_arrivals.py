#!/usr/bin/env python3
"""Flat clock arrivals of both levels' reference registers at SS and FF, for the port budgets."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import linkable_copy  # noqa: E402

TCL = ROOT / "scripts" / "budgets" / "reference_arrivals.tcl"
CORNERS = {"SS": "SLOW_LIBS", "FF": "FAST_LIBS"}


def cannot_run(reason):
    sys.exit(f"arrivals: cannot run, {reason}")


def reference(path):
    """The register clock pin of a reference table, the first named in it."""
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        cannot_run(str(error))
    names = [row.get("name") or row.get("pin") for row in rows if row.get("kind", "reference") == "reference"]
    if len(names) != 1 or not names[0]:
        cannot_run(f"{path} names {len(names)} reference registers, not one")
    return names[0]


def session(timer, corner, files, out):
    libraries = os.environ.get(CORNERS[corner], "").split()
    if not libraries:
        cannot_run(f"{CORNERS[corner]} is empty")
    env = dict(os.environ, FLAT_LIBS=" ".join(libraries), **files)
    log = out / f"arrivals_{corner}.log"
    with log.open("w") as stream:
        run = subprocess.run(shlex.split(timer) + [str(TCL)], cwd=ROOT, env=env, stdout=stream,
                             stderr=subprocess.STDOUT)
    if run.returncode:
        cannot_run(f"the {corner} session ended with exit {run.returncode} (see {log})")
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "arrival":
            found[words[1]] = (words[2], float(words[3]))
    if "top" not in found or len(found) != 9:
        cannot_run(f"{len(found)} reference arrivals in {log}, not 9")
    return corner, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True, help="folder of the final top")
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="folder of the final partition")
    parser.add_argument("--top-reference", type=pathlib.Path, required=True, help="top_clock.tsv of port_shares.tcl")
    parser.add_argument("--partition-reference", type=pathlib.Path, required=True,
                        help="partition_reference.tsv of port_inside.tcl")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "fundao_caf_func.sdc")
    parser.add_argument("--timer", default="sta -no_splash -exit -threads 1")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    needed = [args.top / "final.v", args.top / "final.spef", args.partition / "lag_slice.v",
              args.partition / "lag_slice.spef", args.sdc]
    for path in needed:
        if not path.is_file():
            cannot_run(f"no file {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    top_netlist = args.out / "fundao_caf.v"
    partition_netlist = args.out / "lag_slice.v"
    linkable_copy(args.top / "final.v", top_netlist)
    linkable_copy(args.partition / "lag_slice.v", partition_netlist)
    files = {"FLAT_TOP_NETLIST": str(top_netlist), "FLAT_PARTITION_NETLIST": str(partition_netlist),
             "FLAT_TOP_SPEF": str((args.top / "final.spef").resolve()),
             "FLAT_PARTITION_SPEF": str((args.partition / "lag_slice.spef").resolve()),
             "FLAT_SDC": str(args.sdc.resolve()),
             "FLAT_TOP_REFERENCE": reference(args.top_reference),
             "FLAT_PARTITION_REFERENCE": reference(args.partition_reference)}

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = dict(pool.map(lambda corner: session(args.timer, corner, files, args.out), CORNERS))

    table = args.out / "flat_arrivals.tsv"
    with table.open("w") as handle:
        handle.write("instance\tpin\tSS_ps\tFF_ps\n")
        for instance in sorted(results["SS"], key=lambda name: (name != "top", name)):
            pin, slow = results["SS"][instance]
            handle.write(f"{instance}\t{pin}\t{slow:.3f}\t{results['FF'][instance][1]:.3f}\n")
    print(table.read_text(), end="")


if __name__ == "__main__":
    main()
