#!/usr/bin/env python3
# ============================================================================
# check_placed.py    Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field

import macros
import pins


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    layers: list
    x: int
    y: int


@dataclass
class Design:
    units: int
    die: tuple
    core: tuple
    site_width: int
    row_height: int
    components: dict
    pins: dict
    blockages: list
    nets: dict
    special_shapes: list
    rows: list = field(default_factory=list)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)


@dataclass
class Library:
    sizes: dict
    directions: dict


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return Library(sizes, directions)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step, step))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), 0)
    row_ys = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (core[0], core[1], core[2], row_ys[-1] + row_height)

    components = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in section(text, "COMPONENTS").splitlines():
        match = placed.match(line)
        if match:
            components[match.group(1)] = Component(match.group(1), match.group(2), match.group(4),
                                                   int(match.group(5)), int(match.group(6)),
                                                   match.group(7))
        elif line.strip().startswith("-"):
            words = line.split()
            components[words[1]] = Component(words[1], words[2], "UNPLACED", 0, 0, "N")

    pin_map = {}
    for block in ("\n" + section(text, "PINS")).split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"DIRECTION (\w+)", block)
        location = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layers = re.findall(r"LAYER (\S+)", block)
        pin_map[name] = Pin(name, direction.group(1) if direction else "",
                            layers, *(int(value) for value in location.groups())
                            if location else (None, None))

    blockages = []
    for block in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in block:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        kind = "soft" if "+ SOFT" in block else "partial" if "+ PARTIAL" in block else "hard"
        blockages.append((kind, tuple(int(value) for value in rect.groups())))

    nets = {}
    for block in ("\n" + section(text, "NETS")).split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])

    regions = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "REGIONS"), re.M):
        regions[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    groups = {}
    for block in section(text, "GROUPS").split(";"):
        words = block.split()
        if len(words) >= 2 and words[0] == "-":
            region = re.search(r"\+\s+REGION\s+(\S+)", block)
            members = block.split("+")[0].split()[2:]
            groups[words[1]] = (region.group(1) if region else None, members)

    special_shapes = []
    for block in ("\n" + section(text, "SPECIALNETS")).split("\n    - ")[1:]:
        # Via stacks carry fill patches on the layers that they pass
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", block):
            if match.group(3) == "DRCFILL":
                continue
            layer, width = match.group(1), int(match.group(2))
            x0, y0 = int(match.group(4)), int(match.group(5))
            x1 = x0 if match.group(6) == "*" else int(match.group(6))
            y1 = y0 if match.group(7) == "*" else int(match.group(7))
            special_shapes.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    site_width = rows[0][3]
    return Design(units, die, core, site_width, row_height, components, pin_map,
                  blockages, nets, special_shapes, rows, regions, groups)


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_ports = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = design.components.get(owner)
                if component is None:
                    continue
                direction = library.directions.get(component.master, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, name):
        return self.design.components[name].master

    def inputs(self, name):
        pins_of = self.library.directions.get(self.master(name), {})
        return [pin for pin, direction in pins_of.items()
                if direction == "INPUT" and (name, pin) in self.net_of]

    def through_buffers(self, net):
        """The first driver behind a net that is not a buffer or inverter."""
        seen = 0
        while net in self.driver and seen < 64:
            owner, pin = self.driver[net]
            if owner == "PIN" or not re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf)", self.master(owner)):
                return owner, pin
            net = self.net_of[(owner, self.inputs(owner)[0])]
            seen += 1
        return None, None

    def clock_port(self, net):
        memo = self.clock_ports
        if net in memo:
            return memo[net]
        port = None
        if net in self.driver:
            owner, _ = self.driver[net]
            if owner == "PIN":
                port = self.driver[net][1]
            else:
                inputs = self.inputs(owner)
                # A regional gate's NAND takes the clock on A
                nand = re.match(r"u_clocks\.u_gate_\w+\.u_nand$", owner) and "A" in inputs
                follow = "CLK" if "CLK" in inputs else "A0" if "A0" in inputs else \
                    "A" if nand else inputs[0] if len(inputs) == 1 else None
                if follow:
                    port = self.clock_port(self.net_of[(owner, follow)])
        memo[net] = port
        return port


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def microns(design, value):
    return value / design.units


