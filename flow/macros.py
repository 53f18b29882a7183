#!/usr/bin/env python3
# ============================================================================
# macros.py    SRAM columns, orientations and placement keep-outs
# ============================================================================

import math
import re
import sys
from dataclasses import dataclass, field


# ----------------------------------------------------------------------------
# Column plan, west to east
# ----------------------------------------------------------------------------
# Arrangements: "stack" puts the unit's banks on top of one another with the
# wide channel at mid-height, "north" puts the table below the north margin
# and "middle" centres it on the core, between the two MAC lanes.
COLUMNS = [
    ("west channel", None, None),
    ("sample", "u_buffer", "stack"),
    ("correlator", "u_calibration", "north"),
    ("beam", "u_beam", "middle"),
    ("tracker", "u_tracker", "stack"),
    ("east channel", None, None),
]

# The MAC lanes stand on either side of the steering table, lane 0 below
LANE_REGIONS = [
    ("lane_0", "u_beam.g_lane[0].", "below"),
    ("lane_1", "u_beam.g_lane[1].", "above"),
]

# Port 1 pins lie on the top edge in R0. MX turns them to the bottom.
READ_SIDE_ORIENTATION = {"north": "R0", "south": "MX"}


@dataclass
class Macro:
    name: str
    master: str
    width: float
    height: float
    x: float = 0.0
    y: float = 0.0
    orientation: str = "R0"

    @property
    def unit(self):
        return re.split(r"[./]", self.name.lstrip("\\"), maxsplit=1)[0]

    @property
    def top(self):
        return self.y + self.height

    @property
    def right(self):
        return self.x + self.width


@dataclass
class Column:
    name: str
    unit: str
    arrangement: str
    x: float = 0.0
    width: float = 0.0
    macros: list = field(default_factory=list)

    @property
    def right(self):
        return self.x + self.width


