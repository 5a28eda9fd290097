#!/usr/bin/env python3
"""Equivalence of release 2.0's top RTL with release 1.5's, register by register."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONFIG = Path(__file__).resolve().parent / "fold.toml"
RELEASE15_PATCH = ROOT / "tests/cases/release15_rtl_bad/rtl.patch"

TOP = "fundao_caf"
BLACK_BOXES = ("lag_slice", "caf_clock_gate")
SIDES = ("release15", "release20")
TITLES = {"release15": "release 1.5", "release20": "release 2.0"}
SAT_TIMEOUT = 60

STATEFUL = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
    "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$anyseq",
    "$anyconst", "$anyinit", "$allseq", "$allconst",
}

KINDS = {
    "next": "next state",
    "load": "asynchronous load",
    "output": "output",
    "drive": "black box input",
}


class CannotRun(Exception):
    pass


def run_yosys(commands, log):
    environment = dict(os.environ, TMPDIR="/tmp")
    where = ["-s", str(commands)] if isinstance(commands, Path) else ["-p", commands]
    result = subprocess.run(["yosys", "-q", "-l", str(log)] + where,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                            env=environment)
    if result.returncode != 0:
        raise CannotRun(f"yosys stopped ({log}): {result.stderr.strip()[-300:]}")
    return log.read_text()


def copy_rtl(folder, patches):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-d", str(folder), "-p1", "--fuzz=0",
                                     "--no-backup-if-mismatch"], stdin=text,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"{patch} does not apply: {result.stdout.strip()}")
    return folder / "rtl"


def read_design(rtl, folder):
    sources = sorted(str(path) for path in rtl.glob("*.sv"))
    sources += sorted(str(path) for path in (ROOT / "sim").glob("*.sv"))
    boxes = " ".join(f"--blackboxed-module {box}" for box in BLACK_BOXES)
    run_yosys(f"read_slang -j 1 --ignore-assertions --top {TOP} {boxes} {' '.join(sources)}; "
              f"hierarchy -top {TOP}; memory_collect; write_json {folder}/read.json",
              folder / "read.log")
    return json.loads((folder / "read.json").read_text())["modules"][TOP]


def is_rom(cell):
    parameters = cell["parameters"]
    return int(parameters["WR_PORTS"], 2) == 0 and "1" not in parameters["RD_CLK_ENABLE"]


class Netlist:
    """One side's top, with registers, black boxes and cut nets turned into ports."""

    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.cells = {}
        self.registers = {}
        self.next_bit = 1 + max(bit for cell in module["cells"].values()
                                for bits in cell["connections"].values()
                                for bit in bits if isinstance(bit, int))
        self.drivers = {}
        for name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin, index)
        self.inputs = {bit: name for name, port in module["ports"].items()
                       if port["direction"] == "input" for bit in port["bits"]}

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_port(self, name, direction, bits):
        if name in self.ports:
            raise CannotRun(f"two ports named {name}")
        if direction == "output" and any(isinstance(bit, str) for bit in bits):
            driven = self.fresh(len(bits))
            self.cells[f"$fold$const${name}"] = {
                "hide_name": 1, "type": "$pos",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": bits, "Y": driven}}
            bits = driven
        self.ports[name] = {"direction": direction, "bits": bits}

    def source(self, bit):
        """The port or black box pin that a clock comes from, through buffers."""
        while bit in self.drivers:
            name, pin, index = self.drivers[bit]
            cell = self.module["cells"][name]
            if cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][index]
            elif cell["type"] in BLACK_BOXES:
                return f"{name}.{pin}"
            else:
                raise CannotRun(f"a clock comes from logic ({name})")
        if bit not in self.inputs:
            raise CannotRun("a clock comes from an undriven net")
        return self.inputs[bit]

    def evert(self, cuts):
        for name, port in self.module["ports"].items():
            self.add_port(f"{port['direction']}:{name}", port["direction"], port["bits"])

        # registers, black boxes and logic
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in ("$dff", "$aldff"):
                if not name.startswith("$driver$"):
                    raise CannotRun(f"register cell {name} carries no variable name")
                register = name[len("$driver$"):]
                polarity = "posedge" if int(cell["parameters"]["CLK_POLARITY"], 2) else "negedge"
                self.registers[register] = {
                    "width": len(connections["Q"]),
                    "clock": f"{polarity} {self.source(connections['CLK'][0])}"}
                self.add_port(f"next:{register}", "output", connections["D"])
                if kind == "$dff":
                    self.add_port(f"state:{register}", "input", connections["Q"])
                    continue

                # The value that the logic sees is the load value while the load is active.
                state = self.fresh(len(connections["Q"]))
                self.add_port(f"state:{register}", "input", state)
                self.add_port(f"load:{register}", "output", connections["ALOAD"] + connections["AD"])
                active_low = int(cell["parameters"]["ALOAD_POLARITY"], 2) == 0
                self.cells[f"$fold$load${register}"] = {
                    "hide_name": 1, "type": "$mux",
                    "parameters": {"WIDTH": len(state)}, "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": connections["AD"] if active_low else state,
                                    "B": state if active_low else connections["AD"],
                                    "S": connections["ALOAD"], "Y": connections["Q"]}}
                continue
            if kind in BLACK_BOXES:
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] == "output":
                        self.add_port(f"pin:{name}.{pin}", "input", bits)
                    else:
                        self.add_port(f"drive:{name}.{pin}", "output", bits)
                continue
            if kind == "$mem_v2" and is_rom(cell):
                self.cells[name] = cell
                continue
            if kind in STATEFUL or not kind.startswith("$"):
                raise CannotRun(f"cell {name} of type {kind} is neither logic nor a black box")
            self.cells[name] = json.loads(json.dumps(cell))

        # cut nets
        for net in cuts:
            if net not in self.module["netnames"]:
                raise CannotRun(f"no net {net} to cut")
            bits = self.module["netnames"][net]["bits"]
            for index, bit in enumerate(bits):
                if bit not in self.drivers:
                    raise CannotRun(f"net {net} has no driver to cut")
                name, pin, position = self.drivers[bit]
                if name not in self.cells:
                    raise CannotRun(f"net {net} is driven by {name}, which is no logic cell")
                self.cells[name]["connections"][pin][position] = self.fresh(1)[0]
            self.add_port(f"cut:{net}", "input", bits)

    def write(self, path, name):
        module = {"attributes": {}, "ports": self.ports, "cells": self.cells,
                  "netnames": {key: value for key, value in self.module["netnames"].items()
                               if not key.startswith("$")}}
        path.write_text(json.dumps({"modules": {name: module}}))


