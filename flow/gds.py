# ============================================================================
# gds.py    GDS of the routed design from DEF and cell layouts
# ============================================================================
#
# Runs inside KLayout: klayout -zz -r gds.py -rd routed_def=D -rd lefs="L .." -rd cell_gds="G .."
#                      -rd block_names="B .." -rd layer_map=M -rd out=O

import sys

import pya


# ----------------------------------------------------------------------------
# Reading the DEF
# ----------------------------------------------------------------------------
# LEF paths are given in full, since the reader would otherwise look for
# them beside the DEF and drop every via it cannot resolve.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cell_gds.split()
config.macro_resolution_mode = 2
config.dbu = 0.001

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
if top is None:
    sys.exit(f"gds.py: expected one top cell, found {[cell.name for cell in layout.top_cells()]}")

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
# Every master is taken from the cell layouts, never drawn from its LEF, so
# a master that none of them holds is left empty and stops the merge.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

# ----------------------------------------------------------------------------
# Block pins on the drawing layers
# ----------------------------------------------------------------------------
# The rule decks read metal on the drawing datatype only, and a parent's
# routes can stop short of a pin drawn on the pin datatype alone. Each pin
# shape of the top cell that has no drawn twin is copied there.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = top.shapes(layout.layer(info.layer, DRAWING_DATATYPE))
    for shape in top.shapes(index).each(pya.Shapes.SAll & ~pya.Shapes.STexts):
        polygon = shape.polygon
        if not any(other.polygon == polygon for other in drawing.each_overlapping(shape.bbox())):
            drawing.insert(shape)
            copied += 1

# ----------------------------------------------------------------------------
# Small holes in the wiring
# ----------------------------------------------------------------------------
# The technology LEF gives the router no least hole area above met2, so a
# wire can close a ring around a hole that the rule decks reject (m3.7,
# m4.7, m5.7). Such holes outside the SRAMs are filled in the top cell.
# The ring around a hole is one net, so the fill joins nothing new.
HOLE_AREAS = {70: 0.2, 71: 0.2, 72: 0.14}
blocks = pya.Region()
for inst in top.each_inst():
    if inst.cell.name in block_names.split():
        blocks.insert(inst.bbox())
filled = 0
for layer_number, least_area in HOLE_AREAS.items():
    index = layout.layer(layer_number, DRAWING_DATATYPE)
    wiring = pya.Region(top.begin_shapes_rec(index))
    holes = wiring.holes().with_area(0, int(round(least_area / layout.dbu ** 2)), False) - blocks
    top.shapes(index).insert(holes)
    filled += holes.count()

# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_all_layers()
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)

cells = sum(1 for _ in top.each_child_cell())
print(f"gds.py: {top.name} with {cells} child cells, {copied} copied pin shapes and {filled} filled holes "
      f"written to {out}")
