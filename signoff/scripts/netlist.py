# ============================================================================
# netlist.py    Flat gate netlist and Liberty cell reader
# ============================================================================

import re
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.state = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_macro(self):
        return not (self.flop or self.latch or self.clock_gate) and bool(self.clock_pins)

    def is_buffer(self):
        """A single-input cell whose output is its input or its complement."""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip('"()')
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def read_liberty(paths):
    cells = {}
    group_line = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                group = group_line.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell and stack[-2] in ("cell", "bus"):
                        if kind == "pin" and stack[-2] == "bus":
                            continue
                        pin = re.sub(r"\[.*", "", name)
                    elif kind == "ff" and cell:
                        cell.flop = True
                    elif kind == "latch" and cell:
                        cell.latch = True
                    line = line[group.end():]
                    depth = line.count("{") - line.count("}")
                    while depth < 0 and stack:
                        closed = stack.pop()
                        depth += 1
                        if closed in ("pin", "bus"):
                            pin = None
                    continue

                attribute = attribute_line.match(line)
                if attribute and cell:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "direction" and pin and stack[-1] in ("pin", "bus"):
                        cell.directions[pin] = value
                    elif key == "function" and pin and stack[-1] in ("pin", "bus"):
                        cell.functions[pin] = value
                    elif key == "clocked_on" and stack[-1] == "ff":
                        cell.clock_pins = re.findall(r"[A-Za-z_]\w*", value)
                        cell.state[key] = value
                    elif stack[-1] in ("ff", "latch") and key in ("clear", "preset", "next_state",
                                                                  "data_in", "enable"):
                        cell.state[key] = value
                    elif key == "clock" and value == "true" and pin and pin not in cell.clock_pins:
                        cell.clock_pins.append(pin)
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True

                for _ in range(line.count("}") - line.count("{")):
                    if not stack:
                        break
                    closed = stack.pop()
                    if closed in ("pin", "bus"):
                        pin = None
                    if closed == "cell":
                        cell = None
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    """One flat module: instances, their pin nets, drivers and loads."""

    def __init__(self, path, cells, top=None):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.ranges = {}
        self._read(path, top)
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        self.undirected = set()
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                self.net_of[(instance.name, pin)] = net
                direction = cell.directions.get(re.sub(r"\[.*", "", pin)) if cell else None
                if direction == "output":
                    self.driver[net] = (instance.name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((instance.name, pin))
                else:
                    self.undirected.add(instance.master)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
            else:
                self.loads[name].append(("PORT", name))
        for target, source in self.assigns.items():
            self.driver.setdefault(target, ("ASSIGN", source))
            self.loads[source].append(("ASSIGN", target))

    def _read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\?\S+?)[\s(;#]", text)
        if not modules:
            raise ValueError(f"{path}: no module")
        name = top or modules[-1]
        start = re.search(rf"\bmodule\s+{re.escape(name)}[\s(;#]", text)
        if start is None:
            raise ValueError(f"{path}: no module {name}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        header_end = body.index(";")
        statements = body[header_end + 1:].split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if tokens:
                self._statement(tokens)

    def _net(self, tokens, index):
        """One net reference from tokens[index]; returns (names, next index)."""
        token = tokens[index]
        if token == "{":
            names = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self._net(tokens, index)
                names += part
            return names, index + 1
        if token[0].isdigit() or token.startswith("'"):
            width, _, value = token.partition("'")
            return [f"const:{value}"] * int(width or 1), index + 1
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            high = tokens[index + 2]
            if tokens[index + 3] == ":":
                low = tokens[index + 4]
                step = 1 if int(high) >= int(low) else -1
                bits = range(int(high), int(low) - step, -step)
                return [f"{name}[{bit}]" for bit in bits], index + 6
            return [f"{name}[{high}]"], index + 4
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)], index + 1
        return [name], index + 1

    def _statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            index = 1
            bounds = None
            if tokens[index] == "[":
                bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            names = [token.lstrip("\\") for token in tokens[index:] if token != ","]
            for name in names:
                if bounds:
                    self.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    if bounds:
                        step = 1 if bounds[0] >= bounds[1] else -1
                        for bit in range(bounds[0], bounds[1] - step, -step):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            targets, _ = self._net(tokens, 1)
            sources, _ = self._net(tokens, equal + 1)
            for target, source in zip(targets, sources):
                self.assigns[target] = source
            return
        if len(tokens) < 3 or tokens[2] != "(":
            return
        master, name = head, tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    pins[pin] = None
                    index += 4
                    continue
                nets, index = self._net(tokens, index + 3)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            else:
                index += 1
        self.instances[name] = Instance(name, master, pins)

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------
    def cell(self, name):
        return self.cells.get(self.instances[name].master)

    def source(self, net, through=None, limit=256):
        """The first driver behind a net that is not a buffer, inverter or
        assignment, as (instance or PORT or CONST, pin or port name)."""
        for _ in range(limit):
            if net is None:
                return None, None
            if net.startswith("const:"):
                return "CONST", net[6:]
            driver = self.driver.get(net)
            if driver is None:
                return None, net
            owner, pin = driver
            if owner == "PORT":
                return driver
            if owner == "ASSIGN":
                net = pin
                continue
            cell = self.cell(owner)
            if cell is not None and cell.is_buffer():
                net = self.net_of.get((owner, cell.inputs()[0]))
                continue
            if through and through(owner, cell):
                net = through(owner, cell)
                continue
            return driver
        return None, net
