"""Cells of gate-level netlists, with their LEF class and area from the kit."""

import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import outline  # noqa: E402
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}

# Fillers, decaps and taps carry no logic and are left out of every count.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}


def cannot_run(reason):
    print(f"FAIL: cannot run, {reason}")
    sys.exit(2)


def outline_layouts():
    """Final netlists of the top and the partition of the outline that CAF_OUTLINE names, and each
    level's placed layout by module."""
    try:
        layout = outline.load()
    except outline.OutlineError as error:
        cannot_run(str(error))
    netlists = [layout.top_dir / "final.v", layout.partition_dir / "lag_slice.v"]
    placed = {"fundao_caf": layout.top_dir / "place.def", "lag_slice": layout.partition_dir / "place.def"}
    return netlists, placed


def platform_dir():
    path = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return pathlib.Path(path)


def kit_masters():
    """{master: (LEF class, area in um2)} of the kit's cells of every threshold and of the macros."""
    lef_dir = platform_dir() / "lef"
    files = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fake*.lef"))
    if not files:
        cannot_run(f"no cell LEF under {lef_dir}")
    masters = {}
    for path in files:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                kind = None
                area = None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                area = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                if kind is None or area is None:
                    cannot_run(f"no CLASS or SIZE for {name} in {path}")
                masters[name] = (kind, area)
                name = None
    return masters


def read_modules(paths):
    """{module: [(instance, master), ...]} of every module in the netlists."""
    modules = {}
    for path in paths:
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            cannot_run(str(error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "endmodule":
                module = None
                words = words[1:]
                if not words:
                    continue
            if words[0] == "module":
                module = re.match(r"\\?[^\s(]+", words[1])[0]
                if module in modules:
                    cannot_run(f"module {module} is defined twice")
                modules[module] = []
                continue
            if module is None:
                cannot_run(f"statement outside a module in {path}: {statement.strip()[:60]}")
            if words[0] in KEYWORDS:
                continue
            found = re.match(r"\s*([\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
            if not found:
                cannot_run(f"unparsed statement in {module} of {path}: {statement.strip()[:60]}")
            modules[module].append((found[2].lstrip("\\"), found[1]))
    if not modules:
        cannot_run(f"no module in {' '.join(map(str, paths))}")
    return modules


def root_module(modules):
    used = {master for cells in modules.values() for _, master in cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        cannot_run(f"expected one top module, found {', '.join(roots) or 'none'}")
    return roots[0]


def logic_cells(modules, masters):
    """{module: [(instance, master, area)]} of the standard cells that carry logic, submodule
    instances as {module: {submodule: copies}}."""
    cells = {}
    children = {}
    for module, instances in modules.items():
        cells[module] = []
        children[module] = {}
        for instance, master in instances:
            if master in modules:
                children[module][master] = children[module].get(master, 0) + 1
            elif master not in masters:
                cannot_run(f"{module}/{instance} is a {master}, which is neither a kit cell nor a given module")
            else:
                kind, area = masters[master]
                if kind == "BLOCK" or kind in PHYSICAL_CLASSES:
                    continue
                if not THRESHOLD.search(master):
                    cannot_run(f"{module}/{instance}: no threshold in the name {master}")
                cells[module].append((instance, master, area))
    return cells, children


def copies(module, children):
    """{module: copies} below and including module."""
    found = {module: 1}
    for child, count in children[module].items():
        for name, number in copies(child, children).items():
            found[name] = found.get(name, 0) + count * number
    return found


def def_components(path):
    """Instance names in the COMPONENTS section of a DEF."""
    names = set()
    inside = False
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        cannot_run(str(error))
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return names
        elif inside and words[:1] == ["-"] and len(words) > 2:
            names.add(words[1].replace("\\", ""))
    cannot_run(f"no COMPONENTS section in {path}")
