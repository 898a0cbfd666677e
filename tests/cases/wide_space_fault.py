# Inputs for the TopMetal2 wide-line space check (scripts/check_wide_space.py): a GDS with two shapes
# that break the rule and a GDS with shapes at its edges that keep it, both in a cell named clownfish.
#   klayout -b -r tests/cases/wide_space_fault.py -rd bad=FILE -rd good=FILE
import pya

def write(path, boxes):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("clownfish")
    layer = layout.layer(134, 0)
    for box in boxes:
        cell.shapes(layer).insert(pya.DBox(*box))
    layout.write(path)

# two 10 um rings 4 um apart over 300 um, marker at (150, 12); and two 17 and 19 um fingers of one link,
# 3 um apart over 70 um and joined at one end (a notch), marker at (518.5, 35)
write(bad, [(0, 0, 300, 10), (0, 14, 300, 24),
            (500, 0, 517, 70), (520, 0, 539, 70), (500, 70, 539, 80)])
# kept: 5.0 um beside a 10 um line over 300 um; 4 um beside a 10 um line over exactly 50 um; two lines
# of exactly 5.0 um, 3 um apart over 300 um; a 3 um space between lines 10 um wide facing over 40 um
write(good, [(0, 0, 300, 10), (0, 15, 300, 25),
             (400, 0, 450, 10), (400, 14, 450, 24),
             (600, 0, 900, 5), (600, 8, 900, 13),
             (1000, 0, 1040, 10), (1000, 13, 1040, 23)])
