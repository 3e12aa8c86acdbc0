import glob
import os

import pya

platform = os.path.abspath(platform)
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file's reader options carry the layer map (drawn 0, pins 251, labels 2). Its LEF paths are
# relative to the DEF's folder, so every LEF is named here by its full path instead. Placement blockages and
# regions would land on layers of no mask, so they stay out.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell takes its layout from the kit's GDS, unchanged, and stays an instance. The SRAMs have no
# layout in the kit, so they keep the pins of their LEF and stand as black boxes. The reader's via cells stay.
library = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

replaced = 0
kept = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library_cells.get(cell.name)
    if source is None:
        kept.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
unknown = [name for name in kept if not name.startswith("fakeram_")]
if unknown:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(unknown))}")

# PINS
# The block's pin shapes are copied from the pin purpose onto the drawn metal, so that the deck and a
# parent's wires see real metal under every port label.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()

# No time stamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: {gds_file}: {replaced} cell layouts from the kit, black boxes {', '.join(sorted(kept))}, {copied} pin shapes copied to drawn metal")
