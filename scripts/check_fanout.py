#!/usr/bin/env python3
# clk_core register fanout check

import argparse
import glob
import gzip
import os
import re
import sys

DEFAULT_LIMIT = 24
CLOCK_PORT = "clk_core"


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_TOKEN = re.compile(
    r"\b(cell|pg_pin|pin|bus|ff|latch|type)\s*\(([^)]*)\)\s*\{"
    r"|[{}]"
    r"|\b(direction|clock|function|clocked_on|enable|bus_type|bit_width|clock_gating_integrated_cell)"
    r"\s*:\s*(\"[^\"]*\"|[^;\n]+?)\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.power_pins = set()
        self.clock_pins = set()
        self.functions = {}
        self.register = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.register or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s\"()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


def parse_attribute_value(value):
    return value.strip().strip('"').strip()


def parse_cell(text, types):
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        token = match.group(0)
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and cell is None:
                cell = Cell(argument)
            elif group in ("ff", "latch"):
                cell.register = True
            elif group == "pg_pin":
                cell.power_pins.add(argument)
        elif token == "{":
            stack.append(("", ""))
        elif token == "}":
            stack.pop()
            if not stack:
                break
        elif stack:
            kind, name = stack[-1]
            value = parse_attribute_value(value)
            if kind in ("pin", "bus") and len(stack) == 2:
                direction, width = cell.pins.get(name, ("", 1))
                if attribute == "direction":
                    cell.pins[name] = (value, width)
                elif attribute == "bus_type":
                    cell.pins[name] = (direction, types.get(value, 0))
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(name)
                elif attribute == "function":
                    cell.functions[name] = value
            elif kind == "ff" and attribute == "clocked_on":
                cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            elif kind == "latch" and attribute == "enable":
                cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
    if cell is not None and cell.clock_gate:
        cell.register = False
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        if not any(name in wanted and name not in cells for _, name in starts):
            continue
        types = {}
        header = text[:starts[0][0]] if starts else text
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", header):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            types[match.group(1)] = int(width.group(1)) if width else 0
        ends = [position for position, _ in starts[1:]] + [len(text)]
        for (start, name), end in zip(starts, ends):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(text[start:end], types)
    return cells


def default_liberty():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        return []
    folder = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*")))
    files += sorted(glob.glob(os.path.join(folder, "fakeram7_128x64.lib")))
    return files


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\s+"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{},;:.=#])")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"cannot parse netlist at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        elif kind:
            tokens.append((kind, match.group(kind)))
    return tokens


def number_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("constant", text)] * 32
    width = text.split("'")[0]
    return [("constant", text)] * (int(width) if width else 32)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic"}

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"expected 'module', found {self.peek()[1]!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword):
        direction = keyword if keyword in ("input", "output", "inout") else None
        while self.peek()[1] in self.DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        bounds = self.range()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if bounds is not None:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([(name, None)], self.expression()))
            if self.peek()[1] != ",":
                break
            if self.peek(1)[1] in self.DECLARATIONS:
                break
            self.take(",")
        return names

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    module.ports += self.declaration(module, self.take())
                else:
                    module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in self.DECLARATIONS:
                self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.peek()[0] == "name" and keyword not in ("parameter", "localparam", "specify", "always",
                                                               "initial", "generate", "function", "task"):
                self.instance(module)
            else:
                raise NetlistError(f"unsupported statement in module {module.name}: {keyword!r}")
        self.take("endmodule")
        return module

    def skip_parameters(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_parameters()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name} uses positional connections")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        """A list of bit references, most significant first, resolved later against declarations."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            return number_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take())
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("select", name, index) for index in range(msb, lsb + step, step)]
            return [("whole", name)]
        raise NetlistError(f"unexpected {value!r} in a connection")


class Design:
    """Flat bit-level connectivity of one top module."""

    def __init__(self, modules, top, liberty):
        self.modules = modules
        self.liberty = liberty
        self.parent = {}
        self.cells = []
        self.physical_only = 0
        self.constant_count = 0
        top_module = modules[top]
        self.top_ports = {name: (top_module.directions.get(name), self.bits(top_module, "", [("whole", name)]))
                          for name in top_module.ports}
        self.elaborate(top_module, "")

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, module, prefix, references):
        keys = []
        for reference in references:
            if reference[0] == "constant":
                self.constant_count += 1
                keys.append(("constant", self.constant_count))
            elif reference[0] == "select":
                keys.append((prefix, reference[1], reference[2]))
            else:
                name = reference[1]
                if name in module.ranges:
                    msb, lsb = module.ranges[name]
                    step = -1 if msb >= lsb else 1
                    keys += [(prefix, name, index) for index in range(msb, lsb + step, step)]
                else:
                    keys.append((prefix, name, None))
        return keys

    def elaborate(self, module, prefix):
        for target, source in module.assigns:
            left, right = self.bits(module, prefix, target), self.bits(module, prefix, source)
            if len(left) != len(right):
                right = (right + [("constant", 0)] * len(left))[-len(left):] if len(right) < len(left) \
                    else right[-len(left):]
            for first, second in zip(left, right):
                self.union(first, second)

        for cell_type, name, connections in module.instances:
            path = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                for port, references in connections.items():
                    outer = self.bits(module, prefix, references)
                    inner = self.bits(child, path + "/", [("whole", port)])
                    for first, second in zip(inner[::-1], outer[::-1]):
                        self.union(first, second)
                self.elaborate(child, path + "/")
                continue
            cell = self.liberty.get(cell_type)

            # Tap, fill and decap cells have no Liberty view and nothing connected
            if cell is None and not any(connections.values()):
                self.physical_only += 1
                continue
            if cell is None:
                raise NetlistError(f"no Liberty cell or module for {cell_type} ({path})")
            pins = {}
            for pin, references in connections.items():
                if pin in cell.power_pins:
                    continue
                if pin not in cell.pins:
                    raise NetlistError(f"{cell_type} has no pin {pin} ({path})")
                pins[pin] = self.bits(module, prefix, references)
            self.cells.append((path, cell, pins))


