"""Build folders of the outline that CAF_OUTLINE names, from its settings file in flow/outlines."""

import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "outlines"
FOLDERS = ("partition_build", "top_build")


class OutlineError(Exception):
    pass


class Outline:
    def __init__(self, name, partition, top):
        self.name = name
        self.partition = partition
        self.top = top
        # The base keeps release 2.0's folders, a derivative has its own beside them.
        self.suffix = "" if name == "base" else f"_{name}"
        self.handoff = f"handoff{self.suffix}"

    def build(self, *parts):
        return ROOT / "build" / pathlib.Path(*parts)

    @property
    def partition_dir(self):
        return self.build(self.partition)

    @property
    def top_dir(self):
        return self.build(self.top)

    @property
    def handoff_dir(self):
        return self.build(self.handoff)


def load(name=None):
    """The outline NAME, or the one CAF_OUTLINE names (base when it is unset or empty), as the flow
    picks it."""
    name = name or os.environ.get("CAF_OUTLINE") or "base"
    path = SETTINGS / f"{name}.tcl"
    try:
        text = path.read_text()
    except OSError:
        raise OutlineError(f"no outline settings {path.relative_to(ROOT)} for outline '{name}'")
    values = {}
    for key in FOLDERS:
        found = re.findall(rf"^\s*set outline\({key}\)\s+(\w+)\s*$", text, re.M)
        if len(found) != 1:
            raise OutlineError(f"{path.relative_to(ROOT)} sets outline({key}) {len(found)} times, not once")
        values[key] = found[0]
    return Outline(name, values["partition_build"], values["top_build"])
