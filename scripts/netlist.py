"""Flat netlist reader"""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")


def clean(net):
    return net.strip()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "endmodule", "module", "inout")):
                continue
            match = ASSIGN.match(statement)
            if match:
                target, source = clean(match.group(1)), clean(match.group(2))
                self.assigns[target] = source
                self.loads.setdefault(source, []).append(("assign", target))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, ports = match.groups()
            name = clean(name)
            self.cells[name] = cell
            connections = {}
            for pin, net in CONNECTION.findall(ports):
                net = clean(net)
                if not net or net.startswith("{"):
                    continue
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = connections

    def cell_of(self, name):
        return self.cells.get(name, "")


def clock_port(design, net, ports=("clk_core", "clk_fab")):
    """Follow a clock net back through buffers, inverters and clock gates to its port, or return None."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ports:
            return net
        if net in design.assigns:
            net = design.assigns[net]
            continue
        driver = design.drivers.get(net)
        if not driver:
            return None
        cell = design.cell_of(driver[0])
        pins = design.pins[driver[0]]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", cell):
            net = pins.get("A")
        else:
            return None
    return None