# Fanout

def analyse(design, clock_port):
    drivers = {}
    loads = {}
    for name, (direction, keys) in design.top_ports.items():
        for key in keys:
            net = design.find(key)
            if direction == "input":
                drivers.setdefault(net, []).append(("port", name, None))
            elif direction == "output":
                loads.setdefault(net, []).append(("port", name, None))
    for path, cell, pins in design.cells:
        for pin, keys in pins.items():
            direction = cell.pins[pin][0]
            for key in keys:
                net = design.find(key)
                if direction == "output":
                    drivers.setdefault(net, []).append((path, pin, cell))
                else:
                    loads.setdefault(net, []).append((path, pin, cell))

    pin_nets = {(path, pin): [design.find(key) for key in keys] for path, cell, pins in design.cells
                for pin, keys in pins.items()}

    # Trace a clock pin back to its root port
    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        sources = drivers.get(net, [])
        if len(sources) != 1 or depth > 200:
            root = "undriven" if not sources else "several drivers"
        else:
            path, pin, cell = sources[0]
            if path == "port":
                root = pin
            elif cell.clock_gate and cell.clock_pins:
                root = clock_root(pin_nets[(path, sorted(cell.clock_pins)[0])][0], depth + 1)
            elif cell.buffer_kind():
                root = clock_root(pin_nets[(path, cell.inputs()[0])][0], depth + 1)
            else:
                root = f"logic ({cell.name} {path})"
        roots[net] = root
        return root

    # Count loads through buffers and inverters
    counts = {}

    def load_count(net, depth=0):
        if net in counts:
            return counts[net]
        if depth > 200:
            raise NetlistError("buffer chain loops")
        total = 0
        for path, pin, cell in loads.get(net, []):
            if path != "port" and cell.buffer_kind():
                outputs = pin_nets.get((path, cell.outputs()[0]), [])
                total += load_count(outputs[0], depth + 1) if outputs else 0
            else:
                total += 1
        counts[net] = total
        return total

    domains = {}
    unresolved = []
    results = []
    for path, cell, pins in design.cells:
        if not cell.register:
            continue
        clock_pins = [pin for pin in cell.clock_pins if pin in pins]
        if len(clock_pins) != 1:
            unresolved.append(f"{path} ({cell.name}) has no single connected clock pin")
            continue
        root = clock_root(pin_nets[(path, clock_pins[0])][0])
        domains[root] = domains.get(root, 0) + 1
        if root not in design.top_ports:
            unresolved.append(f"{path} ({cell.name}) is clocked from {root}")
            continue
        if root != clock_port:
            continue
        for pin in cell.outputs():
            if pin in pins:
                net = pin_nets[(path, pin)][0]
                results.append((load_count(net), path, pin, cell.name))
    return domains, unresolved, results


def main():
    parser = argparse.ArgumentParser(description="count the loads of every clk_core register in a netlist")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--top", default="dpd", help="top module (default dpd)")
    parser.add_argument("--limit", type=int, default=DEFAULT_LIMIT, help=f"most loads allowed (default {DEFAULT_LIMIT})")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file for pin directions, repeatable "
                             "(default: the ASAP7 SS libraries and fakeram7_128x64 under $FLOW_HOME)")
    args = parser.parse_args()

    try:
        print(f"check_fanout: reading {args.netlist}")
        with open(args.netlist) as handle:
            modules = Parser(tokenize(handle.read())).modules()
        if args.top not in modules:
            raise NetlistError(f"top module {args.top} not found")
        wanted = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        instance_count = sum(len(module.instances) for module in modules.values())
        print(f"check_fanout: {len(modules)} modules, {instance_count} instances of {len(wanted)} cell types")

        files = args.liberty or default_liberty()
        if not files:
            raise NetlistError("no Liberty files (set FLOW_HOME or give --liberty)")
        print(f"check_fanout: reading pin directions from {len(files)} Liberty files")
        liberty = read_liberty(files, wanted)
        design = Design(modules, args.top, liberty)
        if design.physical_only:
            print(f"check_fanout: {design.physical_only} unconnected instances without a Liberty cell skipped")
        if CLOCK_PORT not in design.top_ports or design.top_ports[CLOCK_PORT][0] != "input":
            raise NetlistError(f"{args.top} has no input port {CLOCK_PORT}")
        domains, unresolved, results = analyse(design, CLOCK_PORT)
    except (NetlistError, OSError, ValueError) as error:
        print(f"check_fanout: ERROR {error}")
        return 2

    print("check_fanout: registers by clock root: "
          + ", ".join(f"{root} {count}" for root, count in sorted(domains.items())))
    if unresolved:
        for line in unresolved[:10]:
            print(f"check_fanout: ERROR {line}")
        print(f"check_fanout: ERROR {len(unresolved)} registers with no clock port at the root")
        return 2
    if not results:
        print(f"check_fanout: ERROR no register outputs on {CLOCK_PORT}")
        return 2

    results.sort(key=lambda result: (-result[0], result[1], result[2]))
    print("check_fanout: worst ten")
    print(f"  {'loads':>5}  register output")
    for count, path, pin, cell_name in results[:10]:
        print(f"  {count:5d}  {path}/{pin} ({cell_name})")
    over = [result for result in results if result[0] > args.limit]
    print(f"check_fanout: {len(results)} {CLOCK_PORT} register outputs, {len(over)} over {args.limit} loads")
    print("check_fanout: " + ("FAIL" if over else "PASS"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
