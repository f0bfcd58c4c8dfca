"""Draws the boxes that layout_dump.tcl writes as a small PNG: boxes in, PNG out."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x000000, "row": 0xe4e4e4, "block": 0x7f9fbf, "tap": 0xa0a0a0, "cell": 0x505050, "pin": 0xd00000,
    "u_dac_stage1": 0xd62728, "u_dac_stage2": 0xff7f0e, "u_ring_node": 0x2ca02c, "u_bridge_ring": 0x2ca02c,
    "u_bridge_clk": 0x98df8a, "g_lane": 0x9467bd, "g_monitor": 0xbcbd22, "u_output_pack": 0xe377c2,
    "u_filter": 0x1f77b4, "u_equalizer": 0xd62728, "u_taps": 0xff7f0e, "u_slicer": 0x2ca02c,
    "u_config": 0x9467bd, "u_reference": 0x8c564b, "u_top_registers": 0x1f77b4, "stall": 0xd62728,
}
ORDER = ["die", "row", "block", "tap", "cell"] + [name for name in COLOURS if name.startswith(("u_", "g_"))] + ["stall", "pin"]


def save_picture(layout, top, layers, order, colours, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name in order:
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name] + 1}/0"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1 if name == "die" else 0
        node.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    outline = top.bbox()
    view.save_image(png_path, width, int(width * outline.height() / outline.width()))


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(ORDER)}

    for line in open(boxes_path):
        fields = line.split()
        kind = fields[1] if fields[0] == "inst" else fields[0]
        box = db.Box(*map(int, fields[-4:]))
        if kind == "pin":
            box = box.enlarged(400, 400)
        top.shapes(layers.get(kind, layers["cell"])).insert(box)

    save_picture(layout, top, layers, ORDER, COLOURS, png_path, width)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 700)
