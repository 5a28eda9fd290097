#!/usr/bin/env python3
"""Floorplan and scan check of a placed level (DEF) and its flow settings."""

import argparse
import glob
import os
import re
import sys
from dataclasses import dataclass, field

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

PARTITION = "lag_slice"
TOP = "fundao_caf"

TOP_SIGNAL_LAYER = {PARTITION: "M5", TOP: "M7"}
TOP_SUPPLY_LAYER = {PARTITION: "M5", TOP: "M9"}
MESH_LAYERS = ("M8", "M9")
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX = 10.0
MACRO_GAP_MIN = 14.0
CHAIN_BALANCE = 0.10
CHAINS = {PARTITION: [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(2)],
          TOP: [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(16, 20)]}
PARTITION_CHAINS = 2
CENTRE_REACH = 5.0
CORNER_REACH = 10.0
FILLERS = ("FILLER", "DECAP")

# Spare cells, as planned in the specification's section "Spare cells": the cells of one
# cluster, and the reach from every register to a spare of each kind (clusters at each level are
# in the outline table)
SPARE_PREFIX = "spare_"
SPARE_MIX = {
    "INVx2_ASAP7_75t_L": 2, "NAND2x1_ASAP7_75t_L": 1, "NOR2x1_ASAP7_75t_L": 1,
    "AND2x2_ASAP7_75t_L": 1, "OR2x2_ASAP7_75t_L": 1, "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1, "AO22x1_ASAP7_75t_L": 1, "XOR2x2_ASAP7_75t_L": 1,
    "BUFx2_ASAP7_75t_L": 1, "BUFx4_ASAP7_75t_L": 1, "SDFHx1_ASAP7_75t_R": 2,
    "TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 1,
}
SPARE_TIE_LOW = "TIELOx1_ASAP7_75t_L"
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_FLOP_LIVE_INPUTS = ("CLK", "SE", "SI")
SPARE_FLOP_OUTPUT = "QN"
SPARE_REACH = 40.0

# The host spares of the top (the specification, "Spare cells"): one cluster with four flops,
# clocked from the host clock without a gate, on the last chain behind its lockup latch, and
# within reach of the register port's host-clock flops
HOST_CLUSTER = "host"
HOST_CLOCK = "host_clk"
HOST_CHAIN = "scan_in[19]"
HOST_MIX = dict(SPARE_MIX, SDFHx1_ASAP7_75t_R=4)
HOST_REACH = 10.0
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")

# Port rows at the top, as planned in the top floorplan document's "Port rows": the register
# port's inputs, the most rows at the south end of their channel, and the reach from a pin to its
# buffer
REGISTER_INPUTS = ("reg_req", "reg_we", "reg_addr", "reg_wdata")
PORT_ROWS_MAX = 6
PORT_REACH = 5.0
END_CAP = "TAPCELL_ASAP7_75t_R"

# Outlines
# The square derivative's spare grid, as planned in the floorplan documents: two columns of four
# in the tall partition, seven along the square top's spine (the host cluster apart).
SQUARE_SPARE_CLUSTERS = {PARTITION: 8, TOP: 7}


@dataclass(frozen=True)
class Outline:
    partition_width: tuple
    partition_height: tuple
    die_side_max: float = None
    die_area_max: float = None
    spare_clusters: dict = field(default_factory=dict)
    partition_lefs: tuple = ()


# The size bands tell a partition of one outline from the other, and take in earlier outlines of
# the same shape.
OUTLINES = {
    "base": Outline(partition_width=(85.0, 100.0), partition_height=(85.0, 110.0),
                    spare_clusters={PARTITION: 9, TOP: 10},
                    partition_lefs=("build/lag_slice/lag_slice.lef",
                                    "build/top/lag_slice_standin.lef")),
    "square": Outline(partition_width=(58.0, 70.0), partition_height=(125.0, 145.0),
                      die_side_max=310.0, die_area_max=88500.0,
                      spare_clusters=SQUARE_SPARE_CLUSTERS,
                      partition_lefs=("build/lag_slice_tall/lag_slice.lef",)),
}

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CannotRun(Exception):
    pass


# LEF

@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    cls: str = ""
    pins: dict = field(default_factory=dict)


def read_lef(path, macros, layers, sites):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    lines = text.splitlines()
    macro = None
    pin = None
    layer = None
    site = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        if macro is None and key == "SITE" and len(words) == 2:
            site = words[1]
        elif macro is None and key == "SIZE" and layer is None and site is not None:
            sites[site] = float(words[3])
            site = None
        elif macro is None and key == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif layer is not None and macro is None:
            if key == "TYPE" and len(words) >= 2 and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            if key == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
        elif key == "MACRO" and len(words) == 2:
            macro = Macro(words[1])
        elif macro is not None:
            if key == "END" and len(words) == 2 and words[1] == macro.name:
                macros[macro.name] = macro
                macro = None
            elif key == "SIZE" and pin is None:
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}:{number}: unparsed SIZE line")
            elif key == "CLASS" and pin is None:
                macro.cls = words[1].rstrip(";")
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin is not None and key == "DIRECTION":
                macro.pins[pin]["direction"] = words[1].rstrip(";")
            elif pin is not None and key == "USE":
                macro.pins[pin]["use"] = words[1].rstrip(";")
            elif pin is not None and key == "RECT":
                numbers = [w.rstrip(";") for w in words[1:] if w != ";"]
                try:
                    macro.pins[pin]["shapes"].append(tuple(float(w) for w in numbers[-4:]))
                except ValueError:
                    raise CannotRun(f"{path}:{number}: unparsed RECT line")
            elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if macro is not None:
        raise CannotRun(f"{path}: macro {macro.name} has no END")


# DEF

@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = ""
    halo: tuple = ()


@dataclass
class Port:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    rect: tuple = ()
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Design:
    name: str = ""
    dbu: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)
    row_sites: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: set = field(default_factory=set)
    special_layers: set = field(default_factory=set)
    placement_blockages: list = field(default_factory=list)


SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "HISTORY",
                      "TECHNOLOGY"}


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    design = Design()
    section = None
    for words in statements(tokens):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head in SKIPPED_STATEMENTS:
                continue
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) / design.dbu for w in words[1:] if w not in "()"]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(read_row(words, design.dbu))
            elif head in SKIPPED_SECTIONS or head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                        "BLOCKAGES"):
                section = head
                if head != "BLOCKAGES" and head not in SKIPPED_SECTIONS and len(words) < 2:
                    raise CannotRun(f"{path}: section {head} without a count")
            elif head == "END" and len(words) >= 2 and words[1] == "DESIGN":
                return design
            else:
                raise CannotRun(f"{path}: unparsed statement '{' '.join(words[:4])}'")
            continue
        # inside a section; its END is glued to the next statement
        while words and words[0] == "END":
            if len(words) < 2 or words[1] != section:
                raise CannotRun(f"{path}: unparsed END in {section}")
            words = words[2:]
            section = None
            if words:
                if words[0] == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    return design
                if words[0] in SKIPPED_SECTIONS or words[0] in ("COMPONENTS", "PINS", "NETS",
                                                                   "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    words = []
                elif words[0] == "ROW":
                    design.rows.append(read_row(words, design.dbu))
                    words = []
                elif words[0] in SKIPPED_STATEMENTS:
                    words = []
                else:
                    raise CannotRun(f"{path}: unparsed statement '{' '.join(words[:4])}'")
        if not words or section is None or section in SKIPPED_SECTIONS:
            continue
        if words[0] != "-":
            raise CannotRun(f"{path}: unparsed line in {section}: '{' '.join(words[:4])}'")
        if section == "COMPONENTS":
            component = read_component(words, design.dbu, path)
            design.components[component.name] = component
        elif section == "PINS":
            port = read_port(words, design.dbu)
            design.ports[port.name] = port
        elif section == "NETS":
            read_net(words, design)
        elif section == "SPECIALNETS":
            design.special_layers |= wire_layers(words)
        elif section == "BLOCKAGES":
            if len(words) > 1 and words[1] == "PLACEMENT":
                numbers = [float(w) / design.dbu for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) >= 4:
                    design.placement_blockages.append(tuple(numbers[:4]))
    raise CannotRun(f"{path}: no END DESIGN")


def read_row(words, dbu):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    try:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / dbu if len(words) > 11 else 0.0
    except (IndexError, ValueError):
        raise CannotRun(f"unparsed ROW '{' '.join(words)}'")
    return (x, y, count_x, step_x, count_y, words[2])


def read_component(words, dbu, path):
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            key = words[index]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                component.x = float(words[index + 2]) / dbu
                component.y = float(words[index + 3]) / dbu
                component.orient = words[index + 5]
                index += 6
                continue
            if key == "HALO":
                index += 1
                if words[index] == "SOFT":
                    index += 1
                component.halo = tuple(float(w) / dbu for w in words[index:index + 4])
                index += 4
                continue
            if key == "UNPLACED":
                component.status = key
        index += 1
    return component


def read_port(words, dbu):
    port = Port(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "DIRECTION":
                port.direction = words[index + 2]
            elif key == "USE":
                port.use = words[index + 2]
            elif key == "LAYER":
                port.layer = words[index + 2]
                numbers = [float(w) / dbu for w in words[index + 3:index + 12]
                           if re.fullmatch(r"-?\d+", w)]
                port.rect = tuple(numbers[:4])
            elif key in ("PLACED", "FIXED", "COVER"):
                port.x = float(words[index + 3]) / dbu
                port.y = float(words[index + 4]) / dbu
                port.placed = True
        index += 1
    return port


def wire_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD") or \
                (word == "+" and words[index + 1] in ("RECT", "POLYGON")):
            following = words[index + 1]
            if word == "+":
                following = words[index + 2] if index + 2 < len(words) else ""
            if re.fullmatch(r"M\d+|Pad", following):
                layers.add(following)
    return layers


def read_net(words, design):
    name = words[1]
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        terminals.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = terminals
    if "ROUTED" in words or "NEW" in words:
        design.net_layers |= wire_layers(words)


# Geometry

def placed_box(component, macros):
    macro = macros[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def port_box(port):
    if len(port.rect) == 4:
        return (port.x + port.rect[0], port.y + port.rect[1],
                port.x + port.rect[2], port.y + port.rect[3])
    return (port.x, port.y, port.x, port.y)


def port_edge(port, box):
    px0, py0, px1, py1 = port_box(port)
    x0, y0, x1, y1 = box
    distances = {"west": px0 - x0, "east": x1 - px1, "south": py0 - y0, "north": y1 - py1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1.0 else "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
         "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def placed_side(side, orient):
    """Side of the placed instance that a side of its master becomes."""
    vector = TURNS[orient](*SIDES[side])
    return next(name for name, direction in SIDES.items() if direction == vector)


def pin_edge(macro):
    """Side of a master that holds most of its signal pins, and the count there and in all."""
    counts = {}
    total = 0
    for info in macro.pins.values():
        if info["use"] in ("POWER", "GROUND") or not info["shapes"]:
            continue
        total += 1
        x0, y0, x1, y1 = info["shapes"][0]
        distances = {"west": x0, "east": macro.width - x1, "south": y0,
                     "north": macro.height - y1}
        side = min(distances, key=distances.get)
        if distances[side] <= 0.5:
            counts[side] = counts.get(side, 0) + 1
    if not counts:
        return None, 0, total
    side = max(counts, key=counts.get)
    return side, counts[side], total


def room_beyond(box, side, others, outer=None):
    """Free distance from one side of a box to the nearest of the other boxes that overlap the
    side's span, or to the outer boundary if one is given, with the name of what stands there
    (None for the boundary); None if nothing does."""
    x0, y0, x1, y1 = box
    if side == "west":
        found = [(x0 - b[2], name) for name, b in others
                 if b[2] <= x0 + 1e-6 and b[1] < y1 and y0 < b[3]]
        limit = None if outer is None else x0 - outer[0]
    elif side == "east":
        found = [(b[0] - x1, name) for name, b in others
                 if b[0] >= x1 - 1e-6 and b[1] < y1 and y0 < b[3]]
        limit = None if outer is None else outer[2] - x1
    elif side == "south":
        found = [(y0 - b[3], name) for name, b in others
                 if b[3] <= y0 + 1e-6 and b[0] < x1 and x0 < b[2]]
        limit = None if outer is None else y0 - outer[1]
    else:
        found = [(b[1] - y1, name) for name, b in others
                 if b[1] >= y1 - 1e-6 and b[0] < x1 and x0 < b[2]]
        limit = None if outer is None else outer[3] - y1
    if limit is not None:
        found.append((limit, None))
    return min(found, key=lambda item: item[0]) if found else None


# Rules

class Result:
    def __init__(self, quiet=False):
        self.failed = {}
        self.passed = []
        self.quiet = quiet

    def judge(self, rule, faults, summary):
        if faults:
            self.failed[rule] = faults
        else:
            self.passed.append(rule)
        if self.quiet:
            return
        print(f"{'FAIL' if faults else 'PASS'} {rule}: {summary}")
        for fault in faults[:20]:
            print(f"     {fault}")
        if len(faults) > 20:
            print(f"     and {len(faults) - 20} more")


def block_components(design, macros):
    return [c for c in design.components.values() if macros[c.master].cls == "BLOCK"]


def check_utilization(design, macros, settings, result):
    if not design.rows:
        result.judge("utilization", ["the design has no rows"], "no core")
        return
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    spare_area = 0.0
    for component in design.components.values():
        if component.master.startswith(FILLERS):
            continue
        macro = macros[component.master]
        area += macro.width * macro.height
        if component.name.startswith(SPARE_PREFIX):
            spare_area += macro.width * macro.height
    utilization = 100.0 * area / core_area
    without = 100.0 * (area - spare_area) / core_area
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"placed utilization {utilization:.1f}% is not within "
                      f"{UTILIZATION_TOLERANCE:g} points of {UTILIZATION:g}%")
    for file, number, value in settings.get("utilization", []):
        if abs(value - UTILIZATION) > 0.5:
            faults.append(f"{file}:{number}: floorplan utilization {value:g}% against {UTILIZATION:g}%")
    result.judge("utilization", faults, f"{utilization:.2f}% of a {core_area:.0f} um2 core, "
                 f"{without:.2f}% without the {spare_area:.2f} um2 of spare cells")


def check_die_sides(design, outline, result):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    faults = []
    for side, length in (("width", width), ("height", height)):
        if length > outline.die_side_max + 1e-6:
            faults.append(f"die {side} {length:.3f} um is over {outline.die_side_max:g} um")
    if outline.die_area_max is not None and width * height > outline.die_area_max:
        faults.append(f"die area {width * height:,.0f} um2 is over {outline.die_area_max:,.0f} um2")
    result.judge("die_sides", faults, f"die {width:.3f} x {height:.3f} um, "
                 f"{width * height:,.0f} um2")


def check_halos(design, macros, result):
    faults = []
    blocks = block_components(design, macros)
    for component in blocks:
        if component.halo and min(component.halo) > 0:
            continue
        box = placed_box(component, macros)
        ring = (box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5)
        if any(overlaps(ring, blockage) and not
               (blockage[0] >= box[0] and blockage[2] <= box[2] and blockage[1] >= box[1] and
                blockage[3] <= box[3]) for blockage in design.placement_blockages):
            continue
        faults.append(f"{component.name} ({component.master}) has no halo and no placement "
                      "blockage beside it")
    result.judge("halos", faults, f"{len(blocks)} macros")


def group_of(level, name):
    base = name.split("[")[0]
    if level == PARTITION:
        if base in ("core_clk", "rst_n"):
            return "clock"
        if base.startswith("rep_in_"):
            return "replica_in"
        if base.startswith("rep_out_"):
            return "replica_out"
        if base.startswith(("bc_", "srf_", "pk_", "ctl_", "scan_")):
            return "south"
        return None
    if base in ("core_clk", "core_rst_n"):
        return "clock"
    if base.startswith("smp_"):
        return "sample"
    if base.startswith("res_"):
        return "result"
    if base in ("host_clk", "host_rst_n") or base.startswith(("reg_", "scan_")):
        return "south"
    return None


def spine_and_channel(design, macros):
    slices = {c.name: placed_box(c, macros) for c in design.components.values()
              if c.master == PARTITION}
    if set(slices) != {f"u_slice{i}" for i in range(8)}:
        raise CannotRun(f"found partitions {sorted(slices)}, expected u_slice0 to u_slice7")
    spine = (max(slices[f"u_slice{i}"][3] for i in range(4, 8)),
             min(slices[f"u_slice{i}"][1] for i in range(4)))
    channel = (slices["u_slice6"][2], slices["u_slice5"][0])
    return slices, spine, channel


def is_register_input(name):
    return name.split("[")[0] in REGISTER_INPUTS


def port_rows(design, spine):
    """Rows outside the spine, that is the port rows."""
    return [row for row in design.rows if row[1] < spine[0] - 1e-6 or row[3] > spine[1] + 1e-6]


def register_buffers(design):
    """The single cell that each register port input drives, by port, or None."""
    buffers = {}
    for net, terminals in design.nets.items():
        ports = [pin for inst, pin in terminals if inst == "PIN" and is_register_input(pin)]
        cells = [inst for inst, pin in terminals if inst != "PIN"]
        for port in ports:
            if cells:
                buffers[port] = cells[0] if len(cells) == 1 else None
    return buffers


def inside(box, outer):
    return outer[0] - 1e-6 <= box[0] and box[2] <= outer[2] + 1e-6 and \
        outer[1] - 1e-6 <= box[1] and box[3] <= outer[3] + 1e-6


def check_pin_sides(design, macros, result):
    level = design.name
    faults = []
    die = design.die
    width = die[2] - die[0]
    signal_ports = [p for p in design.ports.values() if p.use not in ("POWER", "GROUND")]
    if level == TOP:
        _, spine, channel = spine_and_channel(design, macros)
    for port in signal_ports:
        if not port.placed:
            faults.append(f"{port.name} is not placed")
            continue
        group = group_of(level, port.name)
        edge = port_edge(port, die)
        box = port_box(port)
        middle_x = (box[0] + box[2]) / 2
        middle_y = (box[1] + box[3]) / 2
        if group is None:
            faults.append(f"{port.name} belongs to no port group")
        elif level == PARTITION:
            wanted = {"clock": "south", "south": "south", "replica_in": "west",
                      "replica_out": "east"}[group]
            if edge != wanted:
                faults.append(f"{port.name} is on the {edge} edge, not the {wanted}")
            elif group == "clock" and abs(middle_x - (die[0] + width / 2)) > CENTRE_REACH:
                faults.append(f"{port.name} is {middle_x - die[0] - width / 2:+.1f} um from the "
                              "centre of the south edge")
            elif group.startswith("replica") and middle_y - die[1] > CORNER_REACH:
                faults.append(f"{port.name} is {middle_y - die[1]:.1f} um above the south corner")
        else:
            wanted = {"clock": "south", "south": "south", "sample": "west",
                      "result": "east"}[group]
            if edge != wanted:
                faults.append(f"{port.name} is on the {edge} edge, not the {wanted}")
            elif group in ("sample", "result") and not spine[0] <= middle_y <= spine[1]:
                faults.append(f"{port.name} at y {middle_y:.2f} is outside the spine "
                              f"({spine[0]:.2f} to {spine[1]:.2f})")
            elif group in ("clock", "south") and not channel[0] <= middle_x <= channel[1]:
                faults.append(f"{port.name} at x {middle_x:.2f} is outside the channel between "
                              f"u_slice6 and u_slice5 ({channel[0]:.2f} to {channel[1]:.2f})")
            elif group == "clock" and abs(middle_x - (die[0] + width / 2)) > CENTRE_REACH:
                faults.append(f"{port.name} is {middle_x - die[0] - width / 2:+.1f} um from the "
                              "die centre")
    result.judge("pin_sides", faults, f"{len(signal_ports)} signal ports")


def check_orientation(design, macros, result):
    faults = []
    blocks = block_components(design, macros)
    if design.name == PARTITION:
        for component in blocks:
            if component.orient not in ("N", "FN"):
                faults.append(f"{component.name} ({component.master}) is "
                              f"{ORIENTATIONS.get(component.orient, component.orient)}, "
                              "not upright (R0 or MY)")
    else:
        slices, spine, _ = spine_and_channel(design, macros)
        for index in range(8):
            name = f"u_slice{index}"
            component = design.components[name]
            top_row = index < 4
            wanted = "N" if top_row else "S"
            if component.orient != wanted:
                faults.append(f"{name} is {ORIENTATIONS.get(component.orient, component.orient)}, "
                              f"not {ORIENTATIONS[wanted]}")
            box = slices[name]
            if top_row and box[1] < spine[1] - 0.01 or not top_row and box[3] > spine[0] + 0.01:
                faults.append(f"{name} is in the wrong row")
        top_order = sorted(range(4), key=lambda i: slices[f"u_slice{i}"][0])
        bottom_order = sorted(range(4, 8), key=lambda i: -slices[f"u_slice{i}"][0])
        if top_order != [0, 1, 2, 3]:
            faults.append(f"top row west to east is {top_order}, not u_slice0 to u_slice3")
        if bottom_order != [4, 5, 6, 7]:
            faults.append(f"bottom row east to west is {bottom_order}, not u_slice4 to u_slice7")
        for upper, lower in ((0, 7), (1, 6), (2, 5), (3, 4)):
            if abs(slices[f"u_slice{upper}"][0] - slices[f"u_slice{lower}"][0]) > 0.5:
                faults.append(f"u_slice{lower} is not under u_slice{upper}")
        for component in blocks:
            if component.master != PARTITION:
                faults.append(f"{component.name} ({component.master}) is a macro at the top")
    result.judge("orientation", faults, f"{len(blocks)} macros")


def check_pin_faces(design, macros, result):
    faults = []
    blocks = block_components(design, macros)
    boxes = [(c.name, placed_box(c, macros)) for c in blocks]
    narrowest = None
    for component in sorted(blocks, key=lambda c: c.name):
        macro = macros[component.master]
        side, count, total = pin_edge(macro)
        if side is None:
            faults.append(f"{component.name} ({component.master}) has no signal pin on an edge "
                          "in its LEF")
            continue
        if component.orient not in TURNS:
            faults.append(f"{component.name} has an unknown orientation {component.orient}")
            continue
        face = placed_side(side, component.orient)
        box = placed_box(component, macros)
        others = [(name, b) for name, b in boxes if name != component.name]
        room, facing = room_beyond(box, face, others, design.die)
        what = facing or f"the die's {face} edge"
        if room < MACRO_GAP_MIN - 1e-6:
            faults.append(f"{component.name} ({component.master}, "
                          f"{ORIENTATIONS[component.orient]}) turns its pin edge ({count} of "
                          f"{total} signal pins) {face}, {room:.2f} um from {what}, under "
                          f"{MACRO_GAP_MIN:g} um")
        elif narrowest is None or room < narrowest[0]:
            narrowest = (room, component.name, what)
    summary = f"{len(blocks)} macros"
    if narrowest:
        summary += (f", narrowest room before a pin edge {narrowest[0]:.2f} um ({narrowest[1]} "
                    f"to {narrowest[2]})")
    result.judge("pin_faces", faults, summary)


def trace_chains(design, macros, result, orders=None):
    level = design.name
    driver = {}
    readers = {}
    port_net = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net
                continue
            component = design.components.get(inst)
            if component is None:
                raise CannotRun(f"net {net} names an unknown instance {inst}")
            direction = macros[component.master].pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))

    def through(component, pin):
        """Output pin that a scan path leaves by when it enters at pin, or None."""
        master = component.master
        pins = macros[master].pins
        outputs = [p for p, info in pins.items() if info["direction"] == "OUTPUT"
                   and info["use"] == "SIGNAL"]
        inputs = [p for p, info in pins.items() if info["direction"] == "INPUT"
                  and info["use"] == "SIGNAL"]
        if len(outputs) == 1 and len(inputs) == 1:
            return outputs[0]
        if master.startswith(("DLL", "DHL")) and pin == "D":
            return "Q"
        return None

    def next_stops(net, seen):
        stops = []
        for inst, pin in readers.get(net, []):
            component = design.components[inst]
            pins = macros[component.master].pins
            if pin == "SI" and "SE" in pins:
                stops.append(("flop", inst))
            elif component.master == PARTITION and pin.startswith("scan_in"):
                stops.append(("partition", inst, pin))
            else:
                output = through(component, pin)
                if output is not None and inst not in seen:
                    seen.add(inst)
                    out_net = output_net.get((inst, output))
                    if out_net is not None:
                        stops.extend(next_stops(out_net, seen))
        for pin in ports_on.get(net, []):
            if pin.startswith("scan_out"):
                stops.append(("port", pin))
        return stops

    output_net = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst != "PIN":
                output_net[(inst, pin)] = net
    ports_on = {}
    for pin, net in port_net.items():
        ports_on.setdefault(net, []).append(pin)

    faults = []
    lengths = []
    chained = set()
    for scan_in, scan_out in CHAINS[level]:
        net = port_net.get(scan_in)
        if net is None:
            faults.append(f"{scan_in} drives nothing")
            continue
        length = 0
        visited = set()
        while True:
            stops = [s for s in next_stops(net, set()) if not (s[0] == "port" and s[1] == scan_in)]
            flops = [s for s in stops if s[0] == "flop"]
            outs = [s for s in stops if s[0] == "port"]
            if len(flops) + len(outs) != 1:
                names = ", ".join(s[1] for s in stops) or "nothing"
                faults.append(f"chain from {scan_in} breaks after {length} flops at net {net} "
                              f"(reaches {names})")
                break
            if outs:
                if outs[0][1] != scan_out:
                    faults.append(f"chain from {scan_in} ends at {outs[0][1]}, not {scan_out}")
                else:
                    lengths.append(length)
                break
            inst = flops[0][1]
            if inst in visited:
                faults.append(f"chain from {scan_in} loops at {inst}")
                break
            visited.add(inst)
            chained.add(inst)
            if orders is not None:
                orders.setdefault(scan_in, []).append(inst)
            length += 1
            component = design.components[inst]
            outputs = [p for p, info in macros[component.master].pins.items()
                       if info["direction"] == "OUTPUT" and (inst, p) in output_net]
            if len(outputs) != 1:
                faults.append(f"scan flop {inst} has {len(outputs)} connected outputs")
                break
            net = output_net[(inst, outputs[0])]

    if level == TOP:
        for index in range(8):
            for bit in range(PARTITION_CHAINS):
                chain = 2 * index + bit
                inst = f"u_slice{index}"
                net = port_net.get(f"scan_in[{chain}]")
                stops = next_stops(net, set()) if net else []
                if ("partition", inst, f"scan_in[{bit}]") not in stops:
                    faults.append(f"scan_in[{chain}] does not reach {inst}/scan_in[{bit}]")
                net = output_net.get((inst, f"scan_out[{bit}]"))
                stops = next_stops(net, set()) if net else []
                if ("port", f"scan_out[{chain}]") not in stops:
                    faults.append(f"{inst}/scan_out[{bit}] does not reach scan_out[{chain}]")

    if len(lengths) == len(CHAINS[level]) and lengths:
        longest, shortest = max(lengths), min(lengths)
        if longest == 0 or (longest - shortest) > CHAIN_BALANCE * longest:
            faults.append(f"chain lengths {lengths} are not balanced within "
                          f"{100 * CHAIN_BALANCE:g}%")
    summary = f"{len(lengths)} of {len(CHAINS[level])} chains traced, lengths {lengths}"
    result.judge("scan_chains", faults, summary)
    return chained


def check_routing_layers(design, layers, settings, result):
    level = design.name
    top_signal = layers.index(TOP_SIGNAL_LAYER[level])
    top_supply = layers.index(TOP_SUPPLY_LAYER[level])
    faults = []
    found = settings.get("signal_layers", [])
    if not found:
        faults.append(f"no set_routing_layers or set_layout_rules in the flow of {level}")
    for file, number, high in found:
        if high not in layers or layers.index(high) > top_signal:
            faults.append(f"{file}:{number}: signals routed up to {high}, above "
                          f"{TOP_SIGNAL_LAYER[level]}")
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND") or not port.layer:
            continue
        if port.layer not in layers or layers.index(port.layer) > top_signal:
            faults.append(f"port {port.name} is on {port.layer}")
    for layer in sorted(design.net_layers):
        if layer not in layers or layers.index(layer) > top_signal:
            faults.append(f"signal wires on {layer}")
    for layer in sorted(design.special_layers):
        if layer not in layers or layers.index(layer) > top_supply:
            faults.append(f"supply wires on {layer}")
    if level == TOP:
        for layer in MESH_LAYERS:
            if layer not in design.special_layers:
                faults.append(f"no supply mesh on {layer}")
    summary = (f"signals up to {TOP_SIGNAL_LAYER[level]}, supply on "
               f"{', '.join(sorted(design.special_layers, key=layers.index)) or 'nothing'}")
    result.judge("routing_layers", faults, summary)


def check_channels(design, macros, result):
    faults = []
    if design.name == TOP:
        slices, spine, _ = spine_and_channel(design, macros)
        rows = port_rows(design, spine)
        buffers = set(name for name in register_buffers(design).values() if name)
        widths = []
        for row in ((0, 1, 2, 3), (7, 6, 5, 4)):
            for west, east in zip(row, row[1:]):
                a, b = slices[f"u_slice{west}"], slices[f"u_slice{east}"]
                width = b[0] - a[2]
                widths.append(width)
                if width > CHANNEL_MAX + 1e-6 or width < 0:
                    faults.append(f"channel u_slice{west} to u_slice{east} is {width:.3f} um")
                channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                for component in design.components.values():
                    macro = macros[component.master]
                    if not (macro.cls.startswith("CORE") and component.status and
                            component.status != "UNPLACED"):
                        continue
                    box = placed_box(component, macros)
                    if not overlaps(box, channel):
                        continue
                    if not any(inside(box, row) for row in rows):
                        faults.append(f"{component.name} stands in the channel u_slice{west} to "
                                      f"u_slice{east}")
                    elif component.master != END_CAP and component.name not in buffers:
                        faults.append(f"{component.name} ({component.master}) stands in the port "
                                      "rows, which hold only end caps and register port buffers")
        summary = f"widths {', '.join(f'{w:.2f}' for w in widths)} um"
    else:
        core = core_box(design)
        boxes = [(c.name, placed_box(c, macros)) for c in block_components(design, macros)]
        for name, box in boxes:
            others = [(other, b) for other, b in boxes if other != name]
            for side in ("west", "east", "south", "north"):
                # Below the lowest macro of a column lies the lane row, whose cells reach its
                # halo, so only a macro counts there.
                room = room_beyond(box, side, others, None if side == "south" else core)
                if room is None:
                    continue
                gap = room[0]
                if 0.1 < gap < MACRO_GAP_MIN:
                    faults.append(f"{name} leaves {gap:.2f} um on its {side} side, neither "
                                  f"zero nor {MACRO_GAP_MIN:g} um")
        summary = f"gaps beside {len(boxes)} macros"
    result.judge("channels", faults, summary)


def core_box(design):
    if not design.rows:
        return design.die
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def check_port_rows(design, macros, result):
    _, spine, channel = spine_and_channel(design, macros)
    rows = port_rows(design, spine)
    faults = []
    row_height = min((row[3] - row[1] for row in design.rows), default=0.0)
    south = design.die[1] + (PORT_ROWS_MAX + 1) * row_height
    for row in rows:
        if not (channel[0] - 1e-6 <= row[0] and row[2] <= channel[1] + 1e-6):
            faults.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) lies outside the channel between "
                          f"u_slice6 and u_slice5 ({channel[0]:.2f} to {channel[1]:.2f})")
        elif row[3] > south + 1e-6:
            faults.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) reaches {row[3]:.3f} um, over "
                          f"{PORT_ROWS_MAX} rows from the south edge")
    if len(rows) > PORT_ROWS_MAX:
        faults.append(f"{len(rows)} rows outside the spine, more than {PORT_ROWS_MAX}")

    inputs = [p for p in design.ports.values() if is_register_input(p.name)]
    if not inputs:
        faults.append("no register port inputs found")
    buffers = register_buffers(design)
    farthest = (0.0, "")
    unread = 0
    for port in sorted(inputs, key=lambda p: p.name):
        name = buffers.get(port.name)
        if port.name not in buffers:
            unread += 1
            continue
        if name is None:
            faults.append(f"{port.name} drives more than one cell, not a buffer of its own")
            continue
        component = design.components.get(name)
        if component is None:
            raise CannotRun(f"net of {port.name} names an unknown instance {name}")
        box = placed_box(component, macros)
        pin = port_box(port)
        distance = abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2) + \
            abs((box[1] + box[3]) / 2 - (pin[1] + pin[3]) / 2)
        if not any(inside(box, row) for row in rows):
            faults.append(f"buffer {name} of {port.name} at ({component.x:.3f}, {component.y:.3f}) "
                          "stands outside the port rows")
        elif distance > PORT_REACH:
            faults.append(f"buffer {name} of {port.name} is {distance:.2f} um from its pin, over "
                          f"{PORT_REACH:g} um")
        elif distance > farthest[0]:
            farthest = (distance, port.name)
    summary = (f"{len(rows)} rows outside the spine, {len(inputs)} register port inputs "
               f"({unread} read by nothing)")
    if farthest[1]:
        summary += f", farthest buffer {farthest[0]:.2f} um from its pin ({farthest[1]})"
    result.judge("port_rows", faults, summary)


