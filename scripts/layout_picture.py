"""Small picture of a GDS for the README: klayout -zz -r scripts/layout_picture.py -rd gds=G -rd png=P"""
import sys

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds") or sys.argv[1]
png = globals().get("png") or sys.argv[2]
width = int(globals().get("width", 900))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# Wells and active area show cells and memory arrays; TopMetal2 outlines the power straps
shown = {31: ("#dcdcf0", 0), 1: ("#4a9a5a", 0), 134: ("#d0a040", 1)}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    layer = props.source_layer
    if layer in shown:
        props.visible = True
        color, pattern = shown[layer]
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = pattern
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"picture: {png} {width}x{height}")
