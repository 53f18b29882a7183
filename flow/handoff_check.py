#!/usr/bin/env python3
# ============================================================================
# handoff_check.py    Load checks of the hand-off views
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter

# Edges of the ports, from the interface table of the specification
EDGES = {
    "west":  ["clk_smp", "rst_smp_n", "smp_*", "dec_*"],
    "east":  ["clk_host", "rst_host_n", "rpt_*"],
    "north": ["clk_ring", "rst_ring_n", "ring_*"],
    "south": ["clk_scan", "test_mode", "scan_*"],
}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SUPPLY_LAYER  = "met5"

SESSION_TIMEOUT = 1800
TOLERANCE       = 0.001

# Tool messages that a session may print and still pass
ALLOWED = {
    # The abstract check reads no timing views, and the kit's cell LEF holds
    # a statement that LEF 5.6 made obsolete
    "lef": [r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell",
            r"\[WARNING ODB-0220\] WARNING \(LEFPARS-2008\): NOWIREEXTENSIONATPIN statement is obsolete"],
    "liberty": [],
    "spef": [],
    "sdc": [],
}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_die(path):
    """Die rectangle of a DEF, in microns."""
    head = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "ROW")):
                break
            head.append(line)
    text = "".join(head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if units is None or die is None:
        raise Failure(f"{path} has no units or rectangular die area")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in die.groups())


def read_declarations(path, top):
    """Port declarations of the module header, as written."""
    declarations = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and words and words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
            elif declarations and words:
                break
    if not declarations:
        raise Failure(f"{path} has no module {top} with ports")
    return declarations


def read_ports(path, top):
    """Port bits and their directions."""
    ports = {}
    for declaration in read_declarations(path, top):
        words = declaration.rstrip(";").split()
        direction, name = words[0], words[-1]
        bus = re.match(r"\[(\d+):(\d+)\]$", words[1]) if len(words) == 3 else None
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][^\s(]*) ?\(")


def read_masters(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(1)] += 1
    return masters


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def clocks_of(sdc_path):
    clocks = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"create_clock\s+.*-name\s+(\S+).*\[get_ports\s+(\S+?)\]", line)
            if match:
                clocks[match.group(1)] = match.group(2)
    return clocks


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------
MESSAGE = re.compile(r"^(\[(WARNING|ERROR)\s|Warning\b|Error\b)")


def run_session(command, script, work, name, allowed):
    """Runs a Tcl script and returns its facts; any other message fails it."""
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, f"{name}.tcl")
    log_path = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script + "\nputs \"fact end\"\n")
    try:
        result = subprocess.run(command + [script_path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} took over {SESSION_TIMEOUT} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    messages = [line for line in lines if MESSAGE.match(line)
                and not any(re.search(pattern, line) for pattern in allowed)]
    if messages:
        raise Failure(f"{len(messages)} messages in {log_path}, first: {messages[0]}")
    facts = [line.split()[1:] for line in lines if line.startswith("fact ")]
    if result.returncode != 0 or ["end"] not in facts:
        raise Failure(f"{name} ended with code {result.returncode} before its last line ({log_path})")
    return facts


def openroad(arguments):
    return [arguments.openroad, "-no_init", "-no_splash", "-exit"]


def sta(arguments):
    return [arguments.sta, "-no_init", "-no_splash", "-exit"]


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(arguments):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise Failure(f"top cells {tops}, expected {arguments.top}")
    top = layout.cell(arguments.top)

    # Outline
    die = read_die(arguments.def_file)
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > TOLERANCE for a, b in zip(outline, die)):
        raise Failure(f"top cell spans {outline}, die is {die}")

    # Cells without layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    if empty:
        raise Failure(f"{len(empty)} cells have no layout: {' '.join(empty[:5])}")

    # SRAMs, placed as the netlist has them and drawn as the kit has them
    wanted = read_masters(arguments.netlist)
    placed = Counter(instance.cell.name for instance in top.each_inst())
    notes = []
    for macro, size in read_macro_sizes(arguments.macro_lefs).items():
        if placed[macro] != wanted[macro]:
            raise Failure(f"{macro}: {placed[macro]} instances in the top cell, {wanted[macro]} in the netlist")
        cell = layout.cell(macro)
        extent = (cell.dbbox().width(), cell.dbbox().height())
        if any(abs(a - b) > TOLERANCE for a, b in zip(extent, size)):
            raise Failure(f"{macro} measures {extent}, its LEF {size}")
        kit_path = next((path for path in arguments.macro_gds if os.path.basename(path) == f"{macro}.gds"), None)
        if kit_path is None:
            raise Failure(f"no kit layout given for {macro}")
        kit = kdb.Layout()
        kit.read(kit_path)
        if shape_counts(layout, cell) != shape_counts(kit, kit.cell(macro)):
            raise Failure(f"{macro} differs from the kit's layout in shapes per layer")
        notes.append(f"{placed[macro]} x {macro}")
    if not notes:
        raise Failure("no SRAM LEF given")
    return f"top cell {arguments.top}, {outline[2]:.3f} x {outline[3]:.3f} um, {', '.join(notes)} as in the kit"


# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
LEF_SCRIPT = """
read_lef {tech}
read_lef {cells}
foreach lef {{{macros}}} {{
    read_lef $lef
}}
read_lef {abstract}
read_verilog {netlist}
link_design {top}

set block [ord::get_db_block]
set micron [expr {{double([[[$block getDb] getTech] getDbUnitsPerMicron])}}]
set master [[ord::get_db] findMaster {top}]
puts "fact size [expr {{[$master getWidth] / $micron}}] [expr {{[$master getHeight] / $micron}}]"
foreach mterm [$master getMTerms] {{
    set name [$mterm getName]
    puts "fact pin $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "fact shape $name [[$box getTechLayer] getName] [expr {{[$box xMin] / $micron}}]\\
                [expr {{[$box yMin] / $micron}}] [expr {{[$box xMax] / $micron}}] [expr {{[$box yMax] / $micron}}]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    puts "fact obstruction [[$box getTechLayer] getName] [expr {{[$box xMin] / $micron}}]\\
        [expr {{[$box yMin] / $micron}}] [expr {{[$box xMax] / $micron}}] [expr {{[$box yMax] / $micron}}]"
}}
foreach bterm [$block getBTerms] {{
    puts "fact port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}

set open 0
foreach inst [$block getInsts] {{
    incr count([[$inst getMaster] getName])
    foreach iterm [$inst getITerms] {{
        if {{[$iterm getSigType] in {{POWER GROUND}} && [$iterm getNet] eq "NULL"}} {{
            incr open
        }}
    }}
}}
foreach name [array names count] {{
    puts "fact master $name $count($name)"
}}
puts "fact open_supply $open"
"""


def edge_of(port):
    for edge, patterns in EDGES.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return edge
    return None


def on_edge(box, edge, die):
    left, bottom, right, top = box
    return {"west": abs(left - die[0]) < TOLERANCE, "east": abs(right - die[2]) < TOLERANCE,
            "south": abs(bottom - die[1]) < TOLERANCE, "north": abs(top - die[3]) < TOLERANCE}[edge]


def check_abstract(facts, die, settings):
    size = next(fact for fact in facts if fact[0] == "size")
    extent = (float(size[1]), float(size[2]))
    if abs(extent[0] - (die[2] - die[0])) > TOLERANCE or abs(extent[1] - (die[3] - die[1])) > TOLERANCE:
        raise Failure(f"abstract measures {extent}, die {die}")

    pins = {fact[1]: (fact[2], fact[3]) for fact in facts if fact[0] == "pin"}
    shapes = {}
    for fact in facts:
        if fact[0] == "shape":
            shapes.setdefault(fact[1], []).append((fact[2], tuple(float(value) for value in fact[3:7])))
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    supplies = {settings["power_net"]: "POWER", settings["ground_net"]: "GROUND"}
    strap = float(settings["strap_width"])

    for name, (direction, use) in sorted(pins.items()):
        if name in supplies:
            if use != supplies[name]:
                raise Failure(f"supply pin {name} has use {use}")
            if not shapes.get(name):
                raise Failure(f"supply pin {name} has no shape")
            for layer, box in shapes[name]:
                width = min(box[2] - box[0], box[3] - box[1])
                if layer != SUPPLY_LAYER or abs(width - strap) > TOLERANCE:
                    raise Failure(f"supply pin {name} has a {width:.3f} um shape on {layer}, not a {strap} um "
                                  f"strap on {SUPPLY_LAYER}")
            continue
        edge = edge_of(re.sub(r"\[\d+\]$", "", name))
        if edge is None:
            raise Failure(f"pin {name} belongs to no edge of the interface table")
        placed = shapes.get(name, [])
        if not placed or not all(layer == layers[edge] and on_edge(box, edge, die) for layer, box in placed):
            raise Failure(f"pin {name} is not on {layers[edge]} at the {edge} edge: {placed}")

    missing = sorted(set(supplies) - set(pins))
    if missing:
        raise Failure(f"abstract has no supply pin {' '.join(missing)}")

    covered = {fact[1] for fact in facts if fact[0] == "obstruction"
               and abs(float(fact[2]) - die[0]) < TOLERANCE and abs(float(fact[3]) - die[1]) < TOLERANCE
               and abs(float(fact[4]) - die[2]) < TOLERANCE and abs(float(fact[5]) - die[3]) < TOLERANCE}
    open_layers = [layer for layer in SIGNAL_LAYERS if layer not in covered]
    if open_layers:
        raise Failure(f"abstract leaves {' '.join(open_layers)} open over the die")
    return pins, supplies


