#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    Functional patch between two synthesized netlists
# ============================================================================

import argparse
import random
import re
import sys

WORDS = 16
WIDTH = 64
MASK = (1 << (WORDS * WIDTH)) - 1


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: pin directions, output functions and register behaviour
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pstart, pdepth, pindex = pin.end(), 1, pin.end()
                while pdepth:
                    pdepth += {"{": 1, "}": -1}.get(body[pindex], 0)
                    pindex += 1
                pbody = body[pstart:pindex]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pbody)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pbody)
                clock = re.search(r'\bclock\s*:\s*"?true"?', pbody)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            sequential = None
            for kind in ("ff", "latch"):
                group = re.search(rf'\b{kind}\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{{([^}}]*)\}}', body)
                if group:
                    attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]+)"', group.group(3)))
                    sequential = {"kind": kind, "state": group.group(1), "state_n": group.group(2),
                                  "next": attributes.get("next_state") or attributes.get("data_in"),
                                  "clear": attributes.get("clear"), "preset": attributes.get("preset")}
            macro = bool(re.search(r'\bmemory\s*\(', body)) or name.startswith("sky130_sram")
            cells.setdefault(name, {"pins": pins, "sequential": sequential, "macro": macro})
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over a dict of ints."""
    text = expression.replace("!", " ~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text.strip(), expression, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        aliases[normal(left)] = normal(right)
    cells = {}
    token = r"(?:\\\S+|[\w$]+)"
    for match in re.finditer(rf"^\s*({token})\s+({token})\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if master not in library:
            raise Failure(f"{path}: cell {name} has the unknown master {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = normal(net)
        cells[normal(name)] = (master, pins)
    return ports, aliases, cells


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


class Design:
    def __init__(self, path, library):
        self.library = library
        self.ports, aliases, self.cells = read_netlist(path, library)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net, aliases)
                pins[pin] = net
                if library[master]["pins"].get(pin, {}).get("direction") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs[port] = self.resolve(port, aliases)
        self.aliases = aliases

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def is_leaf_cell(self, name):
        info = self.library[self.cells[name][0]]
        return info["sequential"] is not None or info["macro"]


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
def constant(net):
    if re.fullmatch(r"1'b0|1'h0|0", net):
        return 0
    if re.fullmatch(r"1'b1|1'h1|1", net):
        return MASK
    return None


class Simulation:
    def __init__(self, design, leaf_values):
        self.design = design
        self.leaf_values = leaf_values
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(WORDS * WIDTH)
        return self.leaf_values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            known = constant(current)
            if known is not None:
                self.values[current] = known
                stack.pop()
                continue
            if current in self.design.ports and self.design.ports[current] == "input":
                self.values[current] = self.leaf(("port", current))
                stack.pop()
                continue
            if current not in self.design.driver:
                self.values[current] = self.leaf(("open", current))
                stack.pop()
                continue
            cell, pin = self.design.driver[current]
            master, pins = self.design.cells[cell]
            info = self.design.library[master]
            if info["sequential"] is not None and info["pins"][pin]["function"]:
                state = self.leaf(("reg", cell, "Q"))
                variables = {info["sequential"]["state"]: state, info["sequential"]["state_n"]: ~state & MASK}
                self.values[current] = eval(compile_function(info["pins"][pin]["function"]), {},
                                            {"v": variables}) & MASK
                stack.pop()
                continue
            if info["sequential"] is not None or info["macro"] or info["pins"][pin]["function"] is None:
                self.values[current] = self.leaf(("reg", cell, pin))
                stack.pop()
                continue
            inputs = [pins[name] for name, data in info["pins"].items()
                      if data["direction"] == "input" and name in pins]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(info["pins"][pin]["function"])
            variables = {name: self.values[pins[name]] for name, data in info["pins"].items()
                         if data["direction"] == "input" and name in pins}
            self.values[current] = eval(self.compiled[key], {}, {"v": variables}) & MASK
            stack.pop()
        return self.values[net]

    def register_checks(self, name):
        """Signatures of a register's next state, clear and preset."""
        master, pins = self.design.cells[name]
        info = self.design.library[master]
        sequential = info["sequential"]
        variables = {}
        for pin, data in info["pins"].items():
            if data["direction"] == "input" and not data["clock"]:
                variables[pin] = self.value(pins[pin]) if pin in pins else 0
        state = self.leaf(("reg", name, "Q" if "Q" in info["pins"] else "state"))
        variables[sequential["state"]] = state
        variables[sequential["state_n"]] = ~state & MASK
        checks = {}
        for key in ("next", "clear", "preset"):
            if sequential.get(key):
                checks[key] = eval(compile_function(sequential[key]), {}, {"v": variables}) & MASK
        return checks


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def scan_free(master):
    """The functional twin of a scan register, as synthesis writes it."""
    match = re.match(r"^(sky130_fd_sc_hd__)s(e?df\w+)$", master)
    return match.group(1) + match.group(2) if match else master


