#!/usr/bin/env python3
"""Four-state reset check of the RTL top: no output unknown or active after both resets."""

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


report = {"path": None, "lines": []}


def say(line):
    print(line)
    report["lines"].append(line)


def finish(status, line):
    say(line)
    if report["path"]:
        report["path"].write_text("\n".join(report["lines"]) + "\n")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True,
                        help="simulator command; the file list is added as its last argument")
    parser.add_argument("--patch", type=pathlib.Path,
                        help="patch applied to a copy of rtl/ before the run (a fault to find)")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the RTL to check (a patched copy, say)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "dft" / "xcheck")
    parser.add_argument("--period-ns", type=float, default=0.9765625,
                        help="core clock period: 0.9765625 (1.024 GHz grade) or 0.868 (1.152 GHz grade)")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    report["path"] = out / "xcheck.rpt"

    # sources, from a patched copy when asked
    rtl = args.rtl.resolve()
    if not rtl.is_dir():
        finish(2, f"FAIL: cannot run, no folder {args.rtl}")
    if args.patch:
        rtl = out / "rtl"
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree(args.rtl.resolve(), rtl)
        applied = subprocess.run(["patch", "-p1", "-s", "-d", str(out), "-i", str(args.patch.resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            finish(2, f"FAIL: cannot run, {args.patch} does not apply: {applied.stdout.strip()}")

    files = sorted(rtl.glob("*.sv")) + sorted((ROOT / "sim").glob("*.sv"))
    files.append(ROOT / "scripts" / "xcheck_tb.sv")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # simulation
    log = out / "sim.log"
    command = shlex.split(args.sim) + [str(file_list), f"+period_ns={args.period_ns}"]
    try:
        with log.open("w") as stream:
            run = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        finish(2, f"FAIL: cannot run, {error}")
    text = log.read_text(errors="replace")

    faults = [line.strip() for line in text.splitlines() if line.startswith("XCHECK ")]
    done = [line for line in faults if line.startswith("XCHECK done")]
    faults = [line for line in faults if not line.startswith("XCHECK done")]
    for line in faults:
        say(line)
    if not done:
        finish(2, f"FAIL: cannot run, the simulation ended early (exit {run.returncode}, see {log})")
    say(done[0])

    if faults:
        names = sorted({re.split(r"\s+", line)[2] for line in faults})
        finish(1, f"FAIL: outputs or gated clocks unknown, or outputs active, after reset: {', '.join(names)}")
    if run.returncode != 0:
        finish(1, f"FAIL: the simulator reported errors (exit {run.returncode}, see {log})")
    finish(0, "PASS")


if __name__ == "__main__":
    main()
