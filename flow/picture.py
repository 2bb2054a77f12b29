# Layout picture

import os

import pya

# Load the layout
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["IN_GDS"], True)
view.max_hier()

# Show the routing on M4 to M7. M1 to M3, dense with the cells' own wiring and rails, the die area
# layer and the supply straps on M8 and M9 would cover everything else.
shown = {40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layers.next()

# Write the whole die at the requested width
box = view.cellview(0).cell.dbbox()
width = int(os.environ["PICTURE_WIDTH"])
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(os.environ["OUT_PNG"], width, height)
print(f"picture: {os.environ['OUT_PNG']}, {width} x {height}")