def prepare(side, rtl, folder, cuts):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(read_design(rtl, folder))
    netlist.evert(cuts)
    netlist.write(folder / "everted.json", side)
    run_yosys(f"read_json {folder}/everted.json; hierarchy -top {side}; memory_map; "
              f"opt_expr -mux_undef; opt_clean; write_json {folder}/{side}.json",
              folder / "prepare.log")
    module = json.loads((folder / f"{side}.json").read_text())["modules"][side]
    for name, cell in module["cells"].items():
        if cell["type"] in STATEFUL or not cell["type"].startswith("$"):
            raise CannotRun(f"{side}: cell {name} of type {cell['type']} is left")
        if any(bit in ("x", "z") for bits in cell["connections"].values() for bit in bits):
            raise CannotRun(f"{side}: cell {name} has an undefined input")
    for name, port in module["ports"].items():
        if any(bit in ("x", "z") for bit in port["bits"]):
            raise CannotRun(f"{side}: port {name} is undefined")
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return ports, netlist.registers


def spread(value, bits):
    """A value given over the listed bits, placed at those bits."""
    return sum(1 << bit for place, bit in enumerate(sorted(bits)) if value >> place & 1)


def bit_names(name, width, bits=None):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in (range(width) if bits is None else bits)]


def identifier(name):
    return "\\" + name + " "


