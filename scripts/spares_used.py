"""List of spare cells in use"""

import csv
import re

HEADER = ["spare", "master", "island", "function", "pins"]
SPARE_NAME = re.compile(r"^spare_island(\d+)_\w+$")
PIN = re.compile(r"^(\w+)=(\S+)$")


def plain(name):
    """Drop the escapes that a netlist, a DEF or the database put into a name."""
    return name.replace("\\", "").strip()


def register_base(name):
    """Name a netlist flop by its register: no escapes and no suffix from synthesis."""
    return plain(name).split("$", 1)[0]


class SpareUse:
    def __init__(self, name, master, island, function, pins):
        self.name = name
        self.master = master
        self.island = island
        self.function = function
        self.pins = pins

    @property
    def register(self):
        return self.function[len("register "):] if self.function.startswith("register ") else None


def read_spares_used(path):
    """Read the list; raise ValueError on the first line that does not parse."""
    uses = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        raise ValueError(f"{path}: the first line must be {','.join(HEADER)}")
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(HEADER):
            raise ValueError(f"{path} line {number}: {len(row)} fields where {len(HEADER)} were expected")
        name, master, island, function, pin_text = (field.strip() for field in row)
        match = SPARE_NAME.match(name)
        if not match:
            raise ValueError(f"{path} line {number}: {name} is not a spare cell name")
        if not island.isdigit() or int(island) != int(match.group(1)):
            raise ValueError(f"{path} line {number}: island {island} does not match {name}")
        if not re.match(r"^(register|term) \S", function):
            raise ValueError(f"{path} line {number}: function {function!r} is neither 'register NAME' nor 'term TEXT'")
        if function.startswith("register ") and not master.startswith("SDF"):
            raise ValueError(f"{path} line {number}: {name} implements a register but is a {master}")
        pins = {}
        for word in pin_text.split():
            pin = PIN.match(word)
            if not pin or pin.group(1) in pins:
                raise ValueError(f"{path} line {number}: pin connection {word!r} does not parse or repeats")
            pins[pin.group(1)] = plain(pin.group(2))
        if not pins:
            raise ValueError(f"{path} line {number}: {name} lists no pins")
        if name in uses:
            raise ValueError(f"{path} line {number}: {name} is listed twice")
        uses[name] = SpareUse(name, master, int(island), function, pins)
    if not uses:
        raise ValueError(f"{path}: no spare listed")
    return uses


def read_joins(path):
    """Read the lines of a stitching record that join a spare flop to a chain."""
    joins = {}
    pattern = re.compile(r"^scan: chain (\d+) joins (\S+) after (\S+)$")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            joins[plain(match.group(2))] = (int(match.group(1)), plain(match.group(3)))
    return joins