def box_of(design, library, component):
    width, height = library.sizes[component.master]
    width, height = int(round(width * design.units)), int(round(height * design.units))
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def is_macro(component):
    return component.master.startswith("sky130_sram_")


def is_register(component):
    return re.match(r"sky130_fd_sc_hd__(s?e?df)", component.master) is not None


def check_outline(design, library, settings, result):
    die_x0, die_y0, die_x1, die_y1 = design.die
    core_x0, core_y0, core_x1, core_y1 = design.core
    ratio = (core_x1 - core_x0) / (core_y1 - core_y0)
    result.report("outline aspect", abs(ratio - settings["aspect_width"]) < 0.01 * settings["aspect_width"],
                  f"core {microns(design, core_x1 - core_x0):.1f} x {microns(design, core_y1 - core_y0):.1f} um, "
                  f"{ratio:.3f}:1")

    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0
    for component in design.components.values():
        if component.master in library.sizes:
            x0, y0, x1, y1 = box_of(design, library, component)
            used += (x1 - x0) * (y1 - y0)
    utilization = 100.0 * used / core_area
    low = settings["utilization"]
    high = settings["utilization_limit"]
    result.report("utilization", low <= utilization <= high,
                  f"{utilization:.1f} % of the core, from {low:.0f} % at the floorplan, limit {high:.0f} %")


def legalized(design):
    """Whether every standard cell stands on a row, as after detailed placement."""
    rows = {row[1] for row in design.rows}
    return all(component.y in rows for component in design.components.values()
               if not is_macro(component) and component.status != "UNPLACED")


def check_macros(design, library, settings, result):
    placed = [component for component in design.components.values() if is_macro(component)]
    facts = macros.Floorplan(
        die=tuple(microns(design, value) for value in design.die),
        core=tuple(microns(design, value) for value in design.core),
        site_width=microns(design, design.site_width),
        row_height=microns(design, design.row_height),
        macros=[macros.Macro(component.name, component.master, *library.sizes[component.master])
                for component in placed],
        ports=[], settings=settings)
    plan = macros.plan_columns(facts)
    orientation = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    misplaced = []
    for macro in plan.macros:
        component = design.components[macro.name]
        if (abs(microns(design, component.x) - macro.x) > 0.01 or
                abs(microns(design, component.y) - macro.y) > 0.01 or
                orientation[macro.orientation] != component.orient):
            misplaced.append(f"{macro.name} at ({microns(design, component.x):.2f} "
                             f"{microns(design, component.y):.2f}) {component.orient}, "
                             f"plan ({macro.x:.2f} {macro.y:.2f}) {orientation[macro.orientation]}")
    result.report("macro columns", not misplaced and len(placed) == 10,
                  f"{len(placed)} macros" + ("" if not misplaced else "; " + "; ".join(misplaced)))

    unfixed = [component.name for component in placed if component.status not in ("FIXED", "FIRM")]
    off_grid = [component.name for component in placed
                if component.x % 5 or component.y % 5]
    result.report("macro status", not unfixed and not off_grid,
                  "fixed and on the manufacturing grid" if not unfixed and not off_grid
                  else f"unfixed {unfixed}, off grid {off_grid}")

    core_x0, core_y0, core_x1, core_y1 = design.core
    edge_limit = settings["macro_edge_rows"] * design.units
    spacing_limit = settings["macro_spacing"] * design.units
    boxes = {component.name: box_of(design, library, component) for component in placed}
    nearest_edge = min(min(box[0] - core_x0, box[1] - core_y0, core_x1 - box[2], core_y1 - box[3])
                       for box in boxes.values())
    result.report("macro edge distance", nearest_edge >= edge_limit,
                  f"{microns(design, nearest_edge):.1f} um at least, limit {settings['macro_edge_rows']:.0f} um")

    closest = None
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if closest is None or gap < closest[0]:
                closest = (gap, first, second)
    result.report("macro spacing", closest[0] >= spacing_limit,
                  f"{microns(design, closest[0]):.1f} um at least, limit {settings['macro_spacing']:.0f} um")

    # Halos are hard blockages, and no cell sits inside one
    halo = int(settings["macro_halo"] * design.units)
    hard = [rect for kind, rect in design.blockages if kind == "hard"]
    missing = []
    for name, box in boxes.items():
        want = (max(box[0] - halo, core_x0), max(box[1] - halo, core_y0),
                min(box[2] + halo, core_x1), min(box[3] + halo, core_y1))
        if not any(rect[0] <= want[0] and rect[1] <= want[1] and rect[2] >= want[2] and rect[3] >= want[3]
                   for rect in hard):
            missing.append(name)
    intruders = []
    for component in design.components.values() if legalized(design) else []:
        if is_macro(component) or component.status == "UNPLACED" or component.master not in library.sizes:
            continue
        cell = box_of(design, library, component)
        for box in boxes.values():
            if (cell[0] < box[2] + halo and cell[2] > box[0] - halo and
                    cell[1] < box[3] + halo and cell[3] > box[1] - halo):
                intruders.append(component.name)
                break
    soft = sum(1 for kind, _ in design.blockages if kind == "soft")
    inside = f"{len(intruders)} cells inside halos" if legalized(design) else "cells not yet legal"
    result.report("keep-outs", not missing and not intruders,
                  f"{len(boxes) - len(missing)} halos of {settings['macro_halo']:.0f} um, {soft} soft channel blockages, "
                  f"{inside}" + (f"; no halo: {missing}" if missing else ""))


