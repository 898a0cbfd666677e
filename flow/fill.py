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
for metal, number in [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]:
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

layout.write(output)
print("fill {:.0f} s".format(time.time() - start))
