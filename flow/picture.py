import pya

colours = {
    "die": 0xffffff, "macro": 0x4a6fa5, "keep_out": 0xd62728, "pin": 0x111111,
    "round": 0xe6550d, "u_ring": 0xfdae6b, "u_ghash": 0x31a354, "u_framer": 0x9ecae1,
    "u_deframer": 0x6baed6, "u_sequence": 0x756bb1, "u_replay": 0xdadaeb, "u_regs": 0xfdd0a2,
    "clock": 0x000000, "other": 0xbdbdbd,
}
order = ["die", "other", "u_replay", "u_sequence", "u_regs", "u_framer", "u_deframer", "u_ghash",
         "u_ring", "round", "clock", "macro", "keep_out", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lse_slice")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(input_tsv) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        kind = kind if kind in layers else "other"
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "lse_slice"
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind] if kind != "die" else 0x000000
    properties.dither_pattern = 0 if kind != "die" else 1
    properties.width = 0 if kind != "die" else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output_png, 500, 800)