def check_lef(arguments):
    die = read_die(arguments.def_file)
    settings = read_settings(arguments.settings)
    results = []
    for netlist in arguments.netlists:
        label = os.path.basename(netlist)
        script = LEF_SCRIPT.format(tech=arguments.tech_lef, cells=arguments.cell_lef,
                                   macros=" ".join(arguments.macro_lefs), abstract=arguments.lef,
                                   netlist=netlist, top=arguments.top)
        facts = run_session(openroad(arguments), script, arguments.work, f"lef_{label}", ALLOWED["lef"])
        pins, supplies = check_abstract(facts, die, settings)

        # Ports against pins
        ports = {fact[1]: (fact[2], fact[3]) for fact in facts if fact[0] == "port"}
        powered = any(name in ports for name in supplies)
        for name, (direction, use) in sorted(ports.items()):
            if name not in pins:
                raise Failure(f"{label}: port {name} has no pin in the abstract")
            if pins[name][0] != direction:
                raise Failure(f"{label}: port {name} is {direction}, its pin {pins[name][0]}")
        for name in sorted(pins):
            if name not in ports and (powered or name not in supplies):
                raise Failure(f"{label}: pin {name} of the abstract is no port of the netlist")
        if powered and set(supplies) - set(ports):
            raise Failure(f"{label}: supplies {sorted(set(supplies) - set(ports))} are no ports")

        # Cells against the LEF masters
        linked = Counter({fact[1]: int(fact[2]) for fact in facts if fact[0] == "master"})
        written = read_masters(netlist)
        if linked != written:
            differing = sorted(set(linked.keys()) ^ set(written.keys())) or \
                sorted(name for name in written if written[name] != linked[name])
            raise Failure(f"{label}: linked cells differ from the netlist's at {' '.join(differing[:5])}")
        open_supply = int(next(fact[1] for fact in facts if fact[0] == "open_supply"))
        if powered and open_supply:
            raise Failure(f"{label}: {open_supply} supply pins of cells are unconnected")
        results.append(f"{label} {len(ports)} ports and {sum(written.values())} cells matched")
    return f"abstract {len(pins)} pins on their edges, met1 to met5 blocked; " + ", ".join(results)


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The wrapper has only the block's ports and clocks, so constraints that name
# its pins, cells or libraries are left out. The models' checks hold the
# derates and their output delays are nominal, so the wrapper derates the
# model's delay arcs by the block's cell derates, as a parent does.
WRAPPER_DROPPED_COMMANDS = ("set_max_transition",)
WRAPPER_DROPPED_OBJECTS  = ("get_pins", "get_cells", "get_lib_cells", "get_nets", "all_registers")

MODEL_SCRIPT = """
read_liberty {model}
read_verilog {wrapper}
link_design {top}_wrapper
read_sdc {sdc}

puts "fact library [get_name [get_libs *]]"
puts "fact cell [get_property [get_cells u_block] ref_name]"
foreach pin [get_lib_pins */{top}/*] {{
    puts "fact lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}}

foreach clock [all_clocks] {{
    set name [get_name $clock]
    foreach delay {{max min}} {{
        set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 \\
            -endpoint_path_count 1]
        set worst none
        foreach end $ends {{
            set slack [expr {{[$end slack] * 1e9}}]
            if {{$worst eq "none" || $slack < $worst}} {{
                set worst $slack
            }}
        }}
        puts "fact paths $name $delay [llength $ends] $worst"
    }}
}}

foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {{
    if {{[[$end pin] is_top_level_port]}} {{
        puts "fact arrival [get_full_name [$end pin]] [expr {{[$end data_arrival_time] * 1e9}}]"
    }}
}}
"""


