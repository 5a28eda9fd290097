#!/usr/bin/env python3
"""Functional patch of the routed top: the cones of the patched netlist that the database lacks.

Both netlists are hashed from their registers, ports, macro pins and constants upwards. A net's
key is its driving cell's function and the keys of its inputs, with buffers passed through and
interchangeable inputs sorted, so sizes, thresholds, repair buffers and pin swaps of the routed
database do not hide a match. Every sink of the patched netlist (register data pin, macro input,
clock gate enable, output port) whose key differs from the database's at the same sink is proved
equal or not by Yosys, with the registers cut open. The cones of the sinks that differ are copied
down to the nets that the database already has, in structure or, where values over random
patterns agree and Yosys proves it, in function. The result is a Tcl script of database edits
for the cone stage of the ECO.
"""

import argparse
import os
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

CELL_SUFFIX = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3",
             "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ"}


FUNCTIONS = {}


def read_liberty(paths):
    """Pin directions of every cell in the libraries, and the functions of their outputs."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS[(cell, pin)] = match.group(1)
                    pin = None
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]")
    position = 0
    found = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = pattern.match(text, position)
        if not match:
            raise SystemExit(f"cones: can't read the netlist near: {text[position:position + 60]!r}")
        found.append(match.group(0))
        position = match.end()
    return found


def clean(name):
    """A Verilog name as the database spells it: escaped names keep their brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """One flat module: instances with their pin connections, ports and bus widths."""

    def __init__(self, path, top):
        with open(path) as handle:
            words = tokens(handle.read())
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.assigns = []
        index = 0
        while index < len(words) and not (words[index] == "module" and words[index + 1] == top):
            index += 1
        if index == len(words):
            raise SystemExit(f"cones: no module {top} in {path}")
        while words[index] != ";":
            index += 1
        index += 1
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "wire", "inout"):
                end = words.index(";", index)
                body = words[index + 1:end]
                width = 1
                if body and body[0] == "[":
                    width = abs(int(body[1]) - int(body[3])) + 1
                    body = body[5:]
                for name in body:
                    if name != ",":
                        name = clean(name)
                        self.widths[name] = width
                        if word != "wire":
                            self.ports[name] = word
                index = end + 1
            elif word == "assign":
                end = words.index(";", index)
                body = words[index + 1:end]
                equal = body.index("=")
                self.assigns.append((self.expand(body[:equal]), self.expand(body[equal + 1:])))
                index = end + 1
            else:
                master = word
                name = clean(words[index + 1])
                index += 3
                pins = {}
                while words[index] != ")":
                    if words[index] == ",":
                        index += 1
                        continue
                    pin = words[index + 1]
                    depth = 0
                    start = index + 3
                    index = start
                    while True:
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    pins[pin] = self.expand(words[start:index])
                    index += 1
                index += 2
                self.instances[name] = (master, pins)

    def expand(self, words):
        """Bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            for word in [w for w in words[1:-1] if w != ","]:
                bits.extend(self.expand([word]))
            return bits
        if len(words) == 4 and words[1] == "[":
            return [f"{clean(words[0])}[{words[2]}]"]
        if len(words) == 1:
            word = words[0]
            match = re.match(r"(\d+)'([bh])([0-9a-fA-F_]+)", word)
            if match:
                value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(match.group(1))))]
            name = clean(word)
            if re.search(r"\[\d+\]$", name) and not word.startswith("\\"):
                return [name]
            width = self.widths.get(name, 1)
            if width == 1:
                return [name]
            return [f"{name}[{bit}]" for bit in reversed(range(width))]
        raise SystemExit(f"cones: can't read the expression {' '.join(words)}")


KEYS = {}
LEAVES = {}


def intern(key):
    """A small number for each distinct key, so that deep cones hash in constant time."""
    if key not in KEYS:
        KEYS[key] = len(KEYS)
        LEAVES[KEYS[key]] = key
    return KEYS[key]


def base_of(master):
    match = CELL_SUFFIX.match(master)
    return match.group("base") if match else master


def is_register(master):
    return base_of(master).startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


class Graph:
    """Drivers, loads and structural keys of one netlist."""

    def __init__(self, netlist, liberty, role):
        self.netlist = netlist
        self.liberty = liberty
        self.role = role
        self.driver = {}
        self.loads = defaultdict(list)
        self.macro_pins = {}
        for name, (master, pins) in netlist.instances.items():
            directions = liberty.get(master)
            if directions is None and not pins:
                continue
            if directions is None:
                raise SystemExit(f"cones: {master} is in no library")
            macro = not CELL_SUFFIX.match(master)
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"cones: {master} has no pin {pin} in the libraries")
                for bit_index, bit in enumerate(bits):
                    if macro and direction == "output":
                        label = f"{name}/{pin}[{len(bits) - 1 - bit_index}]" if len(bits) > 1 else f"{name}/{pin}"
                        self.macro_pins[bit] = label
                    elif direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        if netlist.assigns:
            raise SystemExit("cones: assign statements are not handled")
        self.keys = {}

    def leaf(self, net):
        """The key of a net that no combinational cell drives, or None."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net not in self.driver:
            port = net.split("[")[0]
            if port in self.netlist.ports:
                return ("port", net)
            return ("macro_out", self.macro_output(net))
        name, pin = self.driver[net]
        master = self.netlist.instances[name][0]
        base = base_of(master)
        if is_register(master):
            return ("reg", name, pin)
        if base == "TIELO":
            return ("const", "0")
        if base == "TIEHI":
            return ("const", "1")
        if base == "ICG":
            return ("gate", name)
        return None

    def macro_output(self, net):
        return self.macro_pins.get(net, f"undriven {net}")

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.keys[current] = intern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(p, bits[0]) for p, bits in sorted(pins.items())
                      if self.liberty[master].get(p) == "input"]
            missing = [bit for _, bit in inputs if bit not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            base = base_of(master)
            if base in TRANSPARENT:
                self.keys[current] = self.keys[inputs[0][1]]
            elif base in SYMMETRIC:
                self.keys[current] = intern((base, pin, tuple(sorted(self.keys[bit] for _, bit in inputs))))
            else:
                groups = defaultdict(list)
                for p, bit in inputs:
                    groups[p.rstrip("0123456789")].append(self.keys[bit])
                self.keys[current] = intern((base, pin, tuple((g, tuple(sorted(k))) for g, k in sorted(groups.items()))))
            stack.pop()
        return self.keys[net]


def verilog_function(master, pin, inputs):
    """A cell output as a Verilog expression of its input expressions."""
    function = FUNCTIONS.get((master, pin))
    if function is None:
        raise SystemExit(f"cones: no function for {master} {pin}")
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: inputs[m.group(1)], text)