@dataclass
class Floorplan:
    die: tuple
    core: tuple
    site_width: float
    row_height: float
    macros: list
    ports: list
    settings: dict
    columns: list = field(default_factory=list)
    channel: float = 0.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_facts(path, settings):
    die = core = None
    site_width = row_height = 0.0
    macros = []
    ports = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = tuple(float(value) for value in words[1:5])
            elif words[0] == "core":
                core = tuple(float(value) for value in words[1:5])
            elif words[0] == "site":
                site_width, row_height = float(words[1]), float(words[2])
            elif words[0] == "macro":
                macros.append(Macro(words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "port":
                ports.append((words[1], words[2]))
    return Floorplan(die, core, site_width, row_height, macros, ports, settings)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap(value, origin, step, rounding=round):
    steps = (value - origin) / step
    if rounding is math.ceil:
        steps -= 1e-9
    elif rounding is math.floor:
        steps += 1e-9
    return origin + rounding(steps) * step


# ----------------------------------------------------------------------------
# Placement rules
# ----------------------------------------------------------------------------
def plan_columns(plan):
    settings = plan.settings
    core_x0, core_y0, core_x1, core_y1 = plan.core
    spacing = settings["macro_spacing"]

    for name, unit, arrangement in COLUMNS:
        column = Column(name, unit, arrangement)
        if unit:
            column.macros = sorted(
                (macro for macro in plan.macros if macro.unit == unit),
                key=lambda macro: natural_key(macro.name))
            if not column.macros:
                sys.exit(f"macros.py: no macro belongs to {unit}")
            widest = max(macro.width for macro in column.macros)
            column.width = math.ceil(widest / plan.site_width - 1e-9) * plan.site_width
        plan.columns.append(column)

    placed = {id(macro) for column in plan.columns for macro in column.macros}
    strays = [macro.name for macro in plan.macros if id(macro) not in placed]
    if strays:
        sys.exit(f"macros.py: macros outside the column plan: {' '.join(strays)}")

    x = core_x0 + settings["west_channel"]
    plan.columns[0].x = core_x0
    plan.columns[0].width = settings["west_channel"]
    macro_columns = [column for column in plan.columns if column.unit]
    for column in macro_columns:
        column.x = snap(x, core_x0, plan.site_width, math.ceil)
        x = column.right + spacing
    east = plan.columns[-1]
    east.x = macro_columns[-1].right
    east.width = core_x1 - east.x
    if east.width < settings["west_channel"]:
        sys.exit(f"macros.py: east channel of {east.width:.1f} um is narrower than the west channel")

    # The stack channel gives way first where the outline is short of the
    # plan's height, since the spacing and the edge rows are limits. Rows
    # snap each bank, so the channel is narrowed a row at a time until every
    # bank keeps its edge rows.
    height = core_y1 - core_y0
    edge = settings["macro_edge_rows"]
    middle = (core_y0 + core_y1) / 2.0
    stacks = [column for column in macro_columns if column.arrangement == "stack"]
    plan.channel = settings["stack_channel"]
    for column in stacks:
        room = height - 2 * edge - stack_height(column.macros, settings, 0.0)
        plan.channel = min(plan.channel, math.floor(room / plan.row_height + 1e-9) * plan.row_height)
    while True:
        if plan.channel < settings["macro_spacing"]:
            sys.exit(f"macros.py: the stacks do not fit in a core {height:.1f} um high")
        for column in stacks:
            place_stack(column, middle, plan)
        banks = [macro for column in stacks for macro in column.macros]
        if all(macro.y - core_y0 >= edge - 1e-6 and core_y1 - macro.top >= edge - 1e-6 for macro in banks):
            break
        plan.channel -= plan.row_height

    # A single table near the north edge lines up with the top banks
    top = min(max((macro.top for macro in banks), default=core_y1 - edge), core_y1 - edge)
    for column in macro_columns:
        if column.arrangement == "north":
            macro = column.macros[0]
            macro.x = column.x
            macro.y = snap(top - macro.height, core_y0, plan.row_height, math.floor)
            macro.orientation = READ_SIDE_ORIENTATION["south"]
        elif column.arrangement == "middle":
            macro = column.macros[0]
            macro.x = column.x
            macro.y = snap(middle - macro.height / 2.0, core_y0, plan.row_height)
            # Lane 1, above the table, reads port 1 and lane 0 below reads port 0
            macro.orientation = READ_SIDE_ORIENTATION["north"]
    return plan


def stack_gaps(count, settings, channel=None):
    gaps = [settings["macro_spacing"]] * (count - 1)
    if count > 1:
        gaps[(count - 1) // 2] = settings["stack_channel"] if channel is None else channel
    return gaps


def stack_height(macros, settings, channel=None):
    return sum(macro.height for macro in macros) + sum(stack_gaps(len(macros), settings, channel))


def place_stack(column, middle, plan):
    macros = column.macros
    gaps = stack_gaps(len(macros), plan.settings, plan.channel)
    channel = (len(macros) - 1) // 2
    below = macros[:channel + 1]
    above = macros[channel + 1:]

    # The banks of a stack are read together, so every read port faces the
    # channel, where the unit's logic sits. The outer banks' capture
    # registers then sit in the gaps, one bank height nearer than the edge.
    y = snap(middle - plan.channel / 2.0, plan.core[1], plan.row_height)
    for depth, macro in enumerate(reversed(below)):
        if depth > 0:
            y -= gaps[channel - depth]
        y -= macro.height
        macro.y = snap(y, plan.core[1], plan.row_height, math.floor)
        y = macro.y
        macro.x = column.x
        macro.orientation = READ_SIDE_ORIENTATION["north"]

    y = snap(middle + plan.channel / 2.0, plan.core[1], plan.row_height, math.ceil)
    for depth, macro in enumerate(above):
        if depth > 0:
            y += gaps[channel + depth]
        macro.y = snap(y, plan.core[1], plan.row_height, math.ceil)
        macro.x = column.x
        y = macro.top
        macro.orientation = READ_SIDE_ORIENTATION["south"]


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def facing_channels(plan):
    """Regions between macros of neighbouring columns that face each other."""
    reach = plan.settings["macro_spacing"] + 2 * plan.row_height
    halo = plan.settings["macro_halo"]
    channels = []
    macros = plan.macros
    for first in macros:
        for second in macros:
            if first is second:
                continue
            low = max(first.y, second.y)
            high = min(first.top, second.top)
            if high > low and 0.0 < second.x - first.right <= reach:
                channels.append((first.right + halo, low, second.x - halo, high))
    return channels


def clip(region, box):
    return (max(region[0], box[0]), max(region[1], box[1]),
            min(region[2], box[2]), min(region[3], box[3]))


def tcl(plan):
    settings = plan.settings
    halo = settings["macro_halo"]
    lines = [f"# Macro columns, stack channel {plan.channel:.2f} um"]
    for column in plan.columns:
        for macro in column.macros:
            lines.append(f"place_macro -macro_name {{{macro.name}}} "
                         f"-location {{{macro.x:.3f} {macro.y:.3f}}} "
                         f"-orientation {macro.orientation} -exact")
    lines += ["", "# Fixed macros", "foreach inst [[ord::get_db_block] getInsts] {",
              "    if {[[$inst getMaster] getType] eq \"BLOCK\"} {",
              "        $inst setPlacementStatus FIRM", "    }", "}"]

    lines += ["", "# Halos"]
    for macro in plan.macros:
        region = clip((macro.x - halo, macro.y - halo, macro.right + halo, macro.top + halo), plan.core)
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % region)

    # The channels carry the buses of both macros, so global placement
    # keeps out and only the legalizer may use them
    lines += ["", "# Channels between facing macros"]
    for region in facing_channels(plan):
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % region)

    # A lane's cells must lie in its box, which other cells may share. The
    # box starts beyond the band that holds the table's capture registers,
    # because a cell inside two regions breaks the legality check.
    beam = next(column for column in plan.columns if column.arrangement == "middle")
    table = beam.macros[0]
    depth = settings["lane_depth"]
    band = settings["read_port_depth"]
    lines += ["", "# Lane regions", "set block [ord::get_db_block]",
              "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]"]
    for name, prefix, side in LANE_REGIONS:
        if side == "below":
            box = (table.x, table.y - halo - band - depth, table.right, table.y - halo - band)
        else:
            box = (table.x, table.top + halo + band, table.right, table.top + halo + band + depth)
        pattern = re.sub(r"[][./]", "?", prefix) + "*"
        lines += [
            f"set region [odb::dbRegion_create $block {name}]",
            "odb::dbBox_create $region " + " ".join(f"[expr {{round({value:.3f} * $dbu)}}]" for value in box),
            "$region setRegionType INCLUSIVE",
            f"set group [odb::dbGroup_create $region {name}]",
            "foreach inst [$block getInsts] {",
            f"    if {{[string match {{{pattern}}} [string map {{\\\\ {{}}}} [$inst getName]]]}} {{",
            "        $group addInst $inst",
            "    }",
            "}",
        ]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macros.py FLOORPLAN_FACTS SETTINGS_TCL")
    settings = read_settings(sys.argv[2])
    plan = plan_columns(read_facts(sys.argv[1], settings))
    sys.stdout.write(tcl(plan))


if __name__ == "__main__":
    main()