def build_patch(base, new, seed):
    random.seed(seed)
    leaf_values = {}
    base_sim = Simulation(base, leaf_values)
    new_sim = Simulation(new, leaf_values)

    base_registers = {name for name in base.cells if base.is_leaf_cell(name)}
    new_registers = {name for name in new.cells if new.is_leaf_cell(name)}
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)

    changed = {}
    for name in sorted(new_registers & base_registers):
        base_master, new_master = base.cells[name][0], new.cells[name][0]
        if base.library[base_master]["macro"]:
            pins = [pin for pin, data in new.library[new_master]["pins"].items()
                    if data["direction"] == "input" and not data["clock"] and pin in new.cells[name][1]]
            differ = [pin for pin in pins
                      if new_sim.value(new.cells[name][1][pin]) != base_sim.value(base.cells[name][1].get(pin, "1'b0"))]
        else:
            base_checks, new_checks = base_sim.register_checks(name), new_sim.register_checks(name)
            if base_checks == new_checks:
                continue
            if base_master != new_master:
                raise Failure(f"register {name} is {base_master} in the base and {new_master} now")
            differ = [pin for pin, data in new.library[new_master]["pins"].items()
                      if data["direction"] == "input" and not data["clock"]
                      and new_sim.value(new.cells[name][1][pin]) != base_sim.value(base.cells[name][1][pin])]
        if differ:
            changed[name] = differ

    outputs = [port for port in new.outputs
               if new_sim.value(new.outputs[port]) != base_sim.value(base.outputs.get(port, port))]
    if outputs:
        raise Failure(f"output ports change outside registers: {' '.join(outputs[:5])}")

    # Base nets by signature, for reuse of logic that the base already has
    signature_nets = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        if net in base.driver:
            cell, pin = base.driver[net]
            info = base.library[base.cells[cell][0]]
            if info["pins"][pin]["function"] is None and info["sequential"] is None and not info["macro"]:
                continue
        signature_nets.setdefault(base_sim.value(net), net)

    instances = []
    nets = {}
    count = [0]

    # A driver that the base layout removed is found again through the
    # loads of its net, which keep their names
    def base_reference(net):
        if net in base.ports:
            return ["port", net]
        cell, pin = base.driver[net]
        loads = sorted(base.loads.get(net, []), key=lambda load: not base.is_leaf_cell(load[0]))
        return ["pin", cell, pin, [[load, load_pin] for load, load_pin in loads[:50]]]

    def resolve(net):
        if net in nets:
            return nets[net]
        known = constant(net)
        if known is not None:
            nets[net] = ["tie", "1" if known else "0"]
            return nets[net]
        if net in new.driver:
            cell, pin = new.driver[net]
            if cell in added:
                nets[net] = ["new", f"eco_net_{len(nets)}", cell, pin]
                return nets[net]
        value = new_sim.value(net)
        if value == 0 or value == MASK:
            nets[net] = ["tie", "1" if value else "0"]
            return nets[net]
        if value in signature_nets:
            nets[net] = base_reference(signature_nets[value])
            return nets[net]
        if net not in new.driver:
            raise Failure(f"net {net} has no driver and no match in the base")
        cell, pin = new.driver[net]
        if new.is_leaf_cell(cell):
            raise Failure(f"register output {cell}/{pin} has no match in the base")
        master, pins = new.cells[cell]
        name = f"eco_{count[0]}"
        count[0] += 1
        nets[net] = ["new", f"eco_net_{len(nets)}", name, pin]
        connections = {}
        for input_pin, data in new.library[master]["pins"].items():
            if data["direction"] == "input" and input_pin in pins:
                connections[input_pin] = resolve(pins[input_pin])
        instances.append({"name": name, "master": master, "inputs": connections, "output": [pin, nets[net][1]]})
        return nets[net]

    registers = []
    for name in added:
        master, pins = new.cells[name]
        info = new.library[master]
        connections = {}
        clocks = {}
        for pin, data in info["pins"].items():
            if pin not in pins or data["direction"] != "input":
                continue
            if data["clock"]:
                siblings = [cell for cell, load_pin in new.loads.get(pins[pin], [])
                            if load_pin == pin and cell in base.cells and cell not in changed]
                if not siblings:
                    raise Failure(f"clock pin {name}/{pin} has no unchanged register on its net")
                clocks[pin] = sorted(siblings)
            else:
                connections[pin] = resolve(pins[pin])
        outputs = {pin: nets.setdefault(net, ["new", f"eco_net_{len(nets)}", name, pin])[1]
                   for pin, net in pins.items() if info["pins"].get(pin, {}).get("direction") == "output"}
        registers.append({"name": name, "master": master, "inputs": connections, "clocks": clocks,
                          "outputs": outputs})

    reconnections = []
    for name, pins in changed.items():
        for pin in pins:
            reconnections.append({"name": name, "pin": pin, "net": resolve(new.cells[name][1][pin])})

    return {"added": registers, "removed": removed, "instances": instances, "reconnect": reconnections}


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------
def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = ["# Generated by flow/eco_patch.py from the base and new synthesized netlists", ""]
    lines.append(f"set eco_registers {tcl_word(patch['added'])}")
    lines.append(f"set eco_instances {tcl_word(patch['instances'])}")
    lines.append(f"set eco_reconnect {tcl_word(patch['reconnect'])}")
    lines.append(f"set eco_removed {tcl_word(patch['removed'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch between two synthesized netlists.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        library = read_liberty(arguments.liberty)
        base = Design(arguments.base, library)
        new = Design(arguments.new, library)
        patch = build_patch(base, new, arguments.seed)
    except Failure as failure:
        print(f"FAIL  eco patch  {failure}")
        return 1
    write_tcl(patch, arguments.out)
    print(f"eco patch: {len(patch['added'])} registers added, {len(patch['removed'])} removed, "
          f"{len(patch['instances'])} gates copied, {len(patch['reconnect'])} register pins reconnected")
    for register in patch["added"]:
        print(f"  added     {register['name']} ({register['master']})")
    for name in patch["removed"]:
        print(f"  removed   {name}")
    for item in patch["reconnect"]:
        print(f"  reconnect {item['name']}/{item['pin']} to {' '.join(item['net'])}")
    for item in patch["instances"]:
        print(f"  gate      {item['name']} ({item['master']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
