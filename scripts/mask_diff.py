"""Layers on which two GDS files of sqm_array differ: the masks that the eco revision changes.

Usage: $PYTHON_EXE scripts/mask_diff.py BASE.gds ECO.gds

Cell and macro placements are compared as instances (name and transformation). Every other shape,
the routing and its via cells, is flattened layer by layer and compared by XOR.
"""

import collections
import sys

import pya

# sky130 drawing layers that routing can touch
LAYERS = {
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5",
}
CELL_PREFIXES = ("sky130_fd_sc_hd__", "sky130_sram_")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def placements(top):
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(CELL_PREFIXES):
            found[(name, str(inst.trans))] += 1
    return found


def routing(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for prefix in CELL_PREFIXES:
        shapes.unselect_cells(prefix + "*")
    return pya.Region(shapes).merged()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_layout, base_top = read(sys.argv[1])
    eco_layout, eco_top = read(sys.argv[2])
    base_cells = placements(base_top)
    eco_cells = placements(eco_top)
    if not base_cells or not eco_cells:
        sys.exit("mask_diff: no cell placements read")
    moved = sum(((base_cells - eco_cells) + (eco_cells - base_cells)).values())
    print(f"cell and macro placements: {sum(base_cells.values())} in the base, "
          f"{moved} not matched in the other layout")

    print(f"{'layer':8} {'base polygons':>14} {'eco polygons':>13} {'XOR um2':>11}  masks")
    differing = []
    for layer, name in LAYERS.items():
        base = routing(base_layout, base_top, layer)
        eco = routing(eco_layout, eco_top, layer)
        xor = base ^ eco
        area = xor.area() * base_layout.dbu ** 2
        same = xor.is_empty()
        if not same:
            differing.append(name)
        print(f"{name:8} {base.count():14d} {eco.count():13d} {area:11.3f}  {'same' if same else 'differ'}")
    print("layers that differ: " + (", ".join(differing) if differing else "none"))
    if moved:
        print("base layers differ: cell or macro placements do not match")


if __name__ == "__main__":
    main()
