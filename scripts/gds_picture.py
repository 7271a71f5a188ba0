# Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds LAYER_PROPERTIES.lyp PICTURE.png [WIDTH]
# Draws M1 to M7 and the macro outlines of a GDS with the platform layer properties.
import sys
import klayout.db as db
import klayout.lay as lay
gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2400
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
colors = {(30, 0): 0x3060ff, (40, 0): 0xff4040, (50, 0): 0x40d040, (60, 0): 0xffd030, (70, 0): 0x40e0ff, (235, 0): 0xffffff}
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colors
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 1 if key == (235, 0) else 0
        node.width = 1
        node.transparent = False
    it.next()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print("wrote", png, width, height)
