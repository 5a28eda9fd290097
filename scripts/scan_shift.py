#!/usr/bin/env python3
"""Scan shift simulation of a placed level through every chain, against the traced lengths, and
the resets after it."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import outline

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITION = "lag_slice"
TOP = "fundao_caf"
MARK = 16
TAIL = 48
FLOP_DELAY = "0.05"
THRESHOLDS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
RESET_CYCLES = 4
QUIET_CYCLES = 100
QUIET = ("reg_ack", "smp_ready", "res_valid")
REQUEST = "u_regs.host_request"


report = {"path": None, "lines": []}


def say(line):
    print(line)
    report["lines"].append(line)


def finish(status, line):
    say(line)
    if report["path"]:
        report["path"].write_text("\n".join(report["lines"]) + "\n")
    sys.exit(status)


def cannot_run(reason):
    finish(2, f"FAIL: cannot run, {reason}")


def run_logged(command, log, env=None):
    try:
        with log.open("w") as stream:
            return subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=env)
    except OSError as error:
        cannot_run(str(error))


def read_chains(path):
    """Traced chains, and the number of scan flops on none."""
    chains = []
    off_chain = 0
    for line in path.read_text().splitlines():
        found = re.match(r"#\tscan flops\t\d+ on chains, (\d+) off", line)
        if found:
            off_chain = int(found[1])
        fields = line.split("\t")
        if line.startswith(("chain\t", "#")) or len(fields) < 7:
            continue
        chains.append({"chain": int(fields[0]), "end": fields[2], "length": int(fields[3]),
                       "inversions": int(fields[4]), "path": fields[5], "problem": fields[6]})
    return chains, off_chain


def trace(layout, database, out, partition_chains=None, edit=None):
    """Write the level's netlist and chain table from its database."""
    out.mkdir(parents=True, exist_ok=True)
    for name in ("netlist.v", "chains.tsv"):
        (out / name).unlink(missing_ok=True)
    env = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(out))
    if partition_chains:
        env["SCAN_PARTITION_CHAINS"] = str(partition_chains)
    if edit:
        env["SCAN_EDIT"] = str(edit.resolve())
    log = out / "trace.log"
    run = run_logged(shlex.split(layout) + [str(ROOT / "scripts" / "scan_shift.tcl")], log, env)
    if run.returncode != 0 or not (out / "chains.tsv").exists() or not (out / "netlist.v").exists():
        cannot_run(f"tracing {database} failed (exit {run.returncode}, see {log})")
    return read_chains(out / "chains.tsv")


def write_cell_models(out):
    """Run-time copy of the kit's cell models for every threshold, with a flop delay.

    The kit's models are written for the regular threshold only, and the other two have the same
    function. Flop and latch outputs get 50 ps, so that a flop behind a clock gate or a buffer
    in the clock never sees the new value of a flop before it in zero-delay simulation.
    """
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR")
                            or pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        cannot_run(f"no cell models under {platform / 'verilog' / 'stdcell'}")
    text = ""
    for source in sources:
        body = source.read_text(errors="replace")
        if "_SEQ_" in source.name:
            body = re.sub(r"\bbuf \((QN?), ", rf"buf #({FLOP_DELAY}) (\1, ", body)
        for threshold in THRESHOLDS:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body) + "\n"
    models = out / "cells.v"
    models.write_text(text)
    return models


def module_ports(netlist, module):
    """Ports of a module in a written netlist, as (direction, width, name)."""
    ports = []
    inside = False
    with netlist.open() as stream:
        for line in stream:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside:
                found = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", line)
                if found:
                    ports.append((found[1], int(found[2] or 0) + 1, found[3]))
                elif re.match(r"\s*(wire|\w+_ASAP7|endmodule)", line):
                    break
    return ports


def request_load(table, width):
    """Bit for each chain's last load: 1, but where the register port's request flop is, the bit
    that leaves that flop at 1. Also the chain and place of that flop, or None."""
    bits = [1] * width
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and re.match(re.escape(REQUEST) + r"\b", fields[2]):
            chain, place, inversions = int(fields[0]), int(fields[1]), int(fields[3])
            bits[chain] = 1 ^ (inversions % 2)
            return bits, (chain, place)
    return bits, None


