#!/usr/bin/env python3
# ============================================================================
# clock_budget.py    clk_smp stage budget from the Liberty tables
# ============================================================================
"""Writes the stage budget of the clk_smp tree as reStructuredText tables.

Each stage is a driving cell, the wire it drives and the input pins at the
wire's far end. Delays and output slews come from the slow Liberty tables,
interpolated in input slew and load; the wire adds its Elmore delay and
degrades the slew. Cell delays carry the late derating that the sign-off
constraints apply.
"""

import argparse
import math
import re
import sys

# Wire per micron on the extracted clock nets of the layout (ohm, pF). The
# capacitance is a fit over the clock nets of sign-off run r18, and for met5
# that of the tracker trunk at the minimum spacing, routed straight.
WIRES = {
    "met5": (0.0178, 0.195e-3),
    "met4": (0.157, 0.20e-3),
    "met3": (0.157, 0.20e-3),
    "met2": (0.893, 0.16e-3),
    "met1": (0.893, 0.16e-3),
}

LATE_CELL_DERATE = 1.05
PORT_SLEW = 0.06
PORT_DELAY = 0.033
# Clock pin of the scan flop with reset (sdfrtp_1), the largest in the tree,
# and an SRAM port's clock pin (both views)
FLOP_CLOCK_PIN = 0.0023
SRAM_CLOCK_PIN = 0.00689
SLEW_FACTOR = math.log(9.0)

# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

ARCS = {
    "mux2_8": ("X", "A0", False),
    "nand2_8": ("Y", "A", True),
    "nand2_4": ("Y", "A", True),
    "nand2_2": ("Y", "A", True),
    "dlxtn_1": ("Q", "GATE_N", False),
    "clkinv_16": ("Y", "A", True),
    "clkinv_8": ("Y", "A", True),
    "clkinv_4": ("Y", "A", True),
    "clkbuf_16": ("X", "A", False),
    "clkbuf_8": ("X", "A", False),
}


