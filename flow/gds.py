# GDS merge of the routed block
#
# Run as: klayout -zz -r flow/gds.py -rd tech=TECH.tcl -rd def_file=FINAL.def -rd gds_file=FINAL.gds

import re
import sys

import pya


def fail(message):
    print("gds: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def technology_setting(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(name), text, re.M)
    if not match:
        fail("the technology set-up has no %s" % name)
    return match.group(1).strip("{}").split()


# Read the technology set-up
text = open(tech).read()
platform = technology_setting(text, "tech_platform")[0]
lefs = technology_setting(text, "tech_lef") + technology_setting(text, "tech_cell_lefs") \
    + technology_setting(text, "tech_macro_lefs")
cell_gds = technology_setting(text, "tech_cell_gds") + technology_setting(text, "tech_macro_gds")
black_boxes = set(technology_setting(text, "tech_macros_without_gds"))

# Take the layer map from the platform's technology, and name every LEF by
# its full path, since the technology's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Read the DEF with every cell left empty, then fill the cells from the kit's layouts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (def_file, top.name))
for path in cell_gds:
    layout.read(path)
    print("gds: merged %s" % path)

# Stop on any placed cell that is still empty, but for the macros without a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    fail("cells without a layout: %s" % " ".join(sorted(empty)))
print("gds: black boxes left empty: %s" % " ".join(sorted(black_boxes)))

# Write the top cell and what it places
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print("gds: wrote %s" % gds_file)
