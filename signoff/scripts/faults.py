#!/usr/bin/env python3
# ============================================================================
# faults.py    Deliberately broken inputs for the own checks
# ============================================================================

import argparse
import re
import sys

import netlist
from scan_shift import trace_chain

PLAIN = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?$")


def verilog_name(net):
    return net if PLAIN.match(net) or net.startswith("1'b") else f"\\{net} "


def rewrite_instances(source, target, changes):
    """Copy a netlist, replacing pin connections: {instance: {pin: net}}."""
    text = open(source).read()
    statements = text.split(";")
    head = re.compile(r"^\s*\S+\s+\\?(\S+)\s*\(")
    done = set()
    for index, statement in enumerate(statements):
        match = head.match(statement)
        if match is None or match.group(1) not in changes:
            continue
        for pin, net in changes[match.group(1)].items():
            statement, count = re.subn(rf"\.{pin}\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}({net})", statement)
            if count != 1:
                raise ValueError(f"{match.group(1)}: pin {pin} not found once")
        statements[index] = statement
        done.add(match.group(1))
    if done != set(changes):
        raise ValueError(f"instances not found: {sorted(set(changes) - done)[:4]}")
    with open(target, "w") as handle:
        handle.write(";".join(statements))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def far_gate(arguments):
    """The sample region's gate moved 500 um towards the middle of the die."""
    text = open(arguments.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    entry = re.compile(r"(-\s+u_clocks\.u_gate_sample\.u_cell\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)"
                       r"(-?\d+)(\s+-?\d+\s*\))")
    match = entry.search(text)
    if match is None:
        raise ValueError("no placed sample gate")
    x = int(match.group(2))
    moved = x + 500 * units if x < (die[0] + die[2]) / 2 else x - 500 * units
    with open(arguments.target, "w") as handle:
        handle.write(text[:match.start(2)] + str(moved) + text[match.end(2):])


def ungated(arguments):
    """Every register of the largest region clocked from the ungated branch."""
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.source, cells)
    root = design.net_of.get(("u_clocks.u_mux_smp.u_cell", "X"))
    if root is None:
        raise ValueError("no clk_smp mux output")
    regions = {}
    for name, instance in design.instances.items():
        cell = cells.get(instance.master)
        if cell is not None and cell.flop:
            owner, _ = design.source(design.net_of.get((name, cell.clock_pins[0])))
            if owner and owner.startswith("u_clocks.u_gate_"):
                regions.setdefault(owner, []).append((name, cell.clock_pins[0]))
    largest = max(regions.values(), key=len)
    changes = {name: {pin: verilog_name(root)} for name, pin in largest}
    rewrite_instances(arguments.source, arguments.target, changes)


def short_core(arguments):
    """The top fifth of the rows taken out, as if the core were lower."""
    with open(arguments.source) as handle:
        lines = handle.readlines()
    rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    limit = min(rows) + 0.8 * (max(rows) - min(rows))
    with open(arguments.target, "w") as handle:
        for line in lines:
            if not (line.startswith("ROW ") and int(line.split()[4]) > limit):
                handle.write(line)


