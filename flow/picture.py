# ============================================================================
# picture.py    Placed layout picture with clock regions in colour
# ============================================================================
#
# Runs inside KLayout: klayout -zz -r picture.py -rd placed_def=D -rd lefs="L .." -rd png=P

import re

import pya


# ----------------------------------------------------------------------------
# Regions and colours
# ----------------------------------------------------------------------------
REGIONS = [
    ("sample", ("u_intake", "u_buffer"), 0x2f7fd0),
    ("correlator", ("u_reference", "u_correlator", "u_calibration", "u_phase"), 0x30a050),
    ("beam", ("u_beam",), 0xd04040),
    ("tracker", ("u_range", "u_tracker", "u_report"), 0xd09020),
    ("ungated", ("u_control", "u_clocks", "u_ring", "u_scan_gate"), 0x9050c0),
]
OTHER_COLOUR = 0x9a9a9a
MACRO_COLOUR = 0x505a66
PIN_COLOUR = 0xffffff
OUTLINE_COLOUR = 0xc8c8c8


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    cells = [(match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
             for match in placed.finditer(components)]
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in section.group(1).split("\n    - ")[1:]:
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        origin = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if shape and origin:
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            ox, oy = (int(value) for value in origin.groups())
            pins.append((ox + x0, oy + y0, ox + x1, oy + y1))
    return units, die, cells, pins


def region_of(name):
    name = name.lstrip("\\")
    for index, (_, prefixes, _) in enumerate(REGIONS):
        if any(name.startswith(prefix + ".") or name.startswith(prefix + "/") for prefix in prefixes):
            return index
    return None


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
units, die, cells, pins = read_def(placed_def)
sizes = read_sizes(lefs.split())

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")
layers = {index: layout.layer(index + 1, 0) for index in range(len(REGIONS))}
other = layout.layer(20, 0)
macro_layer = layout.layer(30, 0)
pin_layer = layout.layer(40, 0)
outline = layout.layer(50, 0)

top.shapes(outline).insert(pya.Box(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in cells:
    if master not in sizes or "tapvpwrvgnd" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        continue
    region = region_of(name)
    top.shapes(other if region is None else layers[region]).insert(box)
for pin in pins:
    grow = int(4 * units)
    top.shapes(pin_layer).insert(pya.Box(pin[0] - grow, pin[1] - grow, pin[2] + grow, pin[3] + grow))

view = pya.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)


def style(layer, colour, dither):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
style(50, OUTLINE_COLOUR, 1)
style(30, MACRO_COLOUR, 0)
style(20, OTHER_COLOUR, 0)
for region in range(len(REGIONS)):
    style(region + 1, REGIONS[region][2], 0)
style(40, PIN_COLOUR, 0)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1010)
print(f"picture.py: {len(cells)} components drawn into {png}")
