import glob
import os

import pya

platform = os.path.abspath(platform)
def_file = os.path.abspath(def_file)
bank_lef = os.path.abspath(bank_lef)
bank_gds = os.path.abspath(bank_gds)
gds_file = os.path.abspath(gds_file)

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file's reader options carry the layer map. Its LEF paths count from the DEF's folder, so every
# LEF is named here by its full path, the bank's abstract among them. Placement blockages and regions would land
# on layers of no mask, so they stay out.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] + [bank_lef]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell takes its layout from the kit's GDS, unchanged, and stays an instance.
library = pya.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}


def kit_cell(name):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    cell.clear()
    cell.copy_tree(library_cells[name])
    return cell


replaced = 0
unknown = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.lower().startswith("via") or cell.name == "sf_bank":
        continue
    if cell.name not in library_cells:
        unknown.append(cell.name)
        continue
    kit_cell(cell.name)
    replaced += 1
if unknown:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(unknown))}")

# BANK LAYOUT
# The abstract from the LEF is replaced by the bank's own GDS. Its standard cells are the kit's and are shared
# with the top's, its SRAMs stay the black boxes of its stream, and its via cells are copied under names of
# their own, so that no via of the top's DEF is changed.
bank = pya.Layout()
bank.read(bank_gds)
source = bank.cell("sf_bank")
if source is None:
    raise RuntimeError(f"stream: {bank_gds} has no cell sf_bank")


def target_layer(index):
    info = bank.get_info(index)
    return layout.layer(info.layer, info.datatype)


mapped = {}


def target_cell(child):
    if child.cell_index() in mapped:
        return mapped[child.cell_index()]
    if child.child_cells():
        raise RuntimeError(f"stream: {child.name} in the bank's GDS has cells below it")
    if child.name in library_cells:
        cell = layout.cell(child.name) or kit_cell(child.name)
    else:
        name = child.name if child.name.startswith("fakeram_") else "sf_bank_" + child.name
        cell = layout.cell(name) or layout.create_cell(name)
        if cell.is_empty():
            for index in bank.layer_indexes():
                cell.shapes(target_layer(index)).insert(child.shapes(index))
    mapped[child.cell_index()] = cell.cell_index()
    return cell.cell_index()


target = layout.cell("sf_bank")
target.clear()
for index in bank.layer_indexes():
    target.shapes(target_layer(index)).insert(source.shapes(index))
for instance in source.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = target_cell(bank.cell(array.cell_index))
    target.insert(array)

# PINS
# The top's pin shapes are copied from the pin purpose onto the drawn metal, so that the deck sees real metal
# under every port label. The bank's stream did the same for its own.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    shapes = top.shapes(index)
    top.shapes(layout.layer(info.layer, 0)).insert(shapes)
    copied += shapes.size()

layout.write(gds_file)
banks = sum(1 for instance in top.each_inst() if instance.cell.name == "sf_bank")
print(f"stream: {gds_file}: {replaced} cell layouts from the kit, {banks} instances of sf_bank from {bank_gds} "
      f"({source.child_instances()} instances inside), {copied} pin shapes copied to drawn metal")
