"""Merged GDS check: the top places the hardened cell, drawn as in its own GDS.

python gds_check.py MERGED_GDS TOP_CELL BLOCK_CELL BLOCK_GDS COPIES
"""

import sys

import klayout.db as db


# The merge reads the platform's cells and the block's GDS into one layout,
# so cells that both hold (standard cells, vias) may get their shapes twice.
# We therefore compare the block cell's own shapes and placements, layer by
# layer, and only ask that every cell below it is drawn.
def own_shapes(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


def placements(cell):
    counts = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + inst.size()
    return counts


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    merged_path, top_name, block_name, block_path, copies = sys.argv[1:6]
    copies = int(copies)
    failures = []

    merged = db.Layout()
    merged.read(merged_path)
    block = db.Layout()
    block.read(block_path)

    top = merged.cell(top_name)
    if top is None:
        sys.exit(f"FAIL: {merged_path} has no cell {top_name}")
    placed = merged.cell(block_name)
    if placed is None:
        sys.exit(f"FAIL: {merged_path} has no cell {block_name}")
    own = block.cell(block_name)
    if own is None:
        sys.exit(f"FAIL: {block_path} has no cell {block_name}")

    instances = sum(inst.size() for inst in top.each_inst() if inst.cell_index == placed.cell_index())
    placed_shapes = own_shapes(merged, placed)
    block_shapes = own_shapes(block, own)
    placed_children = placements(placed)
    block_children = placements(own)
    placed_box = placed.dbbox()
    own_box = own.dbbox()
    empty = sorted({merged.cell(index).name for index in placed.each_child_cell() if merged.cell(index).is_empty()})

    print(f"{block_name}: {instances} instances in {top_name}")
    print(f"{block_name} in the merged GDS: {sum(placed_shapes.values())} shapes on {len(placed_shapes)} layers, "
          f"{sum(placed_children.values())} placements of {len(placed_children)} cells, "
          f"{placed_box.width():.3f} x {placed_box.height():.3f} um")
    print(f"{block_name} in its own GDS: {sum(block_shapes.values())} shapes on {len(block_shapes)} layers, "
          f"{sum(block_children.values())} placements of {len(block_children)} cells, "
          f"{own_box.width():.3f} x {own_box.height():.3f} um")

    if instances != copies:
        failures.append(f"{instances} instances of {block_name}, expected {copies}")
    if not block_shapes or not block_children:
        failures.append(f"{block_path} holds no drawn {block_name}")
    if placed_shapes != block_shapes:
        differ = sorted(set(placed_shapes.items()) ^ set(block_shapes.items()))[:5]
        failures.append(f"{block_name}'s own shapes differ by layer, for example {differ}")
    if placed_children != block_children:
        failures.append(f"{block_name}'s placements differ from its own GDS")
    if empty:
        failures.append(f"{len(empty)} cells below {block_name} are empty, for example {empty[:5]}")
    if abs(placed_box.width() - own_box.width()) > 0.001 or abs(placed_box.height() - own_box.height()) > 0.001:
        failures.append(f"{block_name} outlines differ")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("merged GDS holds the drawn tile")


if __name__ == "__main__":
    main()