def check_lanes(design, library, result):
    outside = 0
    members = 0
    legal = legalized(design)
    for name, (region, cells) in design.groups.items():
        box = design.regions.get(region)
        for cell in cells:
            component = design.components.get(cell)
            if component is None or box is None:
                outside += 1
                continue
            members += 1
            x0, y0, x1, y1 = box_of(design, library, component)
            if legal and (x0 < box[0] or y0 < box[1] or x1 > box[2] or y1 > box[3]):
                outside += 1
    names = " ".join(sorted(design.groups))
    result.report("lane regions", len(design.groups) > 0 and outside == 0,
                  f"{names or 'none'}: {members} cells, {outside} outside their region")


def check_pins(design, settings, result):
    die_x0, die_y0, die_x1, die_y1 = design.die
    rules = {
        "west": [pins.WEST[0]] + pins.WEST[1] + pins.WEST[2],
        "east": [pins.EAST[0]] + pins.EAST[1] + pins.EAST[2],
        "north": [pins.NORTH[0]] + pins.NORTH[1] + pins.NORTH[2],
        "south": pins.SOUTH_TEST + ["scan_in*", "scan_out*"],
    }
    layer_of = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    wrong = []
    counted = 0
    for pin in design.pins.values():
        if pin.direction not in ("INPUT", "OUTPUT"):
            continue
        name = pin.name.replace("\\", "")
        side = next((edge for edge, patterns in rules.items()
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        actual = ("west" if pin.x == die_x0 or pin.x < die_x0 + 1000 else
                  "east" if pin.x > die_x1 - 1000 else
                  "south" if pin.y < die_y0 + 1000 else
                  "north" if pin.y > die_y1 - 1000 else "inside") if pin.x is not None else "unplaced"
        counted += 1
        if side != actual or layer_of.get(side) not in pin.layers:
            wrong.append(f"{name} {actual} {pin.layers}")
    result.report("pin sides", not wrong,
                  f"{counted} signal pins" + ("" if not wrong else "; wrong: " + ", ".join(wrong[:8])))

    clock = design.pins.get("clk_smp")
    middle = (design.core[1] + design.core[3]) / 2
    offset = abs(clock.y - middle) if clock and clock.y is not None else float("inf")
    result.report("clk_smp height", offset <= settings["pin_pitch"] * design.units,
                  f"{microns(design, offset):.2f} um from mid-height")

    supplies = [pin for pin in design.pins.values() if pin.direction == "INOUT"]
    bad = [pin.name for pin in supplies if set(pin.layers) != {"met5"}]
    result.report("supply pins", supplies and not bad,
                  f"{len(supplies)} supply pins on met5" + (f"; other layers: {bad}" if bad else ""))


def check_layers(design, library, settings, result):
    allowed = {f"met{index}" for index in range(1, 6)}
    low, high = settings["routing_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    setting_ok = (low, high) == ("met1", "met5") and clock_low in allowed and clock_high in allowed
    pin_layers = {layer for pin in design.pins.values() for layer in pin.layers}
    supply_layers = {shape[0] for shape in design.special_shapes if not shape[0].startswith("via")}
    boxes = [box_of(design, library, component) for component in design.components.values()
             if is_macro(component)]
    over = 0
    for layer, _, x0, y0, x1, y1 in design.special_shapes:
        if layer != "met4":
            continue
        for box in boxes:
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                over += 1
    result.report("routing layers",
                  setting_ok and pin_layers <= allowed and supply_layers <= {"met1", "met4", "met5"} and over == 0,
                  f"signal {settings['routing_layers']}, clock {settings['clock_layers']}, "
                  f"pins {' '.join(sorted(pin_layers))}, supply {' '.join(sorted(supply_layers))}, "
                  f"{over} met4 supply shapes over SRAMs")


def check_scan(design, netlist, library, settings, result):
    # Spare registers stay off the chains, with their scan pins tied
    registers = {name: component for name, component in design.components.items()
                 if is_register(component) and not name.startswith("spare_")}
    spares = [name for name, component in design.components.items()
              if is_register(component) and name.startswith("spare_")]
    plain = [name for name, component in registers.items() if not component.master.startswith("sky130_fd_sc_hd__s")]
    result.report("scan registers", not plain,
                  f"{len(registers)} registers, {len(plain)} without scan" +
                  (f": {plain[:4]}" if plain else "") + f"; {len(spares)} spare registers apart")

    words = settings["scan_chains"].split()
    domains = []
    for domain, count in zip(words[::2], words[1::2]):
        domains += [domain] * int(count)
    limit = int(settings["scan_chain_max"])

    problems = []
    lengths = []
    members = set()
    for index, domain in enumerate(domains):
        out_net = netlist.net_of.get(("PIN", f"scan_out[{index}]")) or \
            netlist.net_of.get(("PIN", f"scan_out\\[{index}\\]"))
        gate, _ = netlist.through_buffers(out_net) if out_net else (None, None)
        if gate is None or gate == "PIN":
            problems.append(f"scan_out[{index}] has no gate")
            lengths.append(0)
            continue
        net = netlist.net_of.get((gate, "B"))
        chain = []
        start = None
        while net is not None:
            owner, pin = netlist.through_buffers(net)
            if owner == "PIN":
                start = pin
                break
            if owner is None or owner not in registers or owner in chain:
                break
            chain.append(owner)
            net = netlist.net_of.get((owner, "SCD"))
        chain.reverse()
        lengths.append(len(chain))
        members.update(chain)
        expected = {f"scan_in[{index}]", f"scan_in\\[{index}\\]"}
        if start not in expected:
            problems.append(f"chain {index} starts at {start or 'nothing'}")
        if len(chain) > limit:
            problems.append(f"chain {index} holds {len(chain)} registers")
        clocks = {netlist.clock_port(netlist.net_of.get((name, "CLK"))) for name in chain}
        if clocks and clocks != {domain}:
            problems.append(f"chain {index} runs on {' '.join(sorted(str(clock) for clock in clocks))}")
        if chain and re.search(r"(^|[./])stage1[^./]*$", chain[-1]):
            problems.append(f"chain {index} ends on {chain[-1]}")
    loose = len(registers) - len(members)
    if loose:
        problems.append(f"{loose} registers in no chain")
    result.report("scan chains", not problems,
                  f"{len(domains)} chains of {min(lengths)} to {max(lengths)} registers"
                  + ("" if not problems else "; " + "; ".join(problems[:6])))

    enable = netlist.net_of.get(("PIN", "scan_en"))
    direct = [owner for owner, pin in netlist.loads.get(enable, []) if pin == "SCE" and owner in registers]
    unbuffered = []
    for name in registers:
        source, _ = netlist.through_buffers(netlist.net_of.get((name, "SCE")))
        if source != "PIN":
            unbuffered.append(name)
    buffers = 0
    widest = 0
    nets = [enable]
    while nets:
        net = nets.pop()
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for owner, _ in loads:
            if owner != "PIN" and re.search(r"__(clk)?(buf|inv)", netlist.master(owner)):
                buffers += 1
                nets += [netlist.net_of[(owner, pin)] for pin, direction in
                         library.directions[netlist.master(owner)].items()
                         if direction == "OUTPUT" and (owner, pin) in netlist.net_of]
    limit = int(settings["scan_enable_fanout"])
    result.report("scan enable tree", not direct and not unbuffered and widest <= limit,
                  f"{buffers} buffers, largest fanout {widest} (limit {limit}), "
                  f"{len(direct)} scan registers on the port net, {len(unbuffered)} not from scan_en")


def check_taps(design, library, result):
    if not legalized(design):
        result.report("taps", True, "not judged before the cells are legal")
        return
    reach = 15 * design.units
    taps = defaultdict(list)
    for component in design.components.values():
        if "tapvpwrvgnd" in component.master:
            taps[component.y].append(component.x)
    for row in taps.values():
        row.sort()
    worst = 0
    far = 0
    for component in design.components.values():
        if is_macro(component) or "tapvpwrvgnd" in component.master or component.status == "UNPLACED":
            continue
        if component.master not in library.sizes:
            continue
        x0, y0, x1, _ = box_of(design, library, component)
        nearest = None
        for y in (y0 - design.row_height, y0, y0 + design.row_height):
            row = taps.get(y, [])
            at = bisect.bisect_left(row, x0)
            for tap in row[max(at - 1, 0):at + 2]:
                distance = max(tap - x1, x0 - tap, 0)
                nearest = distance if nearest is None else min(nearest, distance)
        nearest = reach * 10 if nearest is None else nearest
        worst = max(worst, nearest)
        far += nearest > reach
    result.report("taps", far == 0, f"farthest cell {microns(design, worst):.1f} um from a tap, {far} beyond 15 um")


# ----------------------------------------------------------------------------
# Deliberately broken copy
# ----------------------------------------------------------------------------
def break_design(design, netlist):
    """One fault of each kind, to show that every check can fail."""
    placed = sorted(name for name, component in design.components.items() if is_macro(component))
    design.components[placed[0]].x += 20 * design.units
    design.components[placed[1]].orient = "S"
    design.pins["rpt_valid"].x = design.die[0]
    for name, component in design.components.items():
        if is_register(component) and (name, "SCD") in netlist.net_of:
            del netlist.net_of[(name, "SCD")]
            break


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("placed_def")
    parser.add_argument("settings")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--broken", action="store_true",
                        help="check a copy with one fault of each kind, which must fail")
    arguments = parser.parse_args()

    settings = macros.read_settings(arguments.settings)
    library = read_lefs(arguments.lefs)
    design = read_def(arguments.placed_def)
    netlist = Netlist(design, library)
    if arguments.broken:
        break_design(design, netlist)

    result = Result()
    check_outline(design, library, settings, result)
    check_macros(design, library, settings, result)
    check_lanes(design, library, result)
    check_pins(design, settings, result)
    check_layers(design, library, settings, result)
    check_taps(design, library, result)
    check_scan(design, netlist, library, settings, result)

    print(f"{'FAIL' if result.failures else 'PASS'}  check_placed           "
          f"{result.failures} of the checks failed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