def cut_chain(arguments):
    """The scan input of the middle register of chain 5 tied low."""
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.source, cells)
    chain, problem = trace_chain(design, 5)
    if problem:
        raise ValueError(f"chain 5: {problem}")
    rewrite_instances(arguments.source, arguments.target, {chain[len(chain) // 2]: {"SCD": "1'b0"}})


def undriven_output(arguments):
    """smp_ready left without a driver."""
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.source, cells)
    owner, pin = design.driver.get("smp_ready", (None, None))
    if owner in (None, "PORT", "ASSIGN"):
        raise ValueError(f"smp_ready is driven by {owner}")
    rewrite_instances(arguments.source, arguments.target, {owner: {pin: ""}})


def open_gate(arguments):
    """The correlator region's gate held open by its test enable tied high."""
    gate = "u_clocks.u_gate_correlator.u_enable"
    text = open(arguments.source).read()
    if not re.search(rf"\bsky130_fd_sc_hd__or2_\d+\s+\\{re.escape(gate)}\s", text):
        raise ValueError(f"no test enable OR cell {gate}")
    rewrite_instances(arguments.source, arguments.target, {gate: {"B": "1'b1"}})
    print("opened correlator")


def def_clock_region(net, drivers, net_of, masters):
    """Region of the regional gate behind a DEF net, through buffers and
    inverters, or None."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        region = re.match(r"u_clocks\.u_gate_(\w+)\.u_cell$", driver.replace("\\", ""))
        if region:
            return region.group(1)
        if not re.search(r"__(clk|dly)?(buf|inv|gate|metal|dlybuf)", masters.get(driver, "")):
            return None
        net = net_of.get((driver, "A"))
    return None


def wrong_region_gate(arguments):
    """A sample port gate's NAND A and latch GATE_N moved onto the clock net
    of the first tracker port gate."""
    gate = "u_buffer.u_bank0.u_gate1"
    text = open(arguments.source).read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, flags=re.M))
    plain = {component.replace("\\", ""): component for component in masters}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = text[start:end].split(";")

    # Pins of each net, before its first option
    nets = {}
    net_of = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        if match is None:
            continue
        nets[match.group(1)] = index
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            net_of[(component, pin)] = match.group(1)
            if pin in ("X", "Y"):
                drivers[match.group(1)] = component

    nand, latch = plain.get(f"{gate}.u_nand"), plain.get(f"{gate}.u_latch")
    donors = sorted(component for name, component in plain.items()
                    if re.match(r"u_tracker\..*\.u_gate[01]\.u_nand$", name))
    if nand is None or latch is None or not donors:
        raise ValueError(f"no port gate {gate} or no tracker port gate")
    source = net_of.get((nand, "A"))
    target = net_of.get((donors[0], "A"))
    regions = [def_clock_region(net, drivers, net_of, masters) for net in (source, target)]
    if regions != ["sample", "tracker"]:
        raise ValueError(f"{gate} on {source} ({regions[0]}), {donors[0]} on {target} ({regions[1]})")

    # Both clock pins off their nets and onto the tracker net
    for component, pin in ((nand, "A"), (latch, "GATE_N")):
        index = nets[net_of[(component, pin)]]
        statements[index], count = re.subn(rf"\(\s*{re.escape(component)}\s+{pin}\s*\)[ \t]?", "",
                                           statements[index], count=1)
        if count != 1:
            raise ValueError(f"{component} {pin} not found on its net")
        index = nets[target]
        statements[index] = re.sub(r"^\s*-\s+\S+", lambda name: f"{name.group(0)} ( {component} {pin} )",
                                   statements[index], count=1)
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + ";".join(statements) + text[end:])
    print(f"moved {gate} {regions[0]} {regions[1]}")


def open_port_gate(arguments):
    """An SRAM port gate, the first or the one named, held open by its NAND's
    latch input tied high."""
    text = open(arguments.source).read()
    wanted = re.escape(arguments.gate).replace(r"\.u_gate", r")\.u_gate(") if arguments.gate else None
    pattern = (r"\bsky130_fd_sc_hd__nand2_\d+\s+\\(" + wanted + r")\.u_nand\s" if wanted
               else r"\bsky130_fd_sc_hd__nand2_\d+\s+\\(\S+)\.u_gate([01])\.u_nand\s")
    found = re.search(pattern, text)
    if found is None:
        raise ValueError(f"no SRAM port gate NAND {arguments.gate or '(u_gate0.u_nand or u_gate1.u_nand)'}")
    rewrite_instances(arguments.source, arguments.target, {f"{found.group(1)}.u_gate{found.group(2)}.u_nand": {"B": "1'b1"}})
    print(f"opened {found.group(1)} {found.group(2)}")


def async_fifo_write(arguments):
    """The tracker's FIFO write register cleared straight from the reset
    again: its register becomes one with an asynchronous clear on the net
    that clears the tracker's sequencer."""
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.source, cells)
    register = next((name for name in sorted(design.instances) if name.startswith("u_tracker.fifo_write")), None)
    sequencer = next((name for name in sorted(design.instances) if name.startswith("u_tracker.state")
                      and (name, "RESET_B") in design.net_of), None)
    if register is None or sequencer is None:
        raise ValueError("no u_tracker.fifo_write register, or no cleared u_tracker.state register")
    master = design.instances[register].master
    if not re.fullmatch(r"sky130_fd_sc_hd__s?dfxtp_[124]", master):
        raise ValueError(f"{register} is a {master}, not a register without a reset")
    reset = design.net_of[(sequencer, "RESET_B")]
    text = open(arguments.source).read()
    pattern = re.compile(rf"\b{master}(\s+\\{re.escape(register)}\s*\()")
    text, count = pattern.subn(lambda match: master.replace("dfxtp", "dfrtp") + match.group(1)
                               + f" .RESET_B({verilog_name(reset)}),", text)
    if count != 1:
        raise ValueError(f"{register} not found once")
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"cleared {register} from {reset}")


def clock_path_limit(arguments):
    """A clock-path slew limit added to the constraints."""
    text = open(arguments.source).read()
    with open(arguments.target, "w") as handle:
        handle.write(text + "\nset_max_transition 0.5 -clock_path [all_clocks]\n")


def leaf_clock_net(arguments):
    """The net on the clock pin of the first register by name whose clock
    comes from a buffer."""
    cells = netlist.read_liberty(arguments.liberty)
    design = netlist.Netlist(arguments.netlist, cells)
    chosen = None
    for name in sorted(design.instances):
        cell = design.cell(name)
        if cell is None or not cell.flop:
            continue
        net = design.net_of.get((name, cell.clock_pins[0]))
        owner, _ = design.driver.get(net, (None, None))
        if owner not in (None, "PORT", "ASSIGN") and design.cell(owner) and design.cell(owner).is_buffer():
            chosen = net
            break
    if chosen is None:
        raise ValueError("no register clocked from a buffer")
    return chosen


