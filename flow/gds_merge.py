# GDS merge

import os
import re
import sys

import pya

tech_file = os.environ["KIT_LYT"]
def_file = os.environ["IN_DEF"]
out_file = os.environ["OUT_GDS"]
lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
abstract_lefs = os.environ.get("ABSTRACT_LEFS", "").split()

# Read the DEF with the kit's layer map. Every cell is left as an empty placeholder to be filled from
# the cell and partition GDS below, so no LEF pin, label or outline is added to a drawn cell.
# Placement keep-outs are no mask shapes and are left out.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Outline of the die on the kit's boundary layer
with open(def_file) as handle:
    text = handle.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
outline = layout.layer(235, 0)
top.shapes(outline).insert(pya.DBox(*corners))

# Fill the placeholders from the kit's cell GDS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds, merge)
    print(f"gds: merged {gds}")

# Fill the partitions' placeholders from their own GDS. Cells already drawn here, such as the kit's
# cells and vias inside a partition, are emptied in a copy of that GDS first, so that nothing is
# drawn twice.
for gds in os.environ.get("MACRO_GDS", "").split():
    partition = pya.Layout()
    partition.read(gds)
    for cell in partition.each_cell():
        drawn = layout.cell(cell.name)
        if drawn is not None and not drawn.is_empty():
            cell.clear_shapes()
            cell.clear_insts()
    copy = out_file + ".partition.gds"
    partition.write(copy)
    layout.read(copy, merge)
    os.remove(copy)
    print(f"gds: merged {gds}")

# Leave a macro with no drawn layout (the SRAM) as an empty cell. Its LEF pins are not drawn here,
# because the abstract puts its supply stripes 0.024 um from the signal pins, under M4's 0.040 um
# spacing. Sign-off draws an empty macro from its own LEF pins and judges only the wires around them.
abstracts = set()
for lef in abstract_lefs:
    with open(lef) as handle:
        abstracts.update(re.findall(r"^MACRO (\S+)", handle.read(), re.M))

# Check that every other used cell has shapes now
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in abstracts)
if empty:
    print("gds: cells without layout: " + " ".join(empty))
    sys.exit(1)
for name in sorted(abstracts):
    if layout.has_cell(name):
        print(f"gds: {name} left empty, as its abstract")

# Keep only what the top cell uses, and write
for cell in [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_top()]:
    cell.prune_cell()
layout.write(out_file)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
