# Picture of the placed design: cells coloured by unit, macros and pins

import pya

colours = {
    "u_input": 0x8dd3c7, "u_parser": 0x1f78b4, "u_cipher": 0xe31a1c,
    "u_buffer": 0x33a02c, "u_reorder": 0xff7f00, "u_reassembly": 0x6a3d9a,
    "u_output": 0xb15928, "u_ring": 0xfb9a99, "u_regs": 0xcab2d6,
    "u_clocks": 0x000000, "u_resets": 0x000000, "other": 0x999999,
    "macro": 0x505050, "pin": 0x000000, "die": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gmundena_rra")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
with open(boxes) as lines:
    for line in lines:
        kind, name, x0, y0, x1, y1 = line.split()
        shape = pya.Box(int(x0), int(y0), int(x1), int(y1))
        top.shapes(layers[kind if kind in layers else "other"]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.add_missing_layers()
entries = view.begin_layers()
while not entries.at_end():
    node = entries.current().dup()
    kind = node.source_name if node.source_name else node.name
    colour = colours.get(kind, 0x999999)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if kind not in ("die", "macro") else (1 if kind == "die" else 2)
    node.transparent = kind == "die"
    view.set_layer_properties(entries, node)
    entries.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1020)