def cone_module(graph, prefix, candidates, leaf_names):
    """A module of the cones of the candidate sinks, with the leaves as inputs."""
    lines = []
    wires = {}
    outputs = []

    def name_of(net):
        key = graph.key(net)
        leaf = LEAVES[key]
        if leaf[0] == "const":
            return f"1'b{leaf[1]}"
        if leaf[0] in ("reg", "port", "macro_out", "gate"):
            return leaf_names.setdefault(key, f"leaf_{key}")
        if net in wires:
            return wires[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            name, pin = graph.driver[current]
            master, pins = graph.netlist.instances[name]
            inputs = {}
            missing = []
            for input_pin, bits in pins.items():
                if graph.liberty[master].get(input_pin) != "input":
                    continue
                bit = bits[0]
                leaf = LEAVES[graph.key(bit)]
                if leaf[0] == "const":
                    inputs[input_pin] = f"1'b{leaf[1]}"
                elif leaf[0] in ("reg", "port", "macro_out", "gate"):
                    inputs[input_pin] = leaf_names.setdefault(graph.key(bit), f"leaf_{graph.key(bit)}")
                elif bit in wires:
                    inputs[input_pin] = wires[bit]
                else:
                    missing.append(bit)
            if missing:
                stack.extend(missing)
                continue
            wire = f"{prefix}{len(wires)}"
            if base_of(master) in TRANSPARENT:
                expression = next(iter(inputs.values()))
            else:
                expression = verilog_function(master, pin, inputs)
            lines.append(f"  wire {wire} = {expression};")
            wires[current] = wire
            stack.pop()
        return wires[net]

    for index, (sink, net) in enumerate(candidates):
        outputs.append(f"  assign sink_{index} = {name_of(net)};")
    return lines, outputs


def prove_equal(patched, database, candidates, workdir, yosys, jobs):
    """Sinks among the candidates whose functions differ, or could not be proved equal."""
    import subprocess
    os.makedirs(workdir, exist_ok=True)
    chunks = [list(range(i, len(candidates), jobs)) for i in range(jobs)]
    processes = []
    for number, chunk in enumerate(chunks):
        leaf_names = {}
        new_lines, new_outputs = cone_module(patched, "new_", [candidates[i][:2] for i in chunk], leaf_names)
        old_lines, old_outputs = cone_module(database, "old_", [(candidates[i][0], candidates[i][2]) for i in chunk],
                                             leaf_names)
        path = os.path.join(workdir, f"cones_{number}.v")
        with open(path, "w") as handle:
            handle.write("// generated by eco/cones.py: the cones of the sinks that differ in structure\n")
            ports = sorted(leaf_names.values()) + [f"sink_{i}" for i in range(len(chunk))]
            for module, lines, outputs in (("patched", new_lines, new_outputs), ("database", old_lines, old_outputs)):
                handle.write(f"module {module}({', '.join(ports)});\n")
                for leaf in sorted(leaf_names.values()):
                    handle.write(f"  input {leaf};\n")
                for index in range(len(chunk)):
                    handle.write(f"  output sink_{index};\n")
                handle.write("\n".join(lines + outputs) + "\nendmodule\n")
        script = os.path.join(workdir, f"prove_{number}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_verilog {path}\nequiv_make database patched equal\nhierarchy -top equal\n"
                         "equiv_simple\nequiv_status\n")
        log = os.path.join(workdir, f"prove_{number}.log")
        processes.append((chunk, log, subprocess.Popen([yosys, "-q", "-l", log, "-s", script],
                                                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)))
    differ = []
    compared = 0
    for chunk, log, process in processes:
        if process.wait() != 0:
            raise SystemExit(f"cones: the proof stopped (see {log})")
        text = open(log).read()
        status = re.search(r"Found (\d+) \$equiv cells in equal:\s*\n\s*Of those cells (\d+) are proven and "
                           r"(\d+) are unproven", text)
        if not status:
            raise SystemExit(f"cones: the proof gave no status (see {log})")
        unproven = set(int(m) for m in re.findall(r"Unproven \$equiv .*sink_(\d+)", text))
        if int(status.group(1)) != len(chunk) or int(status.group(3)) != len(unproven):
            raise SystemExit(f"cones: {status.group(1)} compared and {status.group(3)} unproven, "
                             f"{len(chunk)} and {len(unproven)} expected (see {log})")
        compared += len(chunk)
        differ.extend(candidates[chunk[i]] for i in sorted(unproven))
    return differ, compared


PATTERNS = 256
MASK = (1 << PATTERNS) - 1
COMPILED = {}


def evaluate(master, pin, inputs):
    """A cell output over all patterns at once, each input an integer of PATTERNS bits."""
    if (master, pin) not in COMPILED:
        function = FUNCTIONS.get((master, pin))
        if function is None:
            raise SystemExit(f"cones: no function for {master} {pin}")
        text = function.replace("*", "&").replace("+", "|").replace("!", "~")
        COMPILED[(master, pin)] = compile(text, f"{master}/{pin}", "eval")
    return eval(COMPILED[(master, pin)], {}, inputs) & MASK


def signatures(graph, leaf_values):
    """Every driven net's value over the random patterns, from the same leaf values in both
    netlists."""
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = graph.key(current)
            leaf = LEAVES[key]
            if leaf[0] == "const":
                values[current] = MASK if leaf[1] == "1" else 0
                stack.pop()
                continue
            if leaf[0] in ("reg", "port", "macro_out", "gate") or current not in graph.driver:
                values[current] = leaf_values.setdefault(key, leaf_values["random"].getrandbits(PATTERNS))
                stack.pop()
                continue
            name, pin = graph.driver[current]
            master, pins = graph.netlist.instances[name]
            inputs = {p: bits[0] for p, bits in pins.items() if graph.liberty[master].get(p) == "input"}
            missing = [bit for bit in inputs.values() if bit not in values]
            if missing:
                stack.extend(missing)
                continue
            if base_of(master) in TRANSPARENT:
                values[current] = values[next(iter(inputs.values()))]
            else:
                values[current] = evaluate(master, pin, {p: values[bit] for p, bit in inputs.items()})
            stack.pop()
        return values[net]

    for net in list(graph.driver):
        value(net)
    return values


def sinks(graph):
    """Every sink of the netlist: (kind, name, pin) -> net."""
    found = {}
    netlist = graph.netlist
    for name, (master, pins) in netlist.instances.items():
        directions = graph.liberty.get(master)
        if directions is None:
            continue
        if not CELL_SUFFIX.match(master):
            for pin, bits in pins.items():
                if directions[pin] != "input":
                    continue
                for bit_index, bit in enumerate(bits):
                    found[("macro_in", f"{name}/{pin}", len(bits) - 1 - bit_index)] = bit
            continue
        base = base_of(master)
        if is_register(master):
            found[("reg", name, "D")] = pins["D"][0]
        elif base == "ICG":
            found[("gate", name, "ENA")] = pins["ENA"][0]
    for port, direction in netlist.ports.items():
        if direction == "output":
            width = netlist.widths[port]
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                found[("port", bit, "")] = bit
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="fundao_caf")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"],
                        help="output ports that the layout adds or rewires (scan)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--workdir", required=True, help="folder for the proof of the unchanged sinks")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=8)
    options = parser.parse_args()

    liberty = read_liberty(options.liberty)
    patched = Graph(Netlist(options.patched, options.top), liberty, "patched")
    database = Graph(Netlist(options.database, options.top), liberty, "database")

    # database nets by key, the net nearest the driving cell first
    by_key = {}
    for net in database.driver:
        key = database.key(net)
        name, _ = database.driver[net]
        buffered = base_of(database.netlist.instances[name][0]) in TRANSPARENT
        if key not in by_key or (by_key[key][1] and not buffered):
            by_key[key] = (net, buffered)

    patched_sinks = sinks(patched)
    database_sinks = sinks(database)
    changed = []
    candidates = []
    for sink, net in sorted(patched_sinks.items()):
        if sink[0] == "port" and any(fnmatch.fnmatchcase(sink[1], p) for p in options.ignore):
            continue
        old = database_sinks.get(sink)
        if old is None:
            changed.append((sink, net))
        elif database.key(old) != patched.key(net):
            candidates.append((sink, net, old))
    differ, proved = prove_equal(patched, database, candidates, options.workdir, options.yosys, options.jobs)
    print(f"cones: {len(candidates)} sinks differ in structure, {len(candidates) - len(differ)} of them "
          f"proved equal in function ({proved} compared)")
    changed.extend((sink, net) for sink, net, _ in differ)
    removed = sorted(set(s for s in database_sinks if s[0] == "reg") - set(patched_sinks))

    # copy the cones down to nets the database has
    copied = {}
    new_nets = {}
    reused = {}
    order = []

    def bring(net):
        key = patched.key(net)
        leaf = LEAVES[key]
        if leaf[0] == "const":
            return ("const", leaf[1])
        if key in by_key:
            reused[net] = by_key[key][0]
            return ("net", by_key[key][0])
        if net in functional:
            reused[net] = functional[net]
            return ("net", functional[net])
        if leaf[0] == "reg":
            if leaf[1] in database.netlist.instances:
                return ("pin", leaf[1], leaf[2])
            return ("new_reg", leaf[1], leaf[2])
        if leaf[0] in ("port", "macro_out", "gate", "undriven"):
            raise SystemExit(f"cones: the database has no net for {leaf}")
        if net in new_nets:
            return new_nets[net]
        name, pin = patched.driver[net]
        new_nets[net] = ("new", f"{options.prefix}_net_{len(new_nets)}")
        if name not in copied:
            master, pins = patched.netlist.instances[name]
            connections = {}
            for p, bits in pins.items():
                if liberty[master].get(p) == "input":
                    connections[p] = bring(bits[0])
            copied[name] = (f"{options.prefix}_cell_{len(copied)}", master, connections, {})
            order.append(name)
        copied[name][3][pin] = new_nets[net]
        return new_nets[net]

    # Nets of the new cones that the database has as a function but not in structure: first
    # those whose values agree over random patterns, then each pair proved by Yosys.
    import random
    leaf_values = {"random": random.Random(1)}
    patched_values = signatures(patched, leaf_values)
    database_values = signatures(database, leaf_values)
    by_value = {}
    for net, value in database_values.items():
        if net not in database.driver:
            continue
        name, _ = database.driver[net]
        buffered = base_of(database.netlist.instances[name][0]) in TRANSPARENT
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)
    cone = set()
    stack = [net for _, net in changed]
    while stack:
        net = stack.pop()
        if net in cone or net not in patched.driver:
            continue
        key = patched.key(net)
        if LEAVES[key][0] in ("const", "reg", "port", "macro_out", "gate") or key in by_key:
            continue
        cone.add(net)
        name, _ = patched.driver[net]
        master, pins = patched.netlist.instances[name]
        stack.extend(bits[0] for p, bits in pins.items() if liberty[master].get(p) == "input")
    pairs = [(("net", net, ""), net, by_value[patched_values[net]][0]) for net in sorted(cone)
             if patched_values[net] in by_value and patched_values[net] not in (0, MASK)]
    unproved, _ = prove_equal(patched, database, pairs, os.path.join(options.workdir, "nets"), options.yosys,
                              options.jobs)
    unproved = set(net for _, net, _ in unproved)
    functional = {net: old for _, net, old in pairs if net not in unproved}
    print(f"cones: {len(cone)} nets of the new cones lack a match in structure, {len(pairs)} match in "
          f"value, {len(functional)} of them proved equal in function")

    new_registers = {}
    for sink, net in changed:
        kind, name, pin = sink
        if kind == "reg" and name not in database.netlist.instances:
            new_registers[name] = patched.netlist.instances[name][0]
    for sink, net in changed:
        bring(net)

    with open(options.tcl, "w") as tcl:
        tcl.write("# generated by eco/cones.py from the patched netlist and the routed database\n")
        tcl.write("set db [ord::get_db]\nset block [ord::get_db_block]\nset created {}\n")
        tcl.write("proc eco_net {block name} {\n  set net [$block findNet $name]\n"
                  "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }\n  return $net\n}\n")
        for name, master in sorted(new_registers.items()):
            tcl.write(f"lappend created [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]\n")

        def net_expression(source):
            if source[0] == "net":
                return f"[$block findNet {{{source[1]}}}]"
            if source[0] == "new":
                return f"[eco_net $block {source[1]}]"
            if source[0] == "const":
                return f"[eco_net $block {options.prefix}_tie_{source[1]}]"
            if source[0] in ("pin", "new_reg"):
                return f"[eco_register_net $block {{{source[1]}}} {source[2]}]"
            raise SystemExit(f"cones: no net for {source}")

        tcl.write("proc eco_register_net {block name pin} {\n"
                  "  set iterm [[$block findInst $name] findITerm $pin]\n"
                  "  set net [$iterm getNet]\n"
                  "  if {$net eq \"NULL\"} {\n"
                  "    set net [odb::dbNet_create $block \"${name}_$pin\"]\n"
                  "    $iterm connect $net\n  }\n  return $net\n}\n")
        ties = set()
        for original in order:
            new_name, master, connections, outputs = copied[original]
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {new_name}]\n")
            tcl.write("lappend created $inst\n")
            for pin, source in sorted(outputs.items()):
                tcl.write(f"[$inst findITerm {pin}] connect {net_expression(source)}\n")
            for pin, source in sorted(connections.items()):
                if source[0] == "const":
                    ties.add(source[1])
                tcl.write(f"[$inst findITerm {pin}] connect {net_expression(source)}\n")
        for sink, net in changed:
            kind, name, pin = sink
            source = bring(net)
            if source[0] == "const":
                ties.add(source[1])
            if kind == "reg":
                tcl.write(f"set iterm [[$block findInst {{{name}}}] findITerm D]\n")
                if name not in new_registers:
                    tcl.write("lappend replaced [[$iterm getNet] getName]\n$iterm disconnect\n")
                tcl.write(f"$iterm connect {net_expression(source)}\n")
            else:
                raise SystemExit(f"cones: a changed {kind} sink ({name}) is not handled")
        for value in sorted(ties):
            master = "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if value == "1" else "L"
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {options.prefix}_tie_cell_{value}]\n")
            tcl.write(f"lappend created $inst\n[$inst findITerm {pin}] connect [eco_net $block {options.prefix}_tie_{value}]\n")

    with open(options.report, "w") as report:
        report.write("# generated by eco/cones.py\n")
        report.write(f"sinks differing in structure\t{len(candidates)}\n")
        report.write(f"changed sinks\t{len(changed)}\n")
        report.write(f"new registers\t{len(new_registers)}\n")
        report.write(f"copied cells\t{len(copied)}\n")
        report.write(f"reused nets\t{len(set(reused.values()))}\n")
        report.write(f"removed registers\t{len(removed)}\n")
        for sink, net in changed:
            report.write(f"changed\t{sink[0]}\t{sink[1]}\t{sink[2]}\n")
        for sink in removed:
            report.write(f"removed\t{sink[1]}\n")
        cells = defaultdict(int)
        for _, master, _, _ in copied.values():
            cells[base_of(master)] += 1
        for base, count in sorted(cells.items()):
            report.write(f"cell\t{base}\t{count}\n")
    print(f"cones: {len(changed)} changed sinks, {len(new_registers)} new registers, "
          f"{len(copied)} cells copied, {len(set(reused.values()))} database nets reused")
    if removed:
        print(f"cones: {len(removed)} registers of the database are not in the patched netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
