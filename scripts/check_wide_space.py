# Wide-line space on TopMetal2 in a GDS, by the text of the kit's rule TM2.bR: the space beside a line
# wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um at least. The kit's deck, as
# installed, flags only a narrow line beside a wide one (two 10 um lines 4 um apart over 100 um pass it),
# so this check reads the rule in full: any two edges of TopMetal2 drawing less than 5.0 um apart, facing
# each other over more than 50.0 um, where one of them belongs to a part of the metal wider than 5.0 um.
# Space and notch are both counted, as in TM2.b.
#   klayout -b -r scripts/check_wide_space.py -rd input=GDS [-rd top=CELL] [-rd report=FILE]
# Prints one line for each marker and a last line WIDE SPACE PASS or WIDE SPACE FAIL; exits 1 on a
# marker, a missing file, a missing cell or an empty layer.
import sys

import pya

LAYER = (134, 0)
NAME = "TM2.bR"
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

def fail(message):
    print("wide space: " + message)
    print("WIDE SPACE FAIL")
    sys.exit(1)

try:
    path = input
except NameError:
    fail("no input GDS (-rd input=FILE)")
top_name = globals().get("top", "clownfish")
report = globals().get("report", "")

layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail("cannot read {}: {}".format(path, error))
cell = layout.cell(top_name)
if cell is None:
    fail("{} has no cell {}".format(path, top_name))
index = layout.find_layer(*LAYER)
if index is None:
    fail("{} has no layer {}/{}".format(path, *LAYER))
dbu = layout.dbu
metal = pya.Region(cell.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail("layer {}/{} of {} is empty".format(LAYER[0], LAYER[1], top_name))

def units(value):
    return int(round(value / dbu))

# the parts of the metal wider than WIDTH: an opening by half the width keeps them, and a line of
# exactly WIDTH vanishes
half = units(WIDTH / 2.0)
wide = metal.sized(-half).sized(half) & metal
# every pair of facing edges closer than SPACE whose projection on each other is longer than RUN
pairs = metal.space_check(units(SPACE), False, pya.Region.Projection, None, units(RUN) + 1, None)
near_wide = wide.sized(2)
markers = []
for pair in pairs.each():
    edges = pya.Edges([pair.first, pair.second])
    if not edges.interacting(near_wide).is_empty():
        markers.append(pair)

lines = []
for pair in sorted(markers, key=lambda p: (p.bbox().left, p.bbox().bottom)):
    box = pair.bbox().to_dtype(dbu)
    centre = box.center()
    lines.append("wide space: {} space {:.3f} um over {:.1f} um at ({:.2f}, {:.2f})".format(
        NAME, pair.distance() * dbu, max(pair.first.length(), pair.second.length()) * dbu, centre.x, centre.y))
for line in lines:
    print(line)
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
print("wide space: {} edge pairs under {} um over more than {} um, {} beside metal wider than {} um".format(
    pairs.count(), SPACE, RUN, len(markers), WIDTH))
if markers:
    print("WIDE SPACE FAIL")
    sys.exit(1)
print("WIDE SPACE PASS")
