import fnmatch
import glob
import os

import pya

platform = os.path.abspath(platform)
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
macro_lefs = [os.path.abspath(path) for path in globals().get("lefs", "").split()]
black_boxes = globals().get("black_boxes", "").split()
macro_layouts = dict(item.split("=", 1) for item in globals().get("macro_gds", "").split())

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file's reader options carry the layer map (drawn 0, pins 251, labels 2). Its LEF paths count
# from the DEF's folder, so every LEF is named here by its full path, the macros' abstracts among them.
# Placement blockages and regions would land on layers of no mask, so they stay out.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] + macro_lefs
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell takes its layout from the kit's GDS, unchanged, and stays an instance. Cells named in
# black_boxes (the SRAMs, which have no layout in the kit) keep the pins of their LEF. The reader's via cells
# stay, and the macros of macro_gds are laid below.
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
kept = []
unknown = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.lower().startswith("via") or cell.name in macro_layouts:
        continue
    if cell.name in library_cells:
        kit_cell(cell.name)
        replaced += 1
    elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes):
        kept.append(cell.name)
    else:
        unknown.append(cell.name)
if unknown:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(unknown))}")

# MACRO LAYOUTS
# Each abstract from a LEF is replaced by the macro's own GDS. Its standard cells are the kit's and are shared
# with the parent's, its black boxes keep their names, and its via cells are copied under names of their own,
# so that no via of the parent's DEF is changed.
merged = []
for name, path in sorted(macro_layouts.items()):
    macro = pya.Layout()
    macro.read(path)
    source = macro.cell(name)
    if source is None:
        raise RuntimeError(f"stream: {path} has no cell {name}")

    def target_layer(index):
        info = macro.get_info(index)
        return layout.layer(info.layer, info.datatype)

    mapped = {}

    def target_cell(child):
        if child.cell_index() in mapped:
            return mapped[child.cell_index()]
        if child.child_cells():
            raise RuntimeError(f"stream: {child.name} in {path} has cells below it")
        if child.name in library_cells:
            cell = layout.cell(child.name) or kit_cell(child.name)
        else:
            copy_name = f"{name}_{child.name}" if child.name.lower().startswith("via") else child.name
            cell = layout.cell(copy_name) or layout.create_cell(copy_name)
            if cell.is_empty():
                for index in macro.layer_indexes():
                    cell.shapes(target_layer(index)).insert(child.shapes(index))
        mapped[child.cell_index()] = cell.cell_index()
        return cell.cell_index()

    target = layout.cell(name)
    target.clear()
    for index in macro.layer_indexes():
        target.shapes(target_layer(index)).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_cell(macro.cell(array.cell_index))
        target.insert(array)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    merged.append(f"{placed} of {name} from {path} ({source.child_instances()} instances inside)")

# PINS
# The pin shapes are copied from the pin purpose onto the drawn metal, so that the deck and a parent's wires
# see real metal under every port label. A macro's stream did the same for its own.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    shapes = top.shapes(index)
    top.shapes(layout.layer(info.layer, 0)).insert(shapes)
    copied += shapes.size()

# No time stamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: {gds_file}: {replaced} cell layouts from the kit, black boxes {', '.join(sorted(kept)) or 'none'}, "
      f"macros {', '.join(merged) or 'none'}, {copied} pin shapes copied to drawn metal")
