#!/usr/bin/env python3
# ============================================================================
# reset_capture.py    Asynchronous reset nets captured outside their domain
# ============================================================================
"""A reset asserts asynchronously, so every register that it clears, and the
logic behind it, changes between clock edges. A register, latch or SRAM pin
that captures such a net at an edge, and is not cleared by the same reset,
can take part of the change: a multi-bit load splits. This check fails every
such capture point. A capture point is in the reset's domain when the reset
clears it asynchronously, or when the registered copy of the reset forces
its next state (a synchronous clear). Synchronizer first stages named on the
command line are exempt."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


# ----------------------------------------------------------------------------
# Three-valued Liberty functions
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!&|^()'*+])")


def parse_function(text):
    """Liberty function text to a nested tuple tree."""
    text = text.strip().strip('"')
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"function {text!r} cannot be read at {position}")
        tokens.append(match.group(1))
        position = match.end()
    tree, index = _parse_or(tokens, 0)
    if index != len(tokens):
        raise ValueError(f"function {text!r} has trailing tokens")
    return tree


def _parse_or(tokens, index):
    left, index = _parse_xor(tokens, index)
    while index < len(tokens) and tokens[index] in ("|", "+"):
        right, index = _parse_xor(tokens, index + 1)
        left = ("or", left, right)
    return left, index


def _parse_xor(tokens, index):
    left, index = _parse_and(tokens, index)
    while index < len(tokens) and tokens[index] == "^":
        right, index = _parse_and(tokens, index + 1)
        left = ("xor", left, right)
    return left, index


def _parse_and(tokens, index):
    left, index = _parse_unary(tokens, index)
    while index < len(tokens) and tokens[index] not in ("|", "+", "^", ")"):
        if tokens[index] in ("&", "*"):
            index += 1
        right, index = _parse_unary(tokens, index)
        left = ("and", left, right)
    return left, index


def _parse_unary(tokens, index):
    if index >= len(tokens):
        raise ValueError("function ends early")
    token = tokens[index]
    if token == "!":
        operand, index = _parse_unary(tokens, index + 1)
        node = ("not", operand)
    elif token == "(":
        node, index = _parse_or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise ValueError("unbalanced parentheses")
        index += 1
    elif token in ("0", "1"):
        node, index = ("const", int(token)), index + 1
    else:
        node, index = ("pin", token), index + 1
    while index < len(tokens) and tokens[index] == "'":
        node, index = ("not", node), index + 1
    return node, index


def evaluate(tree, values):
    """0, 1 or None (unknown) with pin values 0, 1 or None."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def tree_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            tree_pins(child, found)
    return found


