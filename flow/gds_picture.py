# ============================================================================
# gds_picture.py    Picture of the final layout from its GDS
# ============================================================================
#
# Runs inside KLayout: klayout -zz -r gds_picture.py -rd gds=G -rd lyp=P -rd png=O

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

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(round(WIDTH * box.height() / box.width()))
view.save_image(png, WIDTH, height)
print(f"gds_picture.py: {png}, {WIDTH} x {height} px")