def write_testbench(out, level, ports, chains, cycles, load, host_reset):
    width = next(bits for _, bits, name in ports if name == "scan_out")
    traced = ["-1"] * width
    invert = ["1'b0"] * width
    for chain in chains:
        if chain["problem"] == "-" and chain["chain"] < width:
            traced[chain["chain"]] = str(chain["length"])
            invert[chain["chain"]] = f"1'b{chain['inversions'] % 2}"

    connections = []
    quiet = []
    for direction, bits, name in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output" and name in QUIET:
            connections.append(f"    .{name}(quiet[{len(quiet)}])")
            quiet.append(name)
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name.endswith("clk"):
            connections.append(f"    .{name}(clock)")
        elif name == "scan_en":
            connections.append(f"    .{name}(scan_enable)")
        elif name == "host_rst_n":
            connections.append(f"    .{name}(host_reset_n)")
        elif name.endswith("rst_n"):
            connections.append(f"    .{name}(core_reset_n)")
        else:
            connections.append(f"    .{name}({bits}'d0)")

    port_list = ",\n".join(connections)
    quiet_names = ", ".join(f'"{name}"' for name in quiet) or '""'
    load_bits = "".join(str(bit) for bit in reversed(load))
    text = f"""// Scan shift of {level}: every chain at once, scan_en high, both clocks at 10 ns, then the
// resets with scan_en low
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int MARK = {MARK};
  localparam int TRACED [CHAINS] = '{{{", ".join(traced)}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(invert)}}};
  localparam int LOAD = {max(chain["length"] for chain in chains)};
  localparam logic [CHAINS-1:0] LOAD_BITS = {width}'b{load_bits};
  localparam bit HOST_RESET = 1'b{int(host_reset)};
  localparam int RESET_CYCLES = {RESET_CYCLES};
  localparam int QUIET_CYCLES = {QUIET_CYCLES};
  localparam int QUIET = {max(len(quiet), 1)};
  localparam string QUIET_NAMES [QUIET] = '{{{quiet_names}}};

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic core_reset_n = 1'b1;
  logic host_reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [QUIET-1:0] quiet;
  logic [CHAINS-1:0] seen [CYCLES];

  {level} dut (
{port_list}
  );

  always #5 clock = ~clock;

  // Alternating bits with one flipped at MARK, which makes three equal bits in a row.
  function automatic logic pattern(int cycle);
    return cycle[0] ^ (cycle == MARK);
  endfunction

  // shift
  // scan_in changes and scan_out is read 4 ns before each rising edge.
  initial begin
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = {{CHAINS{{pattern(cycle)}}}};
      #10;
    end

    // marker and pattern at each output
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = -1;
      automatic int mismatches = 0;
      automatic int known = 0;
      for (int cycle = 1; cycle < CYCLES - 1; cycle++) begin
        if (!$isunknown(seen[cycle][chain]))
          known++;
        if (measured < 0 && !$isunknown({{seen[cycle - 1][chain], seen[cycle][chain], seen[cycle + 1][chain]}})
            && seen[cycle - 1][chain] == seen[cycle][chain] && seen[cycle][chain] == seen[cycle + 1][chain])
          measured = cycle - MARK;
      end
      if (TRACED[chain] >= 0) begin
        for (int cycle = TRACED[chain]; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (pattern(cycle - TRACED[chain]) ^ INVERT[chain]))
            mismatches++;
        end
      end
      $display("SCAN chain %0d traced %0d measured %0d mismatches %0d known %0d",
               chain, TRACED[chain], measured, mismatches, known);
    end

    // last load
    // A constant bit into each chain, which leaves the register port's request flop at 1.
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      scan_in = LOAD_BITS;
      #10;
    end

    // resets after shift
    // scan_en falls and the resets are applied together, with the clock low. The outputs must
    // stay low from the first falling edge on, through the resets and the cycles after them.
    scan_enable = 1'b0;
    core_reset_n = 1'b0;
    host_reset_n = !HOST_RESET;
    for (int cycle = 0; cycle < RESET_CYCLES + QUIET_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        #1;
        core_reset_n = 1'b1;
        host_reset_n = 1'b1;
      end
      @(negedge clock);
      for (int index = 0; index < QUIET; index++) begin
        if (QUIET_NAMES[index] != "" && quiet[index] !== 1'b0)
          $display("SCAN quiet %s %s at cycle %0d", QUIET_NAMES[index],
                   $isunknown(quiet[index]) ? "unknown" : "high", cycle);
      end
    end
    $display("SCAN done %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    testbench = out / "scan_tb.sv"
    testbench.write_text(text)
    return testbench


def main():
    try:
        layout = outline.load()
    except outline.OutlineError as error:
        cannot_run(str(error))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=(PARTITION, TOP))
    parser.add_argument("--layout", required=True,
                        help="layout tool command in batch; the Tcl script is added as its last argument")
    parser.add_argument("--sim", required=True,
                        help="simulator command; the file list is added as its last argument")
    parser.add_argument("--db", type=pathlib.Path,
                        help="placed database of the level; default place.odb in the outline's build folder")
    parser.add_argument("--partition-db", type=pathlib.Path, help="placed database of the partition")
    parser.add_argument("--edit", type=pathlib.Path,
                        help="odb script run on the level's database after the chains are traced "
                             "and before the netlist is written (a fault to find)")
    parser.add_argument("--out", type=pathlib.Path,
                        help="build folder; default build/dft/LEVEL, or build/dft_square/LEVEL on the square "
                             "outline")
    parser.add_argument("--resets", choices=("both", "core"), default="both",
                        help="resets applied after shift: both, or the core reset alone (a fault "
                             "to find)")
    args = parser.parse_args()

    level_dir = layout.top_dir if args.level == TOP else layout.partition_dir
    out = (args.out or layout.build(f"dft{layout.suffix}", args.level)).resolve()
    database = (args.db or level_dir / "place.odb").resolve()
    partition_db = (args.partition_db or layout.partition_dir / "place.odb").resolve()
    for path in [database] + ([partition_db] if args.level == TOP else []):
        if not path.exists():
            cannot_run(f"{path} is missing")
    if args.edit and not args.edit.exists():
        cannot_run(f"{args.edit} is missing")
    out.mkdir(parents=True, exist_ok=True)
    report["path"] = out / "scan_shift.rpt"

    # chains and netlists
    netlists = []
    partition_table = None
    if args.level == TOP:
        _, partition_off_chain = trace(args.layout, partition_db, out / PARTITION)
        partition_table = out / PARTITION / "chains.tsv"
        netlists.append(out / PARTITION / "netlist.v")
    chains, off_chain = trace(args.layout, database, out, partition_table, args.edit)
    netlists.append(out / "netlist.v")
    if not chains:
        finish(1, "FAIL: the level has no scan_in ports")

    say(f"{'chain':>5} {'length':>6} {'flops and partitions':<34} trace")
    for chain in chains:
        say(f"{chain['chain']:>5} {chain['length']:>6} {chain['path']:<34} "
            f"{'ok' if chain['problem'] == '-' else chain['problem']}")

    for table in ([out / PARTITION / "chains.tsv"] if args.level == TOP else []) + [out / "chains.tsv"]:
        for line in table.read_text().splitlines():
            if line.startswith(("#\tscan flops", "#\tplain flops")):
                say(f"{table.parent.name}: {line[2:].replace(chr(9), ': ')}")

    # simulation
    ports = module_ports(out / "netlist.v", args.level)
    if not any(name == "scan_out" for _, _, name in ports):
        cannot_run(f"no scan_out port in {out / 'netlist.v'}")
    longest = max(chain["length"] for chain in chains)
    cycles = longest + MARK + TAIL
    width = next(bits for _, bits, name in ports if name == "scan_out")
    load, request = request_load(out / "chain_flops.tsv", width)
    if args.level == TOP and request is None:
        cannot_run(f"no flop {REQUEST} on a chain of {TOP}")
    quiet = [name for direction, _, name in ports if direction == "output" and name in QUIET]
    resets = "its reset" if args.level == PARTITION else \
        "both resets" if args.resets == "both" else "the core reset alone"
    say(f"after shift: scan_en low with {resets} "
        f"for {RESET_CYCLES} cycles, then {QUIET_CYCLES} cycles with all inputs low; "
        f"{', '.join(quiet) or 'no output'} judged")
    if request:
        say(f"last load leaves {REQUEST} (chain {request[0]}, flop {request[1]}) at 1")
    files = [write_cell_models(out)]
    files += [ROOT / "sim" / f"{macro}.sv" for macro in MACROS]
    files += netlists
    files.append(write_testbench(out, args.level, ports, chains, cycles, load, args.resets == "both"))
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    log = out / "sim.log"
    run = run_logged(shlex.split(args.sim) + [str(file_list)], log)
    results = {}
    loud = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"SCAN chain (\d+) traced (-?\d+) measured (-?\d+) mismatches (\d+) known (\d+)", line)
        if found:
            results[int(found[1])] = [int(value) for value in found.groups()[1:]]
        found = re.match(r"SCAN quiet (\w+) (high|unknown) at cycle (-?\d+)", line)
        if found:
            loud.setdefault((found[1], found[2]), []).append(int(found[3]))
        done = done or line.startswith("SCAN done")
    if not done:
        cannot_run(f"the simulation ended early (exit {run.returncode}, see {log})")

    # verdict
    say(f"{'chain':>5} {'traced':>6} {'shifted':>7} {'errors':>6} result")
    failed = []
    for chain in chains:
        number = chain["chain"]
        traced, measured, mismatches, known = results.get(number, [-1, -1, 0, 0])
        reasons = []
        if chain["problem"] != "-":
            reasons.append(chain["problem"])
        if number not in results:
            reasons.append("not simulated")
        elif measured < 0:
            reasons.append("no marker at the output" if known else "output never known")
        elif measured != chain["length"]:
            reasons.append(f"marker after {measured} cycles, traced {chain['length']}")
        if mismatches:
            reasons.append(f"{mismatches} bits wrong")
        say(f"{number:>5} {traced:>6} {measured:>7} {mismatches:>6} {'; '.join(reasons) or 'ok'}")
        if reasons:
            failed.append(f"chain {number} ({reasons[0]})")
    if args.level == TOP and partition_off_chain:
        failed.append(f"{partition_off_chain} scan flops of {PARTITION} on no chain")
    if off_chain:
        failed.append(f"{off_chain} scan flops on no chain")
    for (name, state), times in sorted(loud.items()):
        say(f"{name} {state} in {len(times)} of {RESET_CYCLES + QUIET_CYCLES} samples, first in cycle "
            f"{times[0]} after scan_en fell (the resets end after cycle {RESET_CYCLES - 1})")
        failed.append(f"{name} {state} after shift and reset")
    if failed:
        finish(1, f"FAIL: {', '.join(failed)}")
    if run.returncode != 0:
        finish(1, f"FAIL: the simulator reported errors (exit {run.returncode}, see {log})")
    finish(0, "PASS")


if __name__ == "__main__":
    main()
