import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# fill area inside the seal ring, at the Activ distance of Seal.b
seal = shapes_of(39, 0)
if seal.is_empty():
    sys.exit("no seal ring in " + input)
inside_seal = seal.holes().sized(-um(4.9))
seal_index = layout.find_layer(39, 0)

# keep-out around every cell but vias and the kit's metal fill
via_prefixes = ("VIA", "Via", "via")


def is_outline(cell):
    if cell.name.startswith(via_prefixes) or not cell.bbox_per_layer(seal_index).empty():
        return False
    used = [index for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    return any(layout.get_info(index).datatype != 22 for index in used)


outline_cells = set(cell.cell_index() for cell in layout.each_cell() if is_outline(cell))
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in outline_cells:
        outlines.insert(instance.bbox())
outlines.merge()

# AFil.i (1.5 um from PWell:block) is the widest front-end distance of the fill rules
keep_out = outlines.sized(um(1.5))

# anything drawn as NoMetFiller
keep_out += shapes_of(160, 0)
keep_out += shapes_of(1, 23)
keep_out += shapes_of(5, 23)
fill_area = inside_seal - keep_out
print("fill area {:.0f} um2".format(fill_area.area() * dbu * dbu))

# The poly crosses the Activ square as on a gate, 0.2 um past each side (GFil.j). Each cell keeps half of
# AFil.b and GFil.c inside its own box, so abutting cells of any size stay clean.
patterns = [
    ("activ_poly_fill_5", 5.8, 5.6, 4.2, 4.6, 4.6, 4.2),
    ("activ_poly_fill_2", 3.2, 3.2, 2.0, 2.4, 2.4, 2.0),
]
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
remaining = fill_area
for name, pitch_x, pitch_y, activ_x, activ_y, poly_x, poly_y in patterns:
    cell = layout.create_cell(name)
    cell.shapes(activ).insert(pya.DBox(-activ_x / 2, -activ_y / 2, activ_x / 2, activ_y / 2))
    cell.shapes(poly).insert(pya.DBox(-poly_x / 2, -poly_y / 2, poly_x / 2, poly_y / 2))
    box = pya.DBox(-pitch_x / 2, -pitch_y / 2, pitch_x / 2, pitch_y / 2).to_itype(dbu)
    left = pya.Region()
    top.fill_region(remaining, cell.cell_index(), box, pya.Point(0, 0), left, pya.Vector(), None)
    placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    print("{} {} cells".format(name, placed))
    remaining = left

# Metal1 to Metal5: squares as wide as the space allows, at the rules' distances (MnFil.a1 1 um wide at
# least, MnFil.b 0.42 um apart, MnFil.c 0.42 um from Metaln, MnFil.d 1 um from TRANS). Squares of 2.4 um
# stand 1.2 um apart, 44% of an empty window. With the pads' own metal the whole die then lies between the
# 35% of Mn.j and the 60% of Mn.k; squares of 2.6 um 1 um apart brought Metal3 to Metal5 to 59% on the
# unrouted die.
trans = shapes_of(26, 0)
no_metal_fill = shapes_of(160, 0)
inside_ring = seal.holes()
metal_patterns = [("2p4", 2.4, 1.2), ("1p0", 1.0, 1.2)]

# Bars of 1 um width (MnFil.a1) along the routing direction fill the routed windows, where the squares with
# their 1.02 um keep-out leave Metal2 to Metal4 under the 25% of MnFil.h. They stand 0.42 um from metal and
# squares and 0.43 um from each other (MnFil.c, MnFil.b), and are at most 4.5 um long (MnFil.a2). Each tile
# of 100 um is filled on its own, because one region of a whole routed layer is slow to merge and fill.
# Metal1 keeps its squares only, since its lowest window is near 30% without bars.
bar_lengths = [4.5, 2.0, 1.0]
bar_margin = 0.215
bar_tile = 100.0
trans_index = layout.find_layer(26, 0)
no_metal_fill_index = layout.find_layer(160, 0)


def fill_bars(metal, number, vertical):
    blocking = [layout.find_layer(number, datatype) for datatype in (0, 22)]
    keep_out = [layout.find_layer(number, datatype) for datatype in (23, 24)] + [no_metal_fill_index]

    # The bars go to a layout of their own first. Every instance added to the design makes its next
    # hierarchical search rebuild the layout's trees.
    bar_layout = pya.Layout()
    bar_layout.dbu = dbu
    fill_layer = bar_layout.layer(number, 22)
    holder = bar_layout.create_cell("metal{}_fill_bars".format(metal))
    bars = []
    for length in bar_lengths:
        width, height = (1.0, length) if vertical else (length, 1.0)
        cell = bar_layout.create_cell("metal{}_fill_bar_{}".format(metal, str(length).replace(".", "p")))
        cell.shapes(fill_layer).insert(pya.DBox(-width / 2, -height / 2, width / 2, height / 2))
        box = pya.DBox(-width / 2, -height / 2, width / 2, height / 2).enlarged(bar_margin, bar_margin)
        bars.append((cell, box.to_itype(dbu)))

    def near(index, box):
        if index is None:
            return pya.Region()
        return pya.Region(top.begin_shapes_rec_overlapping(index, box))

    area = inside_ring.bbox()
    step = um(bar_tile)
    for x in range(area.left, area.right, step):
        for y in range(area.bottom, area.top, step):
            tile = pya.Box(x, y, min(x + step, area.right), min(y + step, area.top))
            search = tile.enlarged(um(1.0), um(1.0))
            blocked = pya.Region()
            for index in blocking:
                blocked += near(index, search)
            blocked = blocked.sized(um(0.42 - bar_margin))
            blocked += near(trans_index, search).sized(um(1.0 - bar_margin))
            for index in keep_out:
                blocked += near(index, search)
            remaining = (inside_ring & pya.Region(tile)) - blocked
            for cell, box in bars:
                if remaining.is_empty():
                    break
                left_over = pya.Region()
                holder.fill_region(remaining, cell.cell_index(), box, None, left_over, pya.Vector(), None)
                remaining = left_over

    # The diagonal rails of the pad ring's corner cells put a few bars off the 5 nm grid, so those are removed.
    grid = um(0.005)
    off_grid = []
    for instance in holder.each_inst():
        if instance.trans.disp.x % grid or instance.trans.disp.y % grid:
            off_grid.append(instance)
    for instance in off_grid:
        instance.delete()
    print("metal{} {} bars off the grid removed".format(metal, len(off_grid)))

    for cell, box in bars:
        placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
        print("{} {} cells".format(cell.name, placed))
    copied = layout.create_cell(holder.name)
    copied.copy_tree(holder)
    top.insert(pya.CellInstArray(copied.cell_index(), pya.Trans()))


for metal, number, vertical in [(1, 8, False), (2, 10, True), (3, 30, False), (4, 50, True), (5, 67, False)]:
    drawn = shapes_of(number, 0)
    blocked = (drawn + shapes_of(number, 22)).sized(um(0.42)) + trans.sized(um(1.0))
    blocked += shapes_of(number, 23) + shapes_of(number, 24) + no_metal_fill
    remaining = inside_ring - blocked
    fill_layer = layout.layer(number, 22)
    for name, size, space in metal_patterns:
        cell = layout.create_cell("metal{}_fill_{}".format(metal, name))
        half = (size + space) / 2
        cell.shapes(fill_layer).insert(pya.DBox(-size / 2, -size / 2, size / 2, size / 2))
        box = pya.DBox(-half, -half, half, half).to_itype(dbu)
        left = pya.Region()
        top.fill_region(remaining, cell.cell_index(), box, pya.Point(0, 0), left, pya.Vector(), None)
        placed = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
        print("metal{} {} {} cells".format(metal, name, placed))
        remaining = left
    if metal > 1:
        fill_bars(metal, number, vertical)

layout.write(output)
print("fill {:.0f} s".format(time.time() - start))
