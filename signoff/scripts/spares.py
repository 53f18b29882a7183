#!/usr/bin/env python3
# ============================================================================
# spares.py    Spare cell groups against the layout
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

# Registers of the kit by name, the flip-flops that a spare register can
# stand in for. Delay cells (dlygate, dlymetal), clock gates (dlclkp,
# sdlclkp) and the clock gates' enable latches (dlxtn), which stand beside
# their gates and the SRAM clock pins, are not counted.
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_REGISTER = re.compile(r"^sky130_fd_sc_hd__se?df")
NOT_LOGIC = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 10


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}

    def signal_pins(self):
        return {pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")}

    def outputs(self):
        return {pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"}


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class PlanCell:
    def __init__(self, line, group, name, master, x, y, orient, pins):
        self.line = line
        self.group = group
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.pins = pins


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = macros[words[1]] = Macro(words[1])
                elif macro is None:
                    continue
                elif words[:2] == ["END", macro.name]:
                    macro = pin = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = ("", "SIGNAL")
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    macro.pins[pin] = (words[1], macro.pins[pin][1])
                elif pin and words[0] == "USE" and len(words) >= 2:
                    macro.pins[pin] = (macro.pins[pin][0], words[1])
                elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                    macro.kind = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
    return macros


def read_def(path):
    """Units, components and net connections of a DEF, and whatever the
    reader could not account for."""
    units = None
    components = {}
    nets = {}
    mismatches = []
    section = None
    declared = 0
    statement = ""
    net = None
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section, declared = words[0], int(words[1])
                continue
            if words[:2] == ["END", section]:
                found = len(components) if section == "COMPONENTS" else len(nets)
                if found != declared or statement.strip():
                    mismatches.append(f"{section} declares {declared}, {found} read")
                section = None
                statement = ""
                continue

            # Components, one statement up to its semicolon
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                head = statement.split()
                spot = placement.search(statement)
                if len(head) < 3 or head[0] != "-":
                    mismatches.append(f"unread component {statement.strip()[:80]}")
                elif spot:
                    components[head[1]] = Component(head[1], head[2], spot.group(1), int(spot.group(2)),
                                                    int(spot.group(3)), spot.group(4))
                else:
                    components[head[1]] = Component(head[1], head[2], "UNPLACED", None, None, None)
                statement = ""
                continue

            # Net connections stand before the first "+", routing after it
            if words[0] == "-":
                net = words[1]
                nets[net] = []
                text = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            elif words[0] == "(" and net is not None:
                text = line
            else:
                if words[0] == "+" or words[-1] == ";":
                    net = None
                continue
            parts = re.split(r"\s\+\s", text, maxsplit=1)
            nets[net] += connection.findall(parts[0].split(";")[0])
            if len(parts) > 1 or ";" in text:
                net = None
    if units is None:
        mismatches.append("no UNITS DISTANCE MICRONS")
    if section is not None:
        mismatches.append(f"{section} section not closed")
    return units, components, nets, mismatches


def read_plan(path, macros, faults):
    """Groups {name: (x, y)} and cells in plan order, with a fault for
    every line that does not read."""
    groups = {}
    cells = []
    names = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")

        def bad(reason):
            faults["spare plan"].append(f"line {number}: {reason}")

        if fields[0] == "group":
            if len(fields) != 4:
                bad(f"a group takes 4 fields, not {len(fields)}")
                continue
            try:
                anchor = (float(fields[2]), float(fields[3]))
            except ValueError:
                bad(f"anchor {fields[2]} {fields[3]} is not a number")
                continue
            if not re.fullmatch(r"\S+", fields[1]) or fields[1] in groups:
                bad(f"group name '{fields[1]}' is empty or repeated")
                continue
            groups[fields[1]] = anchor
        elif fields[0] == "cell":
            if len(fields) != 8:
                bad(f"a cell takes 8 fields, not {len(fields)}")
                continue
            _, group, name, master, x, y, orient, pin_text = fields
            if not name.startswith("spare_") or name in names:
                bad(f"cell name '{name}' does not start with spare_ or is repeated")
                continue
            if orient not in ORIENTS:
                bad(f"{name}: orientation '{orient}'")
                continue
            try:
                x, y = Decimal(x), Decimal(y)
            except InvalidOperation:
                x = y = Decimal("NaN")
            if not (x.is_finite() and y.is_finite()):
                bad(f"{name}: location {fields[4]} {fields[5]} is not a number")
                continue
            pins = {}
            for pair in pin_text.split():
                pin, colon, net = pair.partition(":")
                if not colon or not pin or not net or pin in pins:
                    bad(f"{name}: pin entry '{pair}'")
                    break
                pins[pin] = net
            else:
                macro = macros.get(master)
                if macro is None:
                    bad(f"{name}: no LEF for {master}")
                    continue
                if set(pins) != macro.signal_pins():
                    bad(f"{name}: pins {' '.join(sorted(pins))}, the LEF of {master} has "
                        f"{' '.join(sorted(macro.signal_pins()))}")
                    continue
                names.add(name)
                cells.append(PlanCell(number, group, name, master, x, y, orient, pins))
        else:
            bad(f"unknown record '{fields[0]}'")

    for cell in cells:
        if cell.group not in groups:
            faults["spare plan"].append(f"line {cell.line}: {cell.name} is in group {cell.group}, "
                                        "which the plan does not declare")
    members = Counter(cell.group for cell in cells)
    for group in groups:
        if not members[group]:
            faults["spare plan"].append(f"group {group} holds no cell")
    return groups, cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_cells(plan, components, nets, units, faults):
    """Master, placement and pin nets of every planned cell."""
    pin_nets = defaultdict(dict)
    for net, pins in nets.items():
        for owner, pin in pins:
            pin_nets[owner][pin] = net

    for cell in plan:
        component = components.get(cell.name)
        if component is None:
            faults["spare present"].append(f"{cell.name} is not in the DEF")
            continue
        if component.master != cell.master:
            faults["spare master"].append(f"{cell.name} is {component.master} in the DEF, "
                                          f"{cell.master} in the plan")
        if component.status != "FIXED":
            faults["spare fixed"].append(f"{cell.name} is {component.status}")
        x, y = cell.x * units, cell.y * units
        if x != int(x) or y != int(y):
            faults["spare location"].append(f"{cell.name}: plan location ({cell.x}, {cell.y}) "
                                            "is not on a DEF unit")
        elif (component.x, component.y, component.orient) != (int(x), int(y), cell.orient):
            where = (f"({component.x / units:.3f}, {component.y / units:.3f}) {component.orient}"
                     if component.x is not None else "unplaced")
            faults["spare location"].append(f"{cell.name} at {where} in the DEF, "
                                            f"({cell.x}, {cell.y}) {cell.orient} in the plan")

        for pin, net in sorted(cell.pins.items()):
            found = pin_nets[cell.name].get(pin)
            if net == "-" and found is not None:
                faults["spare connection"].append(f"{cell.name}/{pin} is on {found}, open in the plan")
            elif net != "-" and found != net:
                faults["spare connection"].append(f"{cell.name}/{pin} is on {found or 'no net'} "
                                                  f"in the DEF, {net} in the plan")
        for pin, net in sorted(pin_nets[cell.name].items()):
            if pin not in cell.pins:
                faults["spare connection"].append(f"{cell.name}/{pin} is on {net}, which the plan does not list")


def check_tie_nets(plan, nets, macros, faults):
    """Every net of the plan holds the planned pins, its driver among them,
    and nothing else."""
    planned = defaultdict(set)
    for cell in plan:
        for pin, net in cell.pins.items():
            if net != "-":
                planned[net].add((cell.name, pin))
    masters = {cell.name: cell.master for cell in plan}
    for net, pins in sorted(planned.items()):
        drivers = [f"{owner}/{pin}" for owner, pin in sorted(pins) if pin in macros[masters[owner]].outputs()]
        if len(drivers) != 1:
            faults["spare plan"].append(f"net {net} has {len(drivers)} drivers in the plan"
                                        + (f" ({', '.join(drivers)})" if drivers else ""))
        if net not in nets:
            faults["spare tie net"].append(f"{net} is not in the DEF")
            continue
        found = {(owner, pin) for owner, pin in nets[net]}
        for owner, pin in sorted(found - pins):
            shown = f"port {pin}" if owner == "PIN" else f"{owner}/{pin}"
            faults["spare tie net"].append(f"{net} also holds {shown}")
        for owner, pin in sorted(pins - found):
            faults["spare tie net"].append(f"{net} lacks {owner}/{pin}")
    return planned


def read_used(path, plan, faults):
    """Spare cells that a change has connected: {name: {pin: net}}."""
    planned = {cell.name: cell for cell in plan}
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "moved":
            continue
        if fields[0] != "cell" or len(fields) < 4:
            faults["spare use"].append(f"line {number}: unread record '{line[:60]}'")
            continue
        name, master = fields[1], fields[2]
        cell = planned.get(name)
        if cell is None or cell.master != master or name in used:
            faults["spare use"].append(f"line {number}: {name} ({master}) is not a planned spare, "
                                       "or is listed twice")
            continue
        pins = dict(pair.partition(":")[::2] for pair in fields[3:])
        if set(pins) != set(cell.pins):
            faults["spare use"].append(f"line {number}: {name} lists pins {' '.join(sorted(pins))}")
            continue
        used[name] = pins
    if not used:
        faults["spare use"].append(f"{path} lists no spare cell")
    return used


def read_chains(path):
    lengths = []
    named = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "chain":
                continue
            if len(words) < 5 or not (words[0].isdigit() and words[2].isdigit() and words[3].isdigit()):
                raise ValueError(f"{path}: unread line {line.strip()}")
            lengths.append(int(words[2]))
            named += [word for word in words[4:] if word.startswith("spare_")]
    if not lengths:
        raise ValueError(f"{path}: no chain")
    return lengths, named


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of the layout against the flow's spare plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--chains", help="scan chain report of the layout")
    parser.add_argument("--used", help="record of the spare cells that a change has connected")
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance in um from a register "
                                                                    "to the nearest spare register")
    arguments = parser.parse_args()

    inputs = [arguments.def_file, arguments.plan] + arguments.lefs + ([arguments.chains] if arguments.chains else []) \
        + ([arguments.used] if arguments.used else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  spares  missing {', '.join(missing)}")
        sys.exit(1)

    faults = defaultdict(list)
    try:
        macros = read_lefs(arguments.lefs)
        groups, plan = read_plan(arguments.plan, macros, faults)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL  spares  {error}")
        sys.exit(1)
    if not groups:
        for fault in faults["spare plan"][:SHOWN]:
            print(f"FAIL  spare plan  {fault}")
        print(f"FAIL  spares  the plan {arguments.plan} holds no group")
        sys.exit(1)
    try:
        units, components, nets, mismatches = read_def(arguments.def_file)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"FAIL  spares  {arguments.def_file}: {error}")
        sys.exit(1)
    faults["spare def"] += mismatches
    if units is None:
        print(f"FAIL  spares  {arguments.def_file} has no units")
        sys.exit(1)

    # A spare that a change connected is held to the change's record, and
    # leaves the tie nets, the spares' area and the reach
    used = read_used(arguments.used, plan, faults) if arguments.used else {}
    for cell in plan:
        if cell.name in used:
            cell.pins = used[cell.name]

    # Planned cells, their nets, and spares the plan does not list
    check_cells(plan, components, nets, units, faults)
    planned_nets = check_tie_nets([cell for cell in plan if cell.name not in used], nets, macros, faults)
    group_of = {cell.name: cell.group for cell in plan}
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    for name in sorted(set(spares) - set(group_of)):
        faults["spare in plan"].append(f"{name} is in the DEF but not in the plan")
    spares = {name: component for name, component in spares.items() if name not in used}

    # Areas from the LEF outlines
    by_master = Counter(component.master for component in spares.values())
    unknown = sorted({component.master for component in components.values()
                      if macros.get(component.master) is None or macros[component.master].width is None})
    for master in unknown:
        faults["spare def"].append(f"no LEF outline for {master}")

    def area(master):
        macro = macros.get(master)
        return macro.width * macro.height if macro and macro.width is not None else 0.0

    spare_area = sum(area(master) * count for master, count in by_master.items())
    logic_area = sum(area(component.master) for name, component in components.items()
                     if not name.startswith("spare_") and not NOT_LOGIC.match(component.master)
                     and macros.get(component.master) is not None and macros[component.master].kind != "BLOCK")
    share = 100.0 * spare_area / logic_area if logic_area else 0.0

    # Chains hold the logic's scan registers alone
    scan_registers = sum(1 for name, component in components.items()
                         if SCAN_REGISTER.match(component.master) and (not name.startswith("spare_") or name in used))
    chain_detail = "no chain report given, so the spares' scan pins are judged by their nets alone"
    if arguments.chains:
        try:
            lengths, named = read_chains(arguments.chains)
        except (OSError, ValueError) as error:
            faults["spare scan"].append(str(error))
        else:
            for name in named:
                if name not in used:
                    faults["spare scan"].append(f"{name} is in the chain report")
            if sum(lengths) != scan_registers:
                faults["spare scan"].append(f"the {len(lengths)} chains hold {sum(lengths)} registers, "
                                            f"the DEF {scan_registers} scan registers besides the spares")
            chain_detail = (f"{len(lengths)} chains of {sum(lengths)} registers, "
                            f"no unused spare among them or in the report")

    # Reach from every register to the nearest spare register
    registers = [component for name, component in components.items()
                 if REGISTER.match(component.master) and (not name.startswith("spare_") or name in used)
                 and component.x is not None]
    spare_registers = [component for component in spares.values()
                       if REGISTER.match(component.master) and component.x is not None]
    worst = None
    beyond = 0
    if not registers:
        faults["spare reach"].append("the DEF holds no register")
    elif not spare_registers:
        faults["spare reach"].append("the DEF holds no spare register")
    else:
        points = [(spare.x, spare.y, spare.name) for spare in spare_registers]
        for register in registers:
            distance, nearest = min((math.hypot(register.x - x, register.y - y), name) for x, y, name in points)
            distance /= units
            beyond += distance > arguments.reach
            if worst is None or distance > worst[0]:
                worst = (distance, register.name, group_of.get(nearest, nearest))
        if beyond:
            faults["spare reach"].append(f"{beyond} of {len(registers)} registers beyond {arguments.reach:g} um, "
                                         f"the worst {worst[1]} at {worst[0]:.1f} um from group {worst[2]}")

    # Figures
    print(f"layout {arguments.def_file}")
    print(f"plan   {arguments.plan}")
    print()
    print("Spare cells in the DEF by master")
    print(f"{'master':<32}{'cells':>8}{'area um2':>12}")
    for master, count in sorted(by_master.items()):
        print(f"{master:<32}{count:>8}{area(master) * count:>12,.1f}")
    print(f"{'total':<32}{sum(by_master.values()):>8}{spare_area:>12,.1f}")
    print()
    print(f"{'groups in the plan':<28}{len(groups):>12}")
    print(f"{'cells in the plan':<28}{len(plan):>12}")
    if arguments.used:
        print(f"{'cells used by the change':<28}{len(used):>12}  {' '.join(sorted(used))}")
        print(f"{'cells left':<28}{len(plan) - len(used):>12}")
    print(f"{'spare registers':<28}{len(spare_registers):>12}")
    print(f"{'spare area':<28}{spare_area:>12,.1f} um2" + (" (cells left)" if used else ""))
    print(f"{'logic cell area':<28}{logic_area:>12,.1f} um2 (without spares, fill, decap, taps, macros)")
    print(f"{'spare share':<28}{share:>12.2f} %")
    print(f"{'registers':<28}{len(registers):>12}")
    if worst:
        print(f"{'worst register':<28}{worst[0]:>12.1f} um  {worst[1]} from group {worst[2]}")
    print()

    # Verdicts
    checks = [
        ("spare def", "DEF read in full, every master with a LEF outline"),
        ("spare plan", f"{len(groups)} groups and {len(plan)} cells read"),
        ("spare present", f"{len(plan)} planned cells in the DEF"),
        ("spare master", "every planned master matches"),
        ("spare fixed", "every planned cell FIXED"),
        ("spare location", "every planned location and orientation matches"),
        ("spare use", f"{len(used)} cells of the change's record, all planned" if arguments.used
         else "no change record given"),
        ("spare connection", "every planned pin on its net, every open pin on none"
         + (", used cells as the change records them" if used else "")),
        ("spare tie net", f"{len(planned_nets)} nets hold exactly their planned pins"),
        ("spare in plan", f"{len(spares)} spare_ components in the DEF, all planned"),
        ("spare scan", chain_detail),
        ("spare reach", f"{len(registers)} registers within {arguments.reach:g} um of a spare register"),
    ]
    failures = 0
    for name, detail in checks:
        found = faults.get(name, [])
        if not found:
            print(f"PASS  {name}  {detail}")
            continue
        failures += len(found)
        for fault in found[:SHOWN]:
            print(f"FAIL  {name}  {fault}")
        if len(found) > SHOWN:
            print(f"FAIL  {name}  {len(found) - SHOWN} more")

    if failures:
        print(f"FAIL  spares  {failures} fault{'' if failures == 1 else 's'}")
    else:
        print(f"PASS  spares  {len(groups)} groups, {len(plan)} cells, {len(spare_registers)} registers, "
              f"{share:.2f} % of the logic area, worst register {worst[0]:.1f} um from a spare register")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