def top_utilization(design, macros):
    """Cell area over the area of the spine's rows and of the port rows, in percent."""
    _, spine, _ = spine_and_channel(design, macros)
    extra = port_rows(design, spine)
    groups = {"spine": [r for r in design.rows if r not in extra], "port rows": extra}
    figures = []
    for label, rows in groups.items():
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
        cells = 0.0
        for component in design.components.values():
            macro = macros[component.master]
            if not macro.cls.startswith("CORE") or component.master.startswith(FILLERS) or \
                    component.status in ("", "UNPLACED"):
                continue
            box = placed_box(component, macros)
            if any(inside(box, row) for row in rows):
                cells += macro.width * macro.height
        figures.append(f"{label} {100.0 * cells / area:.2f}% of {area:.1f} um2" if area else
                       f"no {label}")
    return ", ".join(figures)


# Spare cells

def spare_clusters(design):
    """Spare instances by cluster, and the spare names that fit no cluster."""
    clusters = {}
    strays = []
    for component in design.components.values():
        if not component.name.startswith(SPARE_PREFIX):
            continue
        match = re.match(re.escape(SPARE_PREFIX) + rf"(c\d+|{HOST_CLUSTER})_\w+$", component.name)
        if match:
            clusters.setdefault(match.group(1), []).append(component)
        else:
            strays.append(component.name)
    return clusters, strays


