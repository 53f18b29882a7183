# ============================================================================
# gds_picture.py    Picture of the final layout from its GDS
# ============================================================================
#
# Runs inside KLayout: klayout -zz -r gds_picture.py -rd gds=G -rd lyp=P -rd png=O [-rd spares=PLAN]

import pya


# ----------------------------------------------------------------------------
# Layers shown
# ----------------------------------------------------------------------------
# Metal drawing layers above the rails only, so that the wiring and the
# SRAMs stand out over the rows. Each is drawn in the kit's colours.
SHOWN = {(69, 20), (70, 20), (71, 20), (72, 20)}
WIDTH = 1500

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = view.cellview(index).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in SHOWN
    layers.next()

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Each group of the spare plan is marked by a square on a layer of the
# picture's own, which the GDS file never holds
MARK = 30.0
if "spares" in globals() and spares:
    groups = {}
    for line in open(spares):
        words = line.rstrip("\n").split("\t")
        if words[0] == "cell":
            groups.setdefault(words[1], []).append((float(words[4]), float(words[5])))
    cellview = view.cellview(index)
    layout = cellview.layout()
    mark_layer = layout.layer(pya.LayerInfo(10000, 0))
    for cells in groups.values():
        x = sum(point[0] for point in cells) / len(cells) + 6.0
        y = sum(point[1] for point in cells) / len(cells) + 2.7
        box = pya.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2)
        layout.top_cell().shapes(mark_layer).insert(box)
    node = pya.LayerPropertiesNode()
    node.source = f"10000/0@{cellview.index()}"
    node.fill_color = 0x40ff40
    node.frame_color = 0x40ff40
    node.dither_pattern = 0
    node.visible = True
    view.insert_layer(view.end_layers(), node)
    print(f"gds_picture.py: {len(groups)} spare groups marked")

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(round(WIDTH * box.height() / box.width()))
view.save_image(png, WIDTH, height)
print(f"gds_picture.py: {png}, {WIDTH} x {height} px")
