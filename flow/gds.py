# ============================================================================
# gds.py : routed DEF merged with the cells' layouts into GDS
# ============================================================================

import os
import re
import sys
import tkinter
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Settings of the layout flow
# ----------------------------------------------------------------------------
layout_dir = os.path.abspath(sys.argv[1])
flow_dir = os.path.dirname(os.path.abspath(__file__))
tcl = tkinter.Tcl()
tcl.eval(f"set ::env(LAYOUT_DIR) {{{layout_dir}}}")
tcl.eval(f"source {{{os.path.join(flow_dir, 'settings.tcl')}}}")


def setting(name):
    return tcl.eval(f"set {name}")


def setting_list(name):
    return list(tcl.splitlist(setting(name)))


design = setting("design")
platform_dir = setting("platform_dir")
lef_files = [setting("tech_lef")] + setting_list("cell_lefs") + setting_list("macro_lefs")
cell_gds_files = sorted(
    os.path.join(platform_dir, "gds", name)
    for name in os.listdir(os.path.join(platform_dir, "gds"))
    if re.fullmatch(r"asap7sc7p5t_28_(L|SL|R)_\d+a?\.gds", name)
)
black_boxes = setting_list("macro_names")

# ----------------------------------------------------------------------------
# Run-time technology
# ----------------------------------------------------------------------------
# The platform's technology names its LEF files relative to the DEF's folder,
# so a DEF read from elsewhere would lose its vias with a warning only. A copy
# under the build folder names them by absolute path.
gds_dir = os.path.join(layout_dir, "gds")
os.makedirs(gds_dir, exist_ok=True)
technology_file = os.path.join(gds_dir, "asap7.lyt")
tree = ElementTree.parse(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
lefdef = tree.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
for lef in lef_files:
    ElementTree.SubElement(lefdef, "lef-files").text = lef
tree.getroot().find("base-path").text = gds_dir
tree.write(technology_file)

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(os.path.join(layout_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no top cell {design} in final.def")
used = {layout.cell(index).name for index in top.each_child_cell()}

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF drew from its LEF abstract is replaced by its layout
# from the kit, so that the cells stay instances of their own layouts.
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in cell_gds_files:
    library = db.Layout()
    library.read(gds)
    names = {cell.name for cell in library.each_cell()}
    drawn |= names & used
    layout.read(gds, merge_options)

# The kit's SRAMs have no layout: they stay black boxes with their LEF pins
macros = set()
for lef in lef_files:
    with open(lef) as channel:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", channel.read(), re.M))
missing = sorted((used & macros) - drawn - set(black_boxes))
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {missing[:10]}")

# Cells of the kit's files that the design does not use are dropped
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output = os.path.join(layout_dir, "final.gds")
layout.write(output, save_options)

boxes = [name for name in black_boxes if name in used]
print(f"gds: {design} with {len(drawn)} cell layouts, black boxes {boxes}, "
      f"{len(list(top.each_inst()))} instances, written to {output}")