def centre(component, macros):
    box = placed_box(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spare_cells(design, macros, outline, result):
    clusters, strays = spare_clusters(design)
    host = clusters.pop(HOST_CLUSTER, [])
    faults = [f"{name} belongs to no cluster" for name in sorted(strays)]
    faults += [f"net {name} shares its name with a spare cell" for name in sorted(design.nets)
               if name.startswith(SPARE_PREFIX) and name in design.components]
    wanted = outline.spare_clusters.get(design.name)
    if wanted is None:
        faults.append(f"no planned count of spare clusters for {design.name} in this outline "
                      "(SQUARE_SPARE_CLUSTERS)")
    elif len(clusters) != wanted:
        faults.append(f"{len(clusters)} spare clusters, not {wanted}")
    for cluster, members in sorted(clusters.items()):
        found = {}
        for component in members:
            found[component.master] = found.get(component.master, 0) + 1
        for master in sorted(set(found) | set(SPARE_MIX)):
            if found.get(master, 0) != SPARE_MIX.get(master, 0):
                faults.append(f"{SPARE_PREFIX}{cluster} has {found.get(master, 0)} {master}, "
                              f"not {SPARE_MIX.get(master, 0)}")
    spare_area = 0.0
    cell_area = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if macro.cls.startswith("CORE") and not component.master.startswith(FILLERS):
            cell_area += macro.width * macro.height
            if component.name.startswith(SPARE_PREFIX):
                spare_area += macro.width * macro.height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    cells = sum(len(members) for members in clusters.values()) + len(host)
    result.judge("spare_cells", faults, f"{len(clusters)} clusters"
                 f"{' and the host cluster' if host else ''}, {cells} cells, "
                 f"{spare_area:.2f} um2, {share:.2f}% of the cell area")


def check_spare_reach(design, macros, result):
    kinds = {master: [] for master in SPARE_MIX}
    registers = []
    for component in design.components.values():
        if component.name.startswith(SPARE_PREFIX):
            if component.master in kinds:
                kinds[component.master].append(centre(component, macros))
        elif REGISTER.match(component.master):
            registers.append((component.name, centre(component, macros)))
    faults = []
    farthest = (0.0, "", "")
    for name, (x, y) in registers:
        for master, places in kinds.items():
            distance = min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))
            if distance > SPARE_REACH:
                faults.append(f"{name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the "
                              f"nearest spare {master}")
            elif distance > farthest[0]:
                farthest = (distance, name, master)
    if not registers:
        faults.append("no registers found")
    summary = f"{len(registers)} registers, reach {SPARE_REACH:g} um"
    if farthest[1]:
        summary += f", farthest {farthest[0]:.1f} um ({farthest[1]} to its nearest {farthest[2]})"
    result.judge("spare_reach", faults, summary)


