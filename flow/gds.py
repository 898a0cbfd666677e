import os
import re
import subprocess
import sys

import pya

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
references = os.path.join(kit, "libs.ref")
klayout_tech = os.path.join(kit, "libs.tech", "klayout")
design = "clownfish"
sram_masters = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
]

# the kit has no bond pad, so the flow's own platform views are read in place, as in floorplan
bondpad = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

lefs = [
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(references, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(bondpad, "lef", "bondpad_70x70.lef"),
]
lefs += [os.path.join(references, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]
cell_gds = [
    os.path.join(references, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(references, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(bondpad, "gds", "bondpad_70x70.gds"),
]
cell_gds += [os.path.join(references, "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]

# wires, vias and cell outlines from the def
# LEF paths are given in full, because the reader otherwise looks for them beside the DEF and drops
# the vias with a warning only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(klayout_tech, "tech", "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit("final.def has no cell " + design)

# cell layouts replace the abstracts
via_prefixes = ("VIA", "Via", "via")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefixes):
        cell.clear()
for path in cell_gds:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(set(missing))))

# only the design's own tree is kept
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)
die = streamed_top.bbox()

# The DEF's obstructions over the reserved corner keep cells and wires out of it, and are not drawn: the
# fill covers the corner like the rest of the die, since the density rules count every window. Kept out
# of the fill (NoMetFiller) in backend_05, the corner and its windows fell under 25% on Activ and Metal1 to
# Metal5.

cells_gds = os.path.join(flow_dir, "final_cells.gds")
streamed.write(cells_gds)
print("die {:.3f} x {:.3f} um".format(die.width() * streamed.dbu, die.height() * streamed.dbu))

# seal ring and fill with the kit's own scripts
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_tech)
scripts = os.path.join(klayout_tech, "tech", "scripts")
sealed_gds = os.path.join(flow_dir, "final_sealed.gds")
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
     "-rd", "width={:.3f}".format(die.width() * streamed.dbu),
     "-rd", "height={:.3f}".format(die.height() * streamed.dbu),
     "-rd", "offset_x={:.3f}".format(die.left * streamed.dbu),
     "-rd", "offset_y={:.3f}".format(die.bottom * streamed.dbu),
     "-rd", "input=" + cells_gds,
     "-rd", "output=" + sealed_gds],
    env=environment, check=True)

# The kit's Activ fill does not finish on a die of this size, and its metal fill left Metal2 under the
# global 35% (backend_05), so the kit fills TopMetal1 and TopMetal2 only, and the own fill adds Activ,
# GatPoly and Metal1 to Metal5.
metal_gds = os.path.join(flow_dir, "final_metal.gds")
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
     "-rd", "no_activ",
     "-rd", "no_metal",
     "-rd", "output_file=" + metal_gds,
     sealed_gds],
    env=environment, check=True)
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", "flow/fill.py",
     "-rd", "input=" + metal_gds,
     "-rd", "output=" + os.path.join(flow_dir, "final.gds")],
    env=environment, check=True)