def wrapper_sdc(source, output, top):
    kept = []
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in WRAPPER_DROPPED_COMMANDS:
            continue
        if any(name in line for name in WRAPPER_DROPPED_OBJECTS):
            continue
        if words[0] == "set_timing_derate":
            if "-cell_delay" in words:
                kept.append(f"{line.strip()} [get_lib_cells */{top}]")
            continue
        kept.append(line)
    with open(output, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def write_wrapper(netlist, top, output):
    declarations = read_declarations(netlist, top)
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {declaration}" for declaration in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_liberty(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    ports = read_ports(arguments.netlist, arguments.top)
    wrapper = os.path.join(arguments.work, "wrapper.v")
    write_wrapper(arguments.netlist, arguments.top, wrapper)
    sdcs = dict(entry.split("=", 1) for entry in arguments.sdc)

    arrivals = {}
    summary = []
    for mode, sdc in sdcs.items():
        clocks = clocks_of(sdc)
        if not clocks:
            raise Failure(f"{sdc} defines no clock")
        constraints = os.path.join(arguments.work, f"wrapper_{mode}.sdc")
        wrapper_sdc(sdc, constraints, arguments.top)
        for corner in arguments.corners:
            library = f"{arguments.top}_{mode}_{corner}"
            model = os.path.join(arguments.models, f"{library}.lib")
            if not os.path.isfile(model):
                raise Failure(f"no model {model}")
            script = MODEL_SCRIPT.format(model=model, wrapper=wrapper, top=arguments.top, sdc=constraints)
            facts = run_session(sta(arguments), script, arguments.work, f"model_{library}", ALLOWED["liberty"])

            found = next(fact[1] for fact in facts if fact[0] == "library")
            if found != library or next(fact[1] for fact in facts if fact[0] == "cell") != arguments.top:
                raise Failure(f"{model} holds library {found}, expected {library} with cell {arguments.top}")
            pins = {fact[1]: (fact[2], fact[3]) for fact in facts if fact[0] == "lib_pin"}
            bits = {name: value for name, value in pins.items() if not any(other.startswith(name + "[")
                                                                           for other in pins)}
            if {name: value[0] for name, value in bits.items()} != ports:
                differing = sorted(set(bits) ^ set(ports)) or \
                    sorted(name for name in ports if bits[name][0] != ports[name])
                raise Failure(f"{library}: pins differ from the netlist's ports at {' '.join(differing[:5])}")

            for clock, port in clocks.items():
                if pins.get(port, ("", "0"))[1] != "1":
                    raise Failure(f"{library}: {port} is no clock pin of the model")
                for delay in ("max", "min"):
                    count = next(fact[3] for fact in facts if fact[:3] == ["paths", clock, delay])
                    if int(count) == 0:
                        raise Failure(f"{library}: clock {clock} times no {delay} path through the model")
            arrivals[(mode, corner)] = {fact[1]: float(fact[2]) for fact in facts if fact[0] == "arrival"}
            worst = {delay: min(float(fact[4]) for fact in facts if fact[0] == "paths" and fact[2] == delay
                                and fact[4] != "none") for delay in ("max", "min")}
            summary.append(f"{mode} {corner} setup {worst['max']:+.3f} hold {worst['min']:+.3f}")
            print(f"       {library}: {len(clocks)} clocks, port slack setup {worst['max']:+.3f} ns, "
                  f"hold {worst['min']:+.3f} ns")

        # Slower corners deliver every output later
        for slower, faster in zip(arguments.corners, arguments.corners[1:]):
            late, early = arrivals[(mode, slower)], arrivals[(mode, faster)]
            common = sorted(set(late) & set(early))
            if not common:
                raise Failure(f"{mode}: no output is timed at both {slower} and {faster}")
            for port in common:
                if early[port] >= late[port]:
                    raise Failure(f"{mode} {faster}: {port} arrives at {early[port]:.3f} ns, "
                                  f"not before {slower} ({late[port]:.3f} ns)")
    return f"{len(summary)} models, every clock timed, outputs earlier at each faster corner"


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
SPEF_SCRIPT = """
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}

sta::with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
set loaded {{}}
set unloaded 0
foreach line [split $report "\\n"] {{
    set name [string trim $line]
    if {{[regexp {{^Found (\\d+) (partially )?unannotated}} $name -> count partial]}} {{
        puts "fact found [expr {{$partial eq "" ? "whole" : "partial"}}] $count"
        continue
    }}
    if {{$name eq "" || [regexp {{^(Found|Partially|Unannotated)}} $name]}} {{
        continue
    }}
    set net [[get_pins $name] net]
    if {{$net eq "NULL"}} {{
        incr unloaded
        continue
    }}
    set others [expr {{[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}}]
    if {{$others > 0}} {{
        lappend loaded $name
    }} else {{
        incr unloaded
    }}
}}
puts "fact loaded [llength $loaded] [join [lrange $loaded 0 4]]"
puts "fact unloaded $unloaded"
"""


def spef_capacitance(path):
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    return nets, total


def check_spef(arguments):
    results = []
    totals = []
    for spef in arguments.spefs:
        label = os.path.basename(spef)
        script = SPEF_SCRIPT.format(libs=" ".join(arguments.libs), netlist=arguments.netlist, top=arguments.top,
                                    spef=spef)
        facts = run_session(sta(arguments), script, arguments.work, f"spef_{label}", ALLOWED["spef"])
        loaded = next(fact for fact in facts if fact[0] == "loaded")
        if int(loaded[1]):
            raise Failure(f"{label}: {loaded[1]} drivers of loaded nets are unannotated: {' '.join(loaded[2:])}")
        partial = [fact for fact in facts if fact[:2] == ["found", "partial"] and int(fact[2])]
        if partial:
            raise Failure(f"{label}: {partial[0][2]} drivers are partially annotated")
        unloaded = int(next(fact[1] for fact in facts if fact[0] == "unloaded"))
        nets, total = spef_capacitance(spef)
        totals.append((label, total))
        results.append(f"{label} {nets} nets, {total:.1f} pF")
        print(f"       {label}: {nets} nets, {total:.1f} pF, {unloaded} drivers without load left unannotated")

    # Extraction corners in rising order of capacitance
    for (low_label, low), (high_label, high) in zip(totals, totals[1:]):
        if not low < high:
            raise Failure(f"{low_label} holds {low:.1f} pF, not less than {high_label} ({high:.1f} pF)")
    return ", ".join(results) + ", every loaded net annotated"


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
SDC_SCRIPT = """
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
puts "fact clocks [llength [all_clocks]]"
"""


def check_sdc(arguments):
    results = []
    for sdc in arguments.sdcs:
        label = os.path.basename(sdc)
        script = SDC_SCRIPT.format(libs=" ".join(arguments.libs), netlist=arguments.netlist, top=arguments.top,
                                   sdc=sdc)
        facts = run_session(sta(arguments), script, arguments.work, f"sdc_{label}", ALLOWED["sdc"])
        clocks = int(next(fact[1] for fact in facts if fact[0] == "clocks"))
        if clocks == 0:
            raise Failure(f"{label} defines no clock")
        results.append(f"{label} {clocks} clocks")
    return ", ".join(results) + ", every name matched"


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
def break_gds(source, output):
    """Removes one SRAM instance from the top cell."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    victim = next(instance for instance in top.each_inst() if "sram" in instance.cell.name)
    print(f"removed one instance of {victim.cell.name}")
    victim.delete()
    layout.write(output)


def break_lef(source, output):
    """Removes the first signal pin of the abstract."""
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"^  PIN (\S+)\n(?:(?!  END \1\n).*\n)*?    USE SIGNAL ;\n(?:.*\n)*?  END \1\n", text, re.M)
    print(f"removed pin {match.group(1)}")
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + text[match.end():])


def break_netlist(source, output):
    """Gives one instance a master that no LEF holds."""
    done = False
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not done:
                line = line.replace(match.group(1), match.group(1) + "_missing", 1)
                print(f"instance {match.group(2).strip()} now of {match.group(1)}_missing")
                done = True
            out.write(line)


def break_liberty_corner(source, output, library):
    """Writes a slower model under the name of a faster one."""
    with open(source) as handle:
        text = handle.read()
    found = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    with open(output, "w") as handle:
        handle.write(text.replace(f"library ({found})", f"library ({library})", 1))
    print(f"{os.path.basename(output)} holds the delays of {found}")


def break_liberty_arcs(source, output, clock):
    """Removes every timing group related to one clock."""
    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)
    kept = []
    index = 0
    removed = 0
    while index < len(lines):
        if lines[index].strip() == "timing() {":
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            group = lines[index:end + 1]
            if any(line.strip() == f'related_pin : "{clock}";' for line in group):
                removed += 1
                index = end + 1
                continue
            kept.extend(group)
            index = end + 1
            continue
        kept.append(lines[index])
        index += 1
    with open(output, "w") as handle:
        handle.writelines(kept)
    print(f"removed {removed} timing groups of {clock}")


def break_spef(source, output):
    """Drops the parasitics of the first net between cells with a load.
    A port's net is passed by, since its loss reads as a missing pin."""
    with open(source) as handle:
        text = handle.read()
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.findall(r"^\*[IP] ", match.group(0), re.M)
        if len(connections) >= 2 and "*P " not in connections:
            names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*PORTS")], re.M))
            print(f"dropped net {names.get(match.group(1), match.group(1))}")
            with open(output, "w") as handle:
                handle.write(text[:match.start()] + text[match.end():])
            return
    raise Failure(f"{source} has no net with a load")


def break_sdc(source, output):
    """Misspells the clock port of the first clock."""
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"(create_clock .*\[get_ports )(\w+)\]", text)
    print(f"clock port {match.group(2)} written as {match.group(2)}_port")
    with open(output, "w") as handle:
        handle.write(text[:match.start(2)] + match.group(2) + "_port" + text[match.end(2):])