class Miter:
    def __init__(self, ports, registers, config, excuse):
        self.problems = []
        self.inputs = {}
        self.points = []
        own = {"release15": set(config["abort"]["release15_only"]),
               "release20": set(config["abort"]["release20_only"])}
        for side in SIDES:
            missing = own[side] - set(registers[side])
            if missing:
                raise CannotRun(f"{TITLES[side]} has no register {', '.join(sorted(missing))}")
            other = SIDES[1 - SIDES.index(side)]
            shared = own[side] & set(registers[other])
            if shared:
                raise CannotRun(f"{', '.join(sorted(shared))} is in both releases")

        names = sorted(set(ports["release15"]) | set(ports["release20"]))
        for name in names:
            kind, _, signal = name.partition(":")
            present = [side for side in SIDES if name in ports[side]]
            shapes = {ports[side][name] for side in present}
            if len(shapes) > 1:
                self.problems.append(f"{name} has widths {' and '.join(str(s[1]) for s in shapes)}")
                continue
            direction, width = shapes.pop()
            if len(present) == 1 and kind in ("state", "next", "load") and signal in own[present[0]]:
                if direction == "input":
                    self.inputs[name] = width
                continue
            if len(present) == 1:
                self.problems.append(f"{name} only in {TITLES[present[0]]}")
                continue
            if direction == "input":
                self.inputs[name] = width
            else:
                self.points.append({"port": name, "kind": KINDS.get(kind, kind), "name": signal,
                                    "width": width, "excused": [], "mask": 0, "when": None})

        for register in sorted(set(registers["release15"]) & set(registers["release20"])):
            clocks = {registers[side][register]["clock"] for side in SIDES}
            if len(clocks) > 1:
                self.problems.append(f"{register} is clocked by {' and '.join(sorted(clocks))}")

        self.input_index = {name: index for index, name in enumerate(sorted(self.inputs))}
        self.excuses = config.get("excused", []) if excuse else []
        for excused in self.excuses:
            point = next((p for p in self.points if p["port"] == f"next:{excused['point']}"), None)
            if point is None:
                raise CannotRun(f"no point {excused['point']} to excuse")
            bits = excused.get("bits", list(range(point["width"])))
            point["mask"] = sum(1 << bit for bit in bits)
            point["when"] = self.condition(excused["when"])
            point["excused"] = bits
            point["reason"] = excused["reason"]
            point["condition"] = excused["when"].replace("{", "").replace("}", "")
            point["values"] = {side: spread(excused[side], bits) for side in SIDES if side in excused}
            point["stated"] = {side: excused[side] for side in SIDES if side in excused}

    def condition(self, text):
        def state(match):
            name = f"state:{match.group(1)}"
            if name not in self.inputs:
                raise CannotRun(f"condition names {match.group(1)}, which is no register")
            return f"in_{self.input_index[name]:04d}"
        return re.sub(r"\{([^}]+)\}", state, text)

    def verilog(self, ports):
        lines = ["module fold_miter ("]
        declarations = [f"  input [{width - 1}:0] in_{self.input_index[name]:04d}"
                        for name, width in sorted(self.inputs.items())]
        declarations += [f"  output [{point['width'] - 1}:0] point_{index:04d}"
                         for index, point in enumerate(self.points)]
        lines.append(",\n".join(declarations))
        lines.append(");")
        for side in SIDES:
            for index, point in enumerate(self.points):
                lines.append(f"  wire [{point['width'] - 1}:0] {side}_{index:04d};")
        for side in SIDES:
            connections = [f"    .{identifier(name)}(in_{self.input_index[name]:04d})"
                           for name in sorted(self.inputs) if name in ports[side]]
            connections += [f"    .{identifier(point['port'])}({side}_{index:04d})"
                            for index, point in enumerate(self.points)]
            lines.append(f"  {side} u_{side} (")
            lines.append(",\n".join(connections))
            lines.append("  );")
        for index, point in enumerate(self.points):
            width = point["width"]
            difference = f"release15_{index:04d} ^ release20_{index:04d}"
            if point["when"]:
                excused = f"{width}'d{point['mask']}"
                compare = f"(({difference}) & ~{excused})"
                for side, value in point["values"].items():
                    compare += f" | (({side}_{index:04d} ^ {width}'d{value}) & {excused})"
                lines.append(f"  assign point_{index:04d} = ({point['when']}) ? ({compare}) : ({difference});")
            else:
                lines.append(f"  assign point_{index:04d} = {difference};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


VERDICTS = {
    "SAT proof finished - no model found: SUCCESS!": "equal",
    "SAT proof finished - model found: FAIL!": "differs",
    "Interrupted SAT solver: TIMEOUT!": "undecided",
}


def prove(folder, targets, name):
    """One SAT proof a target (a point or one of its bits) on its own input cone."""
    commands = [f"read_json {folder}/release15/release15.json",
                f"read_json {folder}/release20/release20.json",
                f"read_verilog -sv {folder}/miter.v",
                "hierarchy -top fold_miter", "flatten", "opt"]
    for target in targets:
        wire = target.split("[")[0]
        commands.append(f"log fold target {target}")
        commands.append(f"sat -timeout {SAT_TIMEOUT} -prove {target} 0 w:{wire} %ci*")
    script = folder / f"{name}.ys"
    script.write_text("\n".join(commands) + "\n")
    text = run_yosys(script, folder / f"{name}.log")
    verdicts = {}
    current = None
    for line in text.splitlines():
        if line.startswith("fold target "):
            current = line.split()[2]
        elif current and line.strip() in VERDICTS:
            verdicts[current] = VERDICTS[line.strip()]
            current = None
    missing = [target for target in targets if target not in verdicts]
    if missing:
        raise CannotRun(f"no verdict for {', '.join(missing[:5])}")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/fold_proof/proof",
                        help="work folder")
    parser.add_argument("--patch", type=Path, action="append", default=[],
                        help="patch applied to the copy of release 2.0's rtl/ (repeatable)")
    parser.add_argument("--no-excuse", action="store_true",
                        help="compare the excused points in every cycle")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        config = tomllib.loads(CONFIG.read_text())
        args.out.mkdir(parents=True, exist_ok=True)

        # both releases' tops, everted
        rtl = {"release15": copy_rtl(args.out / "release15", [RELEASE15_PATCH]),
               "release20": copy_rtl(args.out / "release20", args.patch)}
        ports = {}
        registers = {}
        for side in SIDES:
            ports[side], registers[side] = prepare(side, rtl[side], args.out / side,
                                                   config["abort"]["cut"])
        miter = Miter(ports, registers, config, not args.no_excuse)
        (args.out / "miter.v").write_text(miter.verilog(ports))

        # each point, then each bit of a point that did not pass
        targets = [f"point_{index:04d}" for index in range(len(miter.points))]
        verdicts = prove(args.out, targets, "points")
        failed = [index for index, target in enumerate(targets) if verdicts[target] != "equal"]
        bit_targets = [f"point_{index:04d}[{bit}]" for index in failed
                       for bit in range(miter.points[index]["width"])]
        bit_verdicts = prove(args.out, bit_targets, "bits") if bit_targets else {}
    except CannotRun as error:
        print(f"fold proof: cannot run: {error}")
        return 2

    differing = []
    undecided = []
    lines = []
    for index, point in enumerate(miter.points):
        target = f"point_{index:04d}"
        bits = [bit_verdicts.get(f"{target}[{bit}]", verdicts[target])
                for bit in range(point["width"])]
        if all(result == "equal" for result in bits):
            lines.append(("excused" if point["excused"] else "equal", point))
            continue
        for bit, result in enumerate(bits):
            name = bit_names(point["name"], point["width"], [bit])[0]
            if result == "differs":
                differing.append(name)
                lines.append(("DIFFERS", dict(point, name=name)))
            elif result == "undecided":
                undecided.append(name)
                lines.append(("UNDECIDED", dict(point, name=name)))

    # report
    report = [f"{verdict:9} {point['kind']:18} {point['name']}" for verdict, point in lines]
    (args.out / "points.txt").write_text("\n".join(report) + "\n")

    counts = {}
    for point in miter.points:
        counts[point["kind"]] = counts.get(point["kind"], 0) + 1
    print("fold proof: release 2.0's rtl/ against release 1.5's (rtl/ with "
          f"{RELEASE15_PATCH.relative_to(ROOT)})")
    for patch in args.patch:
        print(f"release 2.0 patched with {patch}")
    print(f"cut on both sides: {' '.join(config['abort']['cut'])}")
    for side in SIDES:
        own = config["abort"][f"{side}_only"]
        print(f"ABORT condition's registers, only in {TITLES[side]}: {' '.join(own)}")
    print("points: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for point in miter.points:
        if point["excused"]:
            bits = bit_names(point["name"], point["width"], point["excused"])
            print(f"excused: {' '.join(bits)} when {point['condition']}")
            for side, value in point["stated"].items():
                print(f"  where {TITLES[side]} has {value:#x}")
            print(f"  {point['reason']}")
    for problem in miter.problems:
        print(f"MISMATCH {problem}")
    for verdict, point in lines:
        if verdict in ("DIFFERS", "UNDECIDED"):
            print(f"{verdict} {point['kind']} {point['name']}")
    equal = sum(1 for verdict, _ in lines if verdict == "equal")
    excused = sum(1 for verdict, _ in lines if verdict == "excused")
    print(f"{equal} points equal, {excused} equal outside their excused cycles, "
          f"{len(differing)} {'bit differs' if len(differing) == 1 else 'bits differ'}, "
          f"{len(undecided)} undecided, "
          f"{len(miter.problems)} unmatched, in {time.monotonic() - start:.0f} s")
    if differing:
        print(f"differing bits: {' '.join(differing)}")
    if undecided:
        print("fold proof: undecided")
        return 2
    if differing or miter.problems:
        print("fold proof: FAIL")
        return 1
    print("fold proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
