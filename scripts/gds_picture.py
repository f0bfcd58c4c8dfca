"""Draws the metal layers of a routed GDS as a small PNG: GDS, PNG, width and the highest metal drawn."""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of M1 to M9, lowest first
METALS = [(19, 0x9e9e9e), (20, 0x1f77b4), (30, 0x2ca02c), (40, 0xd62728), (50, 0x9467bd),
          (60, 0xff7f0e), (70, 0x17becf), (80, 0x8c564b), (90, 0xe377c2)]


def main(gds_path, png_path, width, top_metal):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, False)
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    outline = top.bbox()
    if outline.empty() or not any(layout.find_layer(number, 0) is not None for number, _ in METALS):
        sys.exit(f"gds picture: {gds_path} has no metal shapes")
    view.clear_layers()
    for number, colour in METALS[:top_metal]:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(outline.left * layout.dbu, outline.bottom * layout.dbu,
                          outline.right * layout.dbu, outline.top * layout.dbu))
    view.save_image_with_options(png_path, width, int(width * outline.height() / outline.width()), 0, 2, 0, db.DBox(), False)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800,
         int(sys.argv[4]) if len(sys.argv) > 4 else len(METALS))