def spef_net_keys(lines, chosen):
    """The names by which a SPEF file may give a net's *D_NET section."""
    # SPEF names escape every character that is not a letter, digit or _
    index = None
    for line in lines:
        match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
        if match and re.sub(r"\\(.)", r"\1", match.group(2)) == chosen:
            index = match.group(1)
            break
    keys = {index} if index else set()
    keys.add(re.sub(r"([^\w])", r"\\\1", chosen))
    return keys


def missing_clock_net(arguments):
    """The parasitics of one leaf clock net taken out: the net on the clock
    pin of the first register by name whose clock comes from a buffer."""
    chosen = leaf_clock_net(arguments)
    with open(arguments.source) as handle:
        lines = handle.readlines()
    keys = spef_net_keys(lines, chosen)
    kept = []
    removed = 0
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"] and len(words) > 1 and words[1] in keys:
            inside = True
            removed += 1
        if not inside:
            kept.append(line)
        elif words[:1] == ["*END"]:
            inside = False
    if removed != 1:
        raise ValueError(f"{chosen}: {removed} *D_NET sections found")
    with open(arguments.target, "w") as handle:
        handle.writelines(kept)
    print(f"removed {chosen}")


def heavy_clock_net(arguments):
    """Every capacitance of one leaf clock net made forty times larger: the
    net on the clock pin of the first register by name whose clock comes
    from a buffer."""
    chosen = leaf_clock_net(arguments)
    with open(arguments.source) as handle:
        lines = handle.readlines()
    keys = spef_net_keys(lines, chosen)
    changed = []
    sections = 0
    inside = section = False
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"] and len(words) == 3 and words[1] in keys:
            inside = True
            sections += 1
            line = f"*D_NET {words[1]} {float(words[2]) * 40:g}\n"
        elif inside and words[:1] == ["*END"]:
            inside = section = False
        elif inside and words[:1] and words[0].startswith("*"):
            section = words[0] == "*CAP"
        elif inside and section and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * 40:g}"
            line = " ".join(words) + "\n"
        changed.append(line)
    if sections != 1:
        raise ValueError(f"{chosen}: {sections} *D_NET sections found")
    with open(arguments.target, "w") as handle:
        handle.writelines(changed)
    print(f"loaded {chosen}")


def tiny_slew_limit(arguments):
    """The first data input of an SRAM view limited to 0.001 ns."""
    text = open(arguments.source).read()
    match = re.search(r"(\b(?:bus|pin)\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?max_transition\s*:\s*)([0-9.]+)", text)
    if match is None:
        raise ValueError("no input with a max_transition")
    with open(arguments.target, "w") as handle:
        handle.write(text[:match.start(3)] + "0.001" + text[match.end(3):])
    print(f"limited {match.group(2)}")


def drop_spare(arguments):
    """The first spare cell in the DEF taken out, with its pins."""
    with open(arguments.source) as handle:
        lines = handle.readlines()
    entry = re.compile(r"^\s*-\s+(spare_\S+)\s")
    section = None
    chosen = None
    kept = []
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and chosen is None and entry.match(line):
            if not line.rstrip().endswith(";"):
                raise ValueError(f"{entry.match(line).group(1)}: component entry over several lines")
            chosen = entry.match(line).group(1)
            pin = re.compile(rf"\(\s*{re.escape(chosen)}\s+\S+\s*\)[ \t]?")
            continue
        elif section == "NETS" and chosen and words[:1] in (["-"], ["("]):
            line = pin.sub("", line)
            if not line.strip():
                continue
        kept.append(line)
    if chosen is None:
        raise ValueError("no spare_ component")

    # One component fewer
    for index, line in enumerate(kept):
        count = re.match(r"^COMPONENTS (\d+) ;", line)
        if count:
            kept[index] = f"COMPONENTS {int(count.group(1)) - 1} ;\n"
            break
    with open(arguments.target, "w") as handle:
        handle.writelines(kept)
    print(f"removed {chosen}")


FAULTS = {"far-gate": far_gate, "ungated": ungated, "short-core": short_core,
          "cut-chain": cut_chain, "undriven-output": undriven_output, "clock-path-limit": clock_path_limit,
          "missing-clock-net": missing_clock_net, "heavy-clock-net": heavy_clock_net, "tiny-slew-limit": tiny_slew_limit, "open-gate": open_gate,
          "drop-spare": drop_spare, "wrong-region-gate": wrong_region_gate,
          "open-port-gate": open_port_gate, "async-fifo-write": async_fifo_write}


def main():
    parser = argparse.ArgumentParser(description="Write a deliberately broken copy of a check's input.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--netlist", help="netlist that a layout fault queries")
    parser.add_argument("--gate", help="the port gate that open-port-gate holds open, e.g. u_buffer.u_bank1.u_gate0")
    arguments = parser.parse_args()
    try:
        FAULTS[arguments.fault](arguments)
    except (OSError, ValueError) as error:
        print(f"{arguments.fault}: {error}")
        sys.exit(1)
    print(f"{arguments.fault}: {arguments.target}")


if __name__ == "__main__":
    main()