def relevant(tree, values, pin):
    """True when some value of the other unknown pins lets the pin change
    the result."""
    others = sorted(name for name in tree_pins(tree) if name != pin and values.get(name) is None)
    if len(others) > 10:
        return True
    for bits in range(1 << len(others)):
        trial = dict(values)
        for index, name in enumerate(others):
            trial[name] = (bits >> index) & 1
        if evaluate(tree, {**trial, pin: 0}) != evaluate(tree, {**trial, pin: 1}):
            return True
    return False


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path, cells, top, constants):
        self.net = netlist.Netlist(path, cells, top)
        self.cells = cells
        self.constants = constants
        self.functions = {}
        self.sequential = {}
        self.combinational = []
        self.problems = []
        self.physical = 0
        for instance in self.net.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                # Tap, fill and decap cells of a placed netlist connect no signal
                if not any(net is not None for net in instance.pins.values()):
                    self.physical += 1
                    continue
                self.problems.append(f"{instance.name}: cell {instance.master} is not in the Liberty files")
                continue
            if cell.flop or cell.latch or cell.clock_gate or cell.is_macro():
                self.sequential[instance.name] = cell
            elif cell.outputs():
                self.combinational.append(instance.name)
        self.value = {}
        self._propagate_constants()

    def tree(self, cell, text):
        key = (cell.name, text)
        if key not in self.functions:
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def pin_values(self, name, cell, lookup):
        values = {}
        for pin in cell.inputs():
            values[pin] = lookup(self.net.net_of.get((name, pin)))
        return values

    def known(self, net):
        if net is None:
            return None
        if net.startswith("const:"):
            digits = net[6:].lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}.get(digits[:1].lower())
            try:
                return int(digits[1:], base) & 1 if base else int(digits) & 1
            except ValueError:
                return None
        return self.value.get(net)

    def _order(self):
        """Combinational instances in topological order."""
        producers = {}
        for name in self.combinational:
            cell = self.cells[self.net.instances[name].master]
            for pin in cell.outputs():
                net = self.net.net_of.get((name, pin))
                if net is not None:
                    producers[net] = name
        waiting = {}
        users = defaultdict(list)
        for name in self.combinational:
            cell = self.cells[self.net.instances[name].master]
            sources = set()
            for pin in cell.inputs():
                net = self._through_assigns(self.net.net_of.get((name, pin)))
                if net in producers:
                    sources.add(producers[net])
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            self.problems.append(f"{len(self.combinational) - len(order)} combinational cells are in loops")
        return order

    def _through_assigns(self, net):
        for _ in range(64):
            driver = self.net.driver.get(net)
            if driver is None or driver[0] != "ASSIGN":
                return net
            net = driver[1]
        return net

    def lookup(self, net):
        net = self._through_assigns(net)
        if net is None:
            return None
        return self.known(net)

    def _propagate_constants(self):
        for port, value in self.constants.items():
            self.value[port] = value
        self.order = self._order()
        for name in self.order:
            cell = self.cells[self.net.instances[name].master]
            values = self.pin_values(name, cell, self.lookup)
            for pin in cell.outputs():
                text = cell.functions.get(pin)
                net = self.net.net_of.get((name, pin))
                if net is None:
                    continue
                if not text:
                    self.problems.append(f"{name}: output {pin} of {cell.name} has no function")
                    continue
                result = evaluate(self.tree(cell, text), values)
                if result is not None:
                    self.value[net] = result
        for target, source in self.net.assigns.items():
            if self.lookup(source) is not None:
                self.value[target] = self.lookup(source)

    # ------------------------------------------------------------------------
    # Sequential pins
    # ------------------------------------------------------------------------
    def async_pins(self, cell):
        pins = set()
        for key in ("clear", "preset"):
            if key in cell.state:
                pins |= tree_pins(self.tree(cell, cell.state[key]))
        return pins

    def capture_pins(self, name, cell):
        """Input pins whose value is taken at the element's clock edge or
        while its latch is open, given the constants."""
        values = self.pin_values(name, cell, self.lookup)
        if cell.flop or cell.latch:
            text = cell.state.get("next_state") or cell.state.get("data_in")
            if not text:
                self.problems.append(f"{name}: {cell.name} has no next state")
                return []
            tree = self.tree(cell, text)
            return [pin for pin in sorted(tree_pins(tree)) if pin in cell.directions
                    and relevant(tree, values, pin)]
        clocks = set(cell.clock_pins)
        return [pin for pin in cell.inputs() if pin not in clocks and re.sub(r"\[.*", "", pin) not in clocks
                and values.get(pin) is None]

    def expand_pins(self, name, pins):
        """Bus pins of a macro are kept per bit in the instance."""
        instance = self.net.instances[name]
        expanded = []
        for pin in pins:
            if pin in instance.pins:
                expanded.append(pin)
            else:
                expanded += [key for key in instance.pins if re.sub(r"\[.*", "", key) == pin]
        return expanded


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def reset_roots(design, net, seen=None):
    """Sequential outputs and ports behind an asynchronous reset pin, through
    logic that the constants leave open."""
    seen = set() if seen is None else seen
    net = design._through_assigns(net)
    if net is None or net in seen or design.lookup(net) is not None:
        return set()
    seen.add(net)
    driver = design.net.driver.get(net)
    if driver is None:
        design.problems.append(f"reset net {net} has no driver")
        return set()
    owner, pin = driver
    if owner == "PORT":
        return {f"port {pin}"}
    if owner in design.sequential:
        return {owner}
    cell = design.cells[design.net.instances[owner].master]
    tree = design.tree(cell, cell.functions[pin])
    values = design.pin_values(owner, cell, design.lookup)
    roots = set()
    for input_pin in sorted(tree_pins(tree)):
        if relevant(tree, values, input_pin):
            roots |= reset_roots(design, design.net.net_of.get((owner, input_pin)), seen)
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--synchronizers", nargs="*", default=[], metavar="PATTERN",
                        help="instance patterns of synchronizer first stages")
    parser.add_argument("--kept", nargs="*", default=[], metavar="PATTERN",
                        help="registers, latches and SRAMs without a reset whose contents are used after a reset")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    missing = [path for path in [arguments.netlist] + arguments.liberty if not os.path.isfile(path)]
    if missing:
        print(f"FAIL reset capture: missing input {' '.join(missing)}")
        return 1
    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            print(f"FAIL reset capture: constant {item} is not PORT=0 or PORT=1")
            return 1
        constants[port] = int(value)

    cells = netlist.read_liberty(arguments.liberty)
    design = Design(arguments.netlist, cells, arguments.top, constants)
    for port in constants:
        if port not in design.net.ports:
            design.problems.append(f"constant port {port} is not a port of {arguments.top}")

    # Domains: the roots behind each element's asynchronous pins, with the
    # roots behind those roots
    domain = {}
    for name, cell in design.sequential.items():
        roots = set()
        for pin in design.async_pins(cell):
            roots |= reset_roots(design, design.net.net_of.get((name, pin)))
        domain[name] = roots
    roots_used = set().union(*domain.values()) if domain else set()

    def closure(roots):
        result = set(roots)
        stack = list(roots)
        while stack:
            root = stack.pop()
            for parent in domain.get(root, ()):
                if parent not in result:
                    result.add(parent)
                    stack.append(parent)
        return result

    domain = {name: closure(roots) for name, roots in domain.items()}

    # Nets that a reset changes asynchronously
    changed = defaultdict(set)
    for name, cell in design.sequential.items():
        roots = set(domain[name])
        if name in roots_used:
            roots.add(name)
        if not roots:
            continue
        for pin in cell.outputs():
            net = design.net.net_of.get((name, pin))
            if net is not None:
                changed[net] |= roots
    for root in roots_used:
        if root.startswith("port "):
            changed[root[5:]].add(root)
    for name in design.order:
        cell = design.cells[design.net.instances[name].master]
        values = design.pin_values(name, cell, design.lookup)
        for pin in cell.outputs():
            out = design.net.net_of.get((name, pin))
            if out is None or design.lookup(out) is not None:
                continue
            tree = design.tree(cell, cell.functions[pin])
            roots = set()
            for input_pin in tree_pins(tree):
                net = design._through_assigns(design.net.net_of.get((name, input_pin)))
                if net in changed and relevant(tree, values, input_pin):
                    roots |= changed[net]
            if roots:
                changed[out] |= roots
    for target, source in design.net.assigns.items():
        if source in changed:
            changed[target] |= changed[source]

    # Registered copies of each reset: flops with no asynchronous pin whose
    # input is a root through buffers
    copies = defaultdict(list)
    for name, cell in design.sequential.items():
        if not cell.flop or design.async_pins(cell):
            continue
        pins = design.capture_pins(name, cell)
        if len(pins) != 1:
            continue
        behind = reset_roots(design, design.net.net_of.get((name, pins[0])))
        if len(behind) == 1 and next(iter(behind)) in roots_used:
            copies[next(iter(behind))].append(name)

    def synchronously_cleared(name, cell, root):
        """The element's next state with the root's copies asserted."""
        if not cell.flop or design.async_pins(cell):
            return False
        copy_nets = {}
        for family_root in [copied for copied in copies if root in closure({copied}) | {copied}]:
            for copy in copies.get(family_root, ()):
                copy_cell = design.sequential[copy]
                for pin in copy_cell.outputs():
                    net = design.net.net_of.get((copy, pin))
                    function = copy_cell.functions.get(pin, "")
                    inverted = "IQ_N" in function
                    copy_nets[net] = 1 if inverted else 0
        if not copy_nets:
            return False
        memo = {}

        def value_of(net, depth=0):
            net = design._through_assigns(net)
            if net is None:
                return None
            if net in copy_nets:
                return copy_nets[net]
            known = design.lookup(net)
            if known is not None or depth > 64:
                return known
            if net in memo:
                return memo[net]
            memo[net] = None
            driver = design.net.driver.get(net)
            result = None
            if driver and driver[0] not in ("PORT", "ASSIGN") and driver[0] not in design.sequential:
                owner, pin = driver
                owner_cell = design.cells[design.net.instances[owner].master]
                tree = design.tree(owner_cell, owner_cell.functions[pin])
                values = {input_pin: value_of(design.net.net_of.get((owner, input_pin)), depth + 1)
                          for input_pin in tree_pins(tree)}
                result = evaluate(tree, values)
            memo[net] = result
            return result

        tree = design.tree(cell, cell.state["next_state"])
        values = {pin: value_of(design.net.net_of.get((name, pin))) for pin in tree_pins(tree)
                  if pin in cell.directions}
        return evaluate(tree, values) is not None

    def synchronously_cleared_any(name, cell):
        return any(synchronously_cleared(name, cell, root) for root in roots_used)

    # Capture points. A register, latch or SRAM without any reset is judged
    # only when named as kept: the others are loaded or cleared again before
    # their contents are used.
    reloaded = set()
    findings = defaultdict(list)
    exempt = []
    copy_names = {copy for names in copies.values() for copy in names}
    checked = 0
    for name, cell in sorted(design.sequential.items()):
        pins = design.expand_pins(name, design.capture_pins(name, cell))
        for pin in pins:
            net = design._through_assigns(design.net.net_of.get((name, pin)))
            if net is None or net not in changed:
                continue
            checked += 1
            outside = changed[net] - domain[name] - {name}
            if not outside:
                continue
            if (not domain[name] and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.kept)
                    and not synchronously_cleared_any(name, cell)):
                reloaded.add(name)
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.synchronizers):
                exempt.append(f"{name} {pin} (synchronizer)")
                continue
            if name in copy_names:
                exempt.append(f"{name} {pin} (registered reset copy)")
                continue
            left = sorted(root for root in outside if not synchronously_cleared(name, cell, root))
            if left:
                findings[name].append((pin, left))

    lines = []
    lines.append(f"netlist {arguments.netlist}")
    lines.append(f"constants {' '.join(arguments.constant) or 'none'}")
    lines.append(f"cells without Liberty and without signal pins, left out: {design.physical}")
    lines.append(f"reset roots {len(roots_used)}: {' '.join(sorted(roots_used))}")
    for root in sorted(copies):
        lines.append(f"registered copies of {root}: {' '.join(sorted(copies[root]))}")
    lines.append(f"capture pins reached by a reset's asynchronous change: {checked}")
    lines.append(f"elements without a reset and not named as kept, not judged: {len(reloaded)}")
    for name in sorted(reloaded):
        lines.append(f"not judged {name}")
    for item in sorted(exempt):
        lines.append(f"exempt {item}")
    def sources(net, limit=4):
        """Registers behind a changed net, nearest first."""
        found, seen, queue = [], set(), [net]
        while queue and len(found) < limit:
            current = design._through_assigns(queue.pop(0))
            if current in seen or current is None:
                continue
            seen.add(current)
            driver = design.net.driver.get(current)
            if driver is None or driver[0] in ("PORT", "ASSIGN"):
                continue
            if driver[0] in design.sequential:
                found.append(driver[0])
                continue
            owner_cell = design.cells[design.net.instances[driver[0]].master]
            for pin in owner_cell.inputs():
                upstream = design._through_assigns(design.net.net_of.get((driver[0], pin)))
                if upstream in changed:
                    queue.append(upstream)
        return found

    groups = defaultdict(list)
    for name, items in sorted(findings.items()):
        kind = "SRAM" if design.sequential[name].is_macro() else (
            "latch" if design.sequential[name].latch else "flop")
        owner_roots = sorted(domain[name]) or ["no reset"]
        for pin, roots in items:
            lines.append(f"violation {kind} {name} pin {pin} in {','.join(owner_roots)} "
                         f"captures a net changed by {','.join(roots)} "
                         f"from {' '.join(sources(design.net.net_of.get((name, pin))))}")
        base = re.sub(r"(\[\d+\])?\$.*$", "", name)
        base = re.sub(r"\[\d+\]$", "", base)
        groups[base].append(name)
    for problem in design.problems:
        lines.append(f"problem {problem}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)

    count = sum(len(items) for items in findings.values())
    if design.problems:
        for problem in design.problems[:10]:
            print(f"problem {problem}")
        print(f"FAIL reset capture: {len(design.problems)} netlist problems, the check cannot run")
        return 1
    if checked == 0:
        print("FAIL reset capture: no capture pin is reached by a reset, the netlist was not read as expected")
        return 1
    if count:
        for base, names in sorted(groups.items(), key=lambda item: -len(item[1]))[:40]:
            print(f"  {len(names):5d}  {base}")
        print(f"FAIL reset capture: {count} capture pins of {len(findings)} elements take a net that "
              f"another reset changes asynchronously ({len(exempt)} synchronizer or copy inputs exempt)")
        return 1
    print(f"PASS reset capture: {checked} capture pins reached by a reset, each in its reset's domain "
          f"or exempt ({len(exempt)} synchronizer or copy inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