def make_broken(arguments):
    kind = arguments.kind
    if kind == "gds":
        break_gds(arguments.source, arguments.output)
    elif kind == "lef":
        break_lef(arguments.source, arguments.output)
    elif kind == "netlist":
        break_netlist(arguments.source, arguments.output)
    elif kind == "liberty-corner":
        break_liberty_corner(arguments.source, arguments.output, arguments.library)
    elif kind == "liberty-arcs":
        break_liberty_arcs(arguments.source, arguments.output, arguments.clock)
    elif kind == "spef":
        break_spef(arguments.source, arguments.output)
    elif kind == "sdc":
        break_sdc(arguments.source, arguments.output)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Load checks of the hand-off views.")
    parser.add_argument("--top", default="aosta_tle")
    parser.add_argument("--work", default="handoff_check", help="folder of the sessions' scripts and logs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    views = parser.add_subparsers(dest="view", required=True)

    gds = views.add_parser("gds", help="top cell, outline and SRAM layouts of the GDS")
    gds.add_argument("gds")
    gds.add_argument("--netlist", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--macro-lefs", nargs="+", required=True)
    gds.add_argument("--macro-gds", nargs="+", required=True)

    lef = views.add_parser("lef", help="abstract read with each netlist")
    lef.add_argument("lef")
    lef.add_argument("--netlists", nargs="+", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--cell-lef", required=True)
    lef.add_argument("--macro-lefs", nargs="+", required=True)
    lef.add_argument("--settings", required=True)

    liberty = views.add_parser("liberty", help="timing models timed in a wrapper")
    liberty.add_argument("models", help="folder of the models")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    liberty.add_argument("--corners", nargs="+", required=True, help="slowest first")

    spef = views.add_parser("spef", help="parasitics read against the netlist")
    spef.add_argument("spefs", nargs="+", help="in rising order of capacitance")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--libs", nargs="+", required=True)

    sdc = views.add_parser("sdc", help="constraints read against the netlist")
    sdc.add_argument("sdcs", nargs="+")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--libs", nargs="+", required=True)

    broken = views.add_parser("break", help="a copy of a view with one fault")
    broken.add_argument("kind", choices=["gds", "lef", "netlist", "liberty-corner", "liberty-arcs", "spef", "sdc"])
    broken.add_argument("source")
    broken.add_argument("output")
    broken.add_argument("--library", help="library name of the copy (liberty-corner)")
    broken.add_argument("--clock", help="clock whose arcs are removed (liberty-arcs)")

    arguments = parser.parse_args()
    if arguments.view == "break":
        make_broken(arguments)
        return 0

    checks = {"gds": check_gds, "lef": check_lef, "liberty": check_liberty, "spef": check_spef, "sdc": check_sdc}
    inputs = [value for name, value in vars(arguments).items()
              if name in ("gds", "lef", "netlist", "def_file", "settings", "tech_lef", "cell_lef")]
    for name in ("netlists", "macro_lefs", "macro_gds", "spefs", "sdcs", "libs"):
        inputs += getattr(arguments, name, None) or []
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  {arguments.view}  missing {' '.join(missing)}")
        return 1
    try:
        summary = checks[arguments.view](arguments)
    except Failure as failure:
        print(f"FAIL  {arguments.view}  {failure}")
        return 1
    print(f"pass  {arguments.view}  {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
