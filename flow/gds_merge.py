# GDS merge of the routed design

import fnmatch
import sys

import pya


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    names.add(words[1])
    return names


lef_list = lef_files.split()
cell_gds_list = cell_gds.split()
empty_patterns = empty_cells.split()

# Read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds_merge: read %s, top cell %s" % (def_file, top.name))

# Read the cell layouts
library = pya.Layout()
for path in cell_gds_list:
    library.read(path)
print("gds_merge: %d cells in the kit's layouts" % library.cells())

# Put each cell's layout in place of its LEF view
# Macros without a layout stay as empty cells, which the checks take as black boxes.
masters = macro_names(lef_list)
replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
print("gds_merge: %d cells from layouts, %d left empty (%s)" % (replaced, len(emptied), " ".join(sorted(emptied))))
if missing:
    print("gds_merge: no layout for %s" % " ".join(sorted(missing)))
    sys.exit(1)

# Write without time stamps, so that a run repeats exactly
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("gds_merge: wrote %s" % gds_file)
