# Routed layout picture: the final GDS with the kit's layer colours, showing the drawn metal of the
# signal layers M2 to M7 only, so that the routing is not hidden under the M8 and M9 straps.
# klayout -zz -rd input_gds=... -rd layer_file=... -rd output_png=... -r flow/picture_routed.py
import pya

# M2 to M7 (drawing datatype) with solid colours, the lower layers drawn first.
shown = {20: 0x9ecae1, 30: 0x74c476, 40: 0xfd8d3c, 50: 0x9e9ac8, 60: 0xe377c2, 70: 0x636363}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input_gds, True)
view.load_layer_props(layer_file)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    if node.visible:
        node.fill_color = shown[node.source_layer]
        node.frame_color = shown[node.source_layer]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(output_png, 1000, 1600)
print(f"picture_routed: {output_png}")