def block(text, start):
    """Body of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", text)]


def liberty_table(body, name):
    match = re.search(r"\b%s \(\"[^\"]*\"\) \{" % name, body)
    if not match:
        raise ValueError("no %s table" % name)
    group = block(body, match.start())
    index_1 = numbers(re.search(r"index_1\(\"([^\"]*)\"\)", group).group(1))
    index_2 = numbers(re.search(r"index_2\(\"([^\"]*)\"\)", group).group(1))
    values = numbers(re.search(r"values\((.*?)\);", group, re.S).group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def lookup(tab, slew, load):
    index_1, index_2, rows = tab

    def bracket(axis, value):
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    s0, s1 = index_1[row], index_1[row + 1]
    c0, c1 = index_2[column], index_2[column + 1]
    ts = (slew - s0) / (s1 - s0)
    tc = (load - c0) / (c1 - c0)
    v00, v01 = rows[row][column], rows[row][column + 1]
    v10, v11 = rows[row + 1][column], rows[row + 1][column + 1]
    return (v00 * (1 - ts) * (1 - tc) + v01 * (1 - ts) * tc + v10 * ts * (1 - tc) + v11 * ts * tc)


class Library:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for short, (output, related, inverting) in ARCS.items():
            match = re.search(r"cell \(\"sky130_fd_sc_hd__%s\"\)" % short, text)
            body = block(text, match.start())
            pins = {}
            for pin in re.finditer(r"pin \(\"(\w+)\"\) \{", body):
                pins[pin.group(1)] = block(body, pin.start())
            capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", pins[related]).group(1))
            arc = None
            for timing in re.finditer(r"timing \(\) \{", pins[output]):
                group = block(pins[output], timing.start())
                if re.search(r"related_pin : \"%s\"" % related, group):
                    arc = group
                    break
            self.cells[short] = {
                "input": capacitance,
                "inverting": inverting,
                "rise": liberty_table(arc, "cell_rise"),
                "fall": liberty_table(arc, "cell_fall"),
                "rise_slew": liberty_table(arc, "rise_transition"),
                "fall_slew": liberty_table(arc, "fall_transition"),
            }

    def input_cap(self, cell):
        return self.cells[cell]["input"]


# ----------------------------------------------------------------------------
# Planned paths
# ----------------------------------------------------------------------------
# The path to the latest sink of each region, as the structure of the clock
# tree plan places it: each stage's cell, the wire it drives by layer in um,
# the cells whose inputs it drives, and the clock pins.

# The clk_smp mux drives the four gates' NANDs and latches and the ungated
# head buffer. Each gate is a latch, a NAND and the gate's own inverter,
# which drives the region's trunk wire: the tracker keeps the strongest
# NAND, the other regions a smaller one.
FRONT = [
    ("test clock mux", "mux2_8", {"met1": 60}, {"nand2_4": 3, "nand2_8": 1, "dlxtn_1": 4, "clkbuf_8": 1}, 0),
]


def gated(nand, head_wire, head_loads, head_cells=()):
    stages = FRONT + [("regional gate NAND", nand, {"met1": 20}, {"clkinv_16": 1}, 0)]
    if not head_cells:
        return stages + [("gate inverter", "clkinv_16", head_wire, head_loads, 0)]
    stages.append(("gate inverter", "clkinv_16", {"met1": 20}, {head_cells[0]: 1}, 0))
    return stages + [("trunk head", head_cells[0], head_wire, head_loads, 0)]


PLAN = {
    "tracker": gated("nand2_8", {"met5": 2240, "met4": 120}, {"clkinv_16": 6}) + [
        ("spine at the trunk end", "clkinv_16", {"met4": 690, "met5": 330}, {"clkinv_16": 3}, 0),
        ("distribution", "clkinv_16", {"met3": 160, "met4": 170}, {"clkinv_16": 3}, 0),
        ("tap", "clkinv_16", {"met3": 100}, {"clkinv_8": 4}, 0),
        ("leaf", "clkinv_8", {"met1": 130, "met3": 90}, {}, 24),
    ],
    "beam": gated("nand2_4", {"met5": 1500, "met4": 70}, {"clkinv_16": 6}, ("clkinv_16",)) + [
        ("node companion", "clkinv_16", {"met4": 45}, {"clkinv_16": 3}, 0),
        ("spine", "clkinv_16", {"met4": 350, "met5": 90}, {"clkinv_16": 2}, 0),
        ("distribution", "clkinv_16", {"met3": 70}, {"clkinv_16": 2}, 0),
        ("tap", "clkinv_16", {"met3": 125}, {"clkinv_8": 4}, 0),
        ("leaf", "clkinv_8", {"met1": 200}, {}, 24),
    ],
    "correlator": gated("nand2_4", {"met5": 770, "met4": 30}, {"clkinv_16": 5}, ("clkinv_16",)) + [
        ("trunk node", "clkinv_16", {"met5": 1500, "met4": 60}, {"clkinv_16": 1}, 0),
        ("spine at the trunk end", "clkinv_16", {"met4": 55}, {"clkinv_16": 1}, 0),
        ("distribution", "clkinv_16", {"met3": 45}, {"clkinv_16": 2}, 0),
        ("tap", "clkinv_16", {"met3": 35}, {"clkinv_8": 2}, 0),
        ("leaf", "clkinv_8", {"met1": 140}, {}, 24),
    ],
    "sample": gated("nand2_4", {"met5": 870, "met4": 60}, {"clkinv_16": 6}) + [
        ("spine at the head", "clkinv_16", {"met4": 950, "met5": 270}, {"clkinv_16": 3}, 0),
        ("distribution", "clkinv_16", {"met1": 10}, {"clkinv_16": 1}, 0),
        ("tap", "clkinv_16", {"met1": 10}, {"clkinv_8": 1}, 0),
        ("leaf", "clkinv_8", {"met3": 140}, {}, 24),
    ],
    "ungated": FRONT + [
        ("head buffer", "clkbuf_8", {"met1": 20}, {"clkinv_16": 1}, 0),
        ("trunk head", "clkinv_16", {"met5": 1530, "met4": 80}, {"clkinv_16": 4}, 0),
        ("node companion", "clkinv_16", {"met4": 20}, {"clkinv_16": 2}, 0),
        ("spine", "clkinv_16", {"met4": 245, "met5": 705}, {"clkinv_16": 2}, 0),
        ("distribution", "clkinv_16", {"met1": 10}, {"clkinv_16": 1}, 0),
        ("tap", "clkinv_16", {"met3": 90, "met4": 70}, {"clkinv_8": 4}, 0),
        ("leaf", "clkinv_8", {"met2": 60, "met3": 40}, {}, 24),
    ],
}


# Each SRAM clock pin has a branch of its own: its region's path down to a
# distribution cell, which drives the port gate's NAND and latch beside the
# macro in place of a tap, and the gate's inverter in place of a leaf. The
# distribution wire is the longest that the span of the level allows.
def port_branch(region):
    plan = PLAN[region]
    last = max(index for index, stage in enumerate(plan) if stage[0] == "distribution")
    stages = list(plan[:last])
    name, cell, wire, loads, pins = plan[last]
    stages.append((name, cell, {"met3": 250}, {"clkinv_16": 2, "nand2_2": 1, "dlxtn_1": 1}, 0))
    stages.append(("port gate NAND", "nand2_2", {"met1": 10}, {"clkinv_4": 1}, 0))
    stages.append(("port gate inverter", "clkinv_4", {"met2": 20, "met3": 20}, {}, -1))
    return stages


def stages_of(library, plan):
    stages = []
    for name, cell, wire, loads, pins in plan:
        pin_cap = sum(library.input_cap(load) * count for load, count in loads.items())
        pin_cap += SRAM_CLOCK_PIN if pins < 0 else pins * FLOP_CLOCK_PIN
        stages.append((name, cell, wire, pin_cap))
    return stages


def walk_plan(library, plan):
    """Late arrival at the output of each stage of a planned path."""
    rows = []
    edge = "rise"
    slew = PORT_SLEW
    arrival = PORT_DELAY
    for name, cell, wire, pin_cap in stages_of(library, plan):
        data = library.cells[cell]
        if data["inverting"]:
            edge = "fall" if edge == "rise" else "rise"
        length = sum(wire.values())
        wire_cap = sum(WIRES[layer][1] * um for layer, um in wire.items())
        ohms = sum(WIRES[layer][0] * um for layer, um in wire.items())
        load = wire_cap + pin_cap
        delay = lookup(data[edge], slew, load) * LATE_CELL_DERATE
        out_slew = lookup(data[edge + "_slew"], slew, load)
        elmore = ohms * (wire_cap / 2 + pin_cap) * 1e-3
        slew = math.sqrt(out_slew ** 2 + (SLEW_FACTOR * elmore) ** 2)
        arrival += delay + elmore
        layers = "/".join(layer for layer in sorted(wire, reverse=True))
        rows.append((name, cell, load, length, layers, delay + elmore, arrival))
    if edge != "rise":
        raise ValueError("the clock pins see a falling edge")
    return rows


def rst_table(rows):
    lines = []
    header = ("Stage", "Cell", "Load (pF)", "Wire (um)", "Layers", "Delay (ns)", "Arrival (ns)")
    widths = [max(len(header[column]), max(len(cell_text(row, column)) for row in rows)) for column in range(7)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(cell_text(row, column).ljust(widths[column]) for column in range(7)).rstrip())
    lines.append(rule)
    return lines


def cell_text(row, column):
    name, cell, load, length, layers, delay, arrival = row
    return [name, cell, "%.3f" % load, "%.0f" % length, layers, "%.3f" % delay, "%.3f" % arrival][column]


# SRAM clock pins of each region
SRAM_PINS = {"sample": 8, "correlator": 2, "beam": 2, "tracker": 8}


def port_summary(libraries):
    header = ("Region", "SRAM pins", "Corner", "Registers (ns)", "SRAM pins (ns)", "Difference (ns)")
    rows = []
    for region, count in SRAM_PINS.items():
        for corner, library in libraries:
            registers = walk_plan(library, PLAN[region])[-1][-1]
            sram = walk_plan(library, port_branch(region))[-1][-1]
            rows.append((region, str(count), corner, "%.3f" % registers, "%.3f" % sram, "%+.3f" % (sram - registers)))
    widths = [max(len(header[column]), max(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the clk_smp stage budget from the Liberty tables.")
    parser.add_argument("liberty")
    parser.add_argument("--fast", required=True, help="fast corner Liberty, for the SRAM port branches")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    library = Library(arguments.liberty)
    fast = Library(arguments.fast)
    lines = [".. Generated by flow/clock_budget.py from %s and %s; do not edit."
             % (arguments.liberty.split("/")[-1], arguments.fast.split("/")[-1]), ""]
    for region, plan in PLAN.items():
        rows = walk_plan(library, plan)
        lines.append("The latest sink of the %s region is reached as follows." % region)
        lines.append("")
        lines.extend(rst_table(rows))
        lines.append("")
    lines.append("An SRAM clock pin of the tracker region is reached through its port gate as follows.")
    lines.append("")
    lines.extend(rst_table(walk_plan(library, port_branch("tracker"))))
    lines.append("")
    lines.append("The SRAM clock pins of each region arrive through their port gates as follows, against the")
    lines.append("latest register of the region, at both corners.")
    lines.append("")
    lines.extend(port_summary([("ss", library), ("ff", fast)]))
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
