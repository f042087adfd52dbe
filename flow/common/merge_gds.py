import os
import re
import sys

import pya

# klayout -zz -rd name=value sets these
settings = {name: globals().get(name, "") for name in
            ("design", "def_file", "out_file", "tech_file", "lefs", "cell_gds", "block_gds", "allow_empty")}
missing = [name for name in ("design", "def_file", "out_file", "tech_file", "lefs", "cell_gds") if not settings[name]]
if missing:
    print("merge_gds: missing " + ", ".join(missing))
    sys.exit(2)

technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
# the reader looks for relative LEF paths beside the DEF, so every path is made absolute
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["design"])
if top is None:
    print("merge_gds: no cell %s in %s" % (settings["design"], settings["def_file"]))
    sys.exit(2)

# the cells that the DEF reader drew from LEF get their drawn layout from the GDS files instead
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in settings["cell_gds"].split():
    layout.read(path)

# a hardened block brings its own copies of the standard cells, which are the same as the library's
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in settings["block_gds"].split():
    layout.read(path, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(settings["design"]).copy_tree(top)

allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
errors = 0
for cell in merged.each_cell():
    if cell.name == settings["design"]:
        continue
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print("merge_gds: %s has no layout and is allowed to stay empty" % cell.name)
        else:
            print("merge_gds: %s has no layout" % cell.name)
            errors += 1
    elif cell.parent_cells() == 0:
        print("merge_gds: %s is placed nowhere" % cell.name)
        errors += 1

if errors:
    sys.exit(1)
merged.write(settings["out_file"])
print("merge_gds: wrote %s with %d cells" % (settings["out_file"], merged.cells()))