def check_spare_pins(design, macros, result):
    clusters, _ = spare_clusters(design)
    net_of = {}
    loads = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            component = design.components.get(inst)
            if component is None:
                raise CannotRun(f"net {net} names an unknown instance {inst}")
            direction = macros[component.master].pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
        for inst, pin in terminals:
            if inst == "PIN" and design.ports.get(pin, Port(pin)).direction == "OUTPUT":
                loads.setdefault(net, []).append((inst, pin))
            elif inst == "PIN":
                drivers.setdefault(net, []).append((inst, pin))
    chained = trace_chains(design, macros, Result(quiet=True)) if design.name in CHAINS else set()

    faults = []
    for cluster, members in sorted(clusters.items()):
        names = {component.name for component in members}
        ties = [c for c in members if c.master == SPARE_TIE_LOW]
        tie_net = None
        if len(ties) == 1:
            outputs = [p for p, info in macros[ties[0].master].pins.items()
                       if info["direction"] == "OUTPUT"]
            tie_net = net_of.get((ties[0].name, outputs[0])) if outputs else None
        if tie_net is None:
            faults.append(f"{SPARE_PREFIX}{cluster} has no tie-low net")
        else:
            if not tie_net.startswith(SPARE_PREFIX):
                faults.append(f"tie net {tie_net} of {SPARE_PREFIX}{cluster} lacks the prefix "
                              f"{SPARE_PREFIX}")
            if len(drivers.get(tie_net, [])) != 1:
                faults.append(f"tie net {tie_net} has {len(drivers.get(tie_net, []))} drivers")
            for inst, pin in loads.get(tie_net, []):
                if inst not in names:
                    faults.append(f"tie net {tie_net} reaches {inst}/{pin} outside its cluster")
        for component in sorted(members, key=lambda c: c.name):
            flop = component.master == SPARE_FLOP
            for pin, info in sorted(macros[component.master].pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((component.name, pin))
                where = f"{component.name}/{pin}"
                if info["direction"] == "OUTPUT":
                    if flop and pin == SPARE_FLOP_OUTPUT:
                        if component.name not in chained:
                            faults.append(f"{component.name} is on no scan chain")
                    elif component.master == SPARE_TIE_LOW:
                        continue
                    elif net is not None and loads.get(net):
                        first = loads[net][0]
                        faults.append(f"{where} drives {first[0]}/{first[1]}, not nothing")
                elif flop and pin in SPARE_FLOP_LIVE_INPUTS:
                    if net is None or net == tie_net:
                        faults.append(f"{where} is on {net or 'no net'}, not a live net")
                elif net is None or net != tie_net:
                    faults.append(f"{where} is on {net or 'no net'}, not the tie-low net")
    result.judge("spare_pins", faults, f"tie-low inputs, open outputs and live flop pins of "
                 f"{len(clusters)} clusters")


def check_spare_placement(design, macros, result):
    faults = []
    spares = [c for c in design.components.values() if c.name.startswith(SPARE_PREFIX)]
    rows = design.row_sites
    for component in sorted(spares, key=lambda c: c.name):
        if component.status != "FIXED":
            faults.append(f"{component.name} is {component.status or 'unplaced'}, not FIXED")
            continue
        box = placed_box(component, macros)
        legal = False
        for x0, y0, x1, y1, step in rows:
            if abs(box[1] - y0) < 1e-4 and x0 - 1e-4 <= box[0] and box[2] <= x1 + 1e-4 and \
                    abs(round((box[0] - x0) / step) * step - (box[0] - x0)) < 1e-4:
                legal = True
                break
        if not legal:
            faults.append(f"{component.name} at ({component.x:.3f}, {component.y:.3f}) is not on "
                          "a row site")
    result.judge("spare_placement", faults, f"{len(spares)} spare cells, fixed on row sites")


def clock_root(name, net_of, drivers, design, macros):
    """Port that reaches an instance's clock pin through buffers, inverters and clock gates, and
    whether a clock gate lies on the way."""
    gated = False
    net = net_of.get((name, "CLK"))
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        inst, pin = driver
        if inst == "PIN":
            return pin, gated
        master = design.components[inst].master
        if master.startswith("ICG"):
            gated = True
            net = net_of.get((inst, "CLK"))
            continue
        inputs = [p for p, info in macros[master].pins.items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            return None, gated
        net = net_of.get((inst, inputs[0]))
    return None, gated


def check_host_spares(design, macros, result):
    clusters, _ = spare_clusters(design)
    members = clusters.get(HOST_CLUSTER, [])
    if design.name != TOP:
        faults = [f"{c.name} stands in {design.name}, which has no host clock" for c in members]
        result.judge("host_spares", faults, f"no host clock in {design.name}")
        return

    net_of = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design.ports.get(pin, Port(pin)).direction == "INPUT":
                    drivers[net] = (inst, pin)
                continue
            component = design.components.get(inst)
            if component is None:
                raise CannotRun(f"net {net} names an unknown instance {inst}")
            if macros[component.master].pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)

    faults = []
    if not members:
        faults.append(f"no {SPARE_PREFIX}{HOST_CLUSTER} cluster")
    found = {}
    for component in members:
        found[component.master] = found.get(component.master, 0) + 1
    if members:
        for master in sorted(set(found) | set(HOST_MIX)):
            if found.get(master, 0) != HOST_MIX.get(master, 0):
                faults.append(f"{SPARE_PREFIX}{HOST_CLUSTER} has {found.get(master, 0)} {master}, "
                              f"not {HOST_MIX.get(master, 0)}")

    # clocks of the host spares and of the register port's host side
    spares = sorted(c.name for c in members if c.master == SPARE_FLOP)
    port_flops = []
    for component in design.components.values():
        if component.name.startswith(SPARE_PREFIX) or not REGISTER.match(component.master):
            continue
        if clock_root(component.name, net_of, drivers, design, macros)[0] == HOST_CLOCK:
            port_flops.append(centre(component, macros))
    for name in spares:
        root, gated = clock_root(name, net_of, drivers, design, macros)
        if root != HOST_CLOCK:
            faults.append(f"{name} is clocked from {root or 'no port'}, not {HOST_CLOCK}")
        elif gated:
            faults.append(f"{name} is behind a clock gate on {HOST_CLOCK}")

    # place on the last chain: its trailing run of host-clock flops
    orders = {}
    trace_chains(design, macros, Result(quiet=True), orders)
    order = orders.get(HOST_CHAIN, [])
    segment = []
    for name in reversed(order):
        if clock_root(name, net_of, drivers, design, macros)[0] != HOST_CLOCK:
            break
        segment.append(name)
    for name in spares:
        if name not in order:
            faults.append(f"{name} is not on the chain from {HOST_CHAIN}")
        elif name not in segment:
            faults.append(f"{name} is on the chain from {HOST_CHAIN} ahead of its host segment")

    # distance from the register port's host flops
    if not port_flops:
        faults.append(f"no register on {HOST_CLOCK} outside the spares")
    else:
        middle = (sorted(x for x, _ in port_flops)[len(port_flops) // 2],
                  sorted(y for _, y in port_flops)[len(port_flops) // 2])
        for name in spares:
            x, y = centre(design.components[name], macros)
            distance = abs(x - middle[0]) + abs(y - middle[1])
            if distance > HOST_REACH:
                faults.append(f"{name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the median "
                              f"of the register port's host flops ({middle[0]:.1f}, {middle[1]:.1f})")
    summary = (f"{len(spares)} host spare flops, {len(segment)} flops in the host "
               f"segment of the chain from {HOST_CHAIN}, {len(port_flops)} other registers on "
               f"{HOST_CLOCK}")
    result.judge("host_spares", faults, summary)


# Outline of the DEF

def check_outline(design, macros, name, outline):
    """Refuse a DEF whose partitions lie outside the outline's size band."""
    if design.name == PARTITION:
        sizes = {PARTITION: (design.die[2] - design.die[0], design.die[3] - design.die[1])}
    else:
        sizes = {c.name: (macros[c.master].width, macros[c.master].height)
                 for c in design.components.values() if c.master == PARTITION}
    low_width, high_width = outline.partition_width
    low_height, high_height = outline.partition_height
    for what, (width, height) in sorted(sizes.items()):
        if not (low_width <= width <= high_width and low_height <= height <= high_height):
            raise CannotRun(f"{what} is {width:.3f} x {height:.3f} um, outside the {name} "
                            f"outline's partition band ({low_width:g} to {high_width:g} by "
                            f"{low_height:g} to {high_height:g} um)")


# Flow settings

def read_settings(level, flow_dirs):
    settings = {"signal_layers": [], "utilization": []}
    files = []
    for folder in flow_dirs:
        files += sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not files:
        raise CannotRun(f"no flow scripts in {', '.join(flow_dirs)}")
    for file in files:
        for number, line in enumerate(open(file), 1):
            code = line.split("#", 1)[0]
            match = re.search(r"set_routing_layers\b.*-signal\s+\S*?-(M\d+)", code)
            if match:
                settings["signal_layers"].append((file, number, match.group(1)))
            match = re.search(r"set_layout_rules\s+\{?\s*\S*?-(M\d+)", code)
            if match and "proc" not in code:
                settings["signal_layers"].append((file, number, match.group(1)))
            match = re.search(r"initialize_floorplan\b.*-utilization\s+([\d.]+)", code)
            if match:
                settings["utilization"].append((file, number, float(match.group(1))))
    return settings


def default_lefs(level, outline):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
             for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef")
             for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64")]
    if level == TOP:
        for candidate in (os.path.join(ROOT, path) for path in outline.partition_lefs):
            if os.path.exists(candidate):
                lefs.append(candidate)
                break
    return lefs


RULES = ("utilization", "die_sides", "halos", "pin_sides", "orientation", "pin_faces",
         "scan_chains", "routing_layers", "channels", "port_rows", "spare_cells", "spare_reach",
         "spare_pins", "spare_placement", "host_spares")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of lag_slice or fundao_caf")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file, after those of the kit (repeatable)")
    parser.add_argument("--no-kit-lef", action="store_true",
                        help="read only the LEF files given")
    parser.add_argument("--flow", action="append", default=[],
                        help="folder of the level's flow scripts (default flow/common and "
                             "flow/LEVEL)")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="base",
                        help="outline the DEF belongs to (default base)")
    parser.add_argument("--only", default="", help="comma-separated rules to run")
    args = parser.parse_args()

    result = Result()
    try:
        design = read_def(args.def_file)
        if design.name not in (PARTITION, TOP):
            raise CannotRun(f"design {design.name!r} is neither {PARTITION} nor {TOP}")
        macros, layers, sites = {}, [], {}
        outline = OUTLINES[args.outline]
        lefs = ([] if args.no_kit_lef else default_lefs(design.name, outline)) + args.lef
        for lef in lefs:
            read_lef(lef, macros, layers, sites)
        rows = []
        for x, y, count_x, step_x, count_y, site in design.rows:
            if site not in sites:
                raise CannotRun(f"no LEF for site {site}")
            rows.append((x, y, x + count_x * step_x, y + count_y * sites[site]))
            design.row_sites.append((x, y, x + count_x * step_x, y + count_y * sites[site], step_x))
        design.rows = rows
        if not layers:
            raise CannotRun("no routing layers in the LEF files")
        missing = sorted({c.master for c in design.components.values()} - set(macros))
        if missing:
            raise CannotRun(f"no LEF for {', '.join(missing[:5])}")
        check_outline(design, macros, args.outline, outline)
        flow_dirs = args.flow or [os.path.join(ROOT, "flow", "common"),
                                  os.path.join(ROOT, "flow", design.name)]
        settings = read_settings(design.name, flow_dirs)
        rules = [r for r in args.only.split(",") if r] or list(RULES)
        unknown = set(rules) - set(RULES)
        if unknown:
            raise CannotRun(f"unknown rules {', '.join(sorted(unknown))}")

        shape = "" if args.outline == "base" else f" ({args.outline} outline)"
        print(f"check_floorplan: {design.name} from {args.def_file}{shape}")
        for rule in rules:
            if rule == "utilization":
                if design.name == PARTITION:
                    check_utilization(design, macros, settings, result)
                else:
                    print(f"SKIP utilization: judged at the partition; cells over their rows, "
                          f"{top_utilization(design, macros)}")
            elif rule == "die_sides":
                width = design.die[2] - design.die[0]
                height = design.die[3] - design.die[1]
                if design.name == PARTITION:
                    print(f"SKIP die_sides: a limit of the top's die; the partition is "
                          f"{width:.3f} x {height:.3f} um")
                elif outline.die_side_max is None:
                    print(f"SKIP die_sides: the {args.outline} outline sets no side limit; its "
                          f"die is {width:.3f} x {height:.3f} um")
                else:
                    check_die_sides(design, outline, result)
            elif rule == "halos":
                check_halos(design, macros, result)
            elif rule == "pin_sides":
                check_pin_sides(design, macros, result)
            elif rule == "orientation":
                check_orientation(design, macros, result)
            elif rule == "pin_faces":
                check_pin_faces(design, macros, result)
            elif rule == "scan_chains":
                trace_chains(design, macros, result)
            elif rule == "routing_layers":
                check_routing_layers(design, layers, settings, result)
            elif rule == "channels":
                check_channels(design, macros, result)
            elif rule == "port_rows":
                if design.name == TOP:
                    check_port_rows(design, macros, result)
                else:
                    print("SKIP port_rows: the partition's rows fill its core")
            elif rule == "spare_cells":
                check_spare_cells(design, macros, outline, result)
            elif rule == "spare_reach":
                check_spare_reach(design, macros, result)
            elif rule == "spare_pins":
                check_spare_pins(design, macros, result)
            elif rule == "spare_placement":
                check_spare_placement(design, macros, result)
            elif rule == "host_spares":
                check_host_spares(design, macros, result)
    except CannotRun as error:
        print(f"FAIL check: cannot run: {error}")
        return 2

    if result.failed:
        print(f"check_floorplan: {design.name} FAILED {', '.join(result.failed)}")
        return 1
    print(f"check_floorplan: {design.name} passed {len(result.passed)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
