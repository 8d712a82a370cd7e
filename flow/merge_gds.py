# GDS merge of a routed DEF
#
# Run as klayout -zz -r flow/merge_gds.py, with the inputs in the environment.

import os
import re
import sys

import pya

environment = os.environ
lef_files = environment["LEF_FILES"].split()
gds_files = environment["GDS_FILES"].split()
allowed_empty = environment.get("GDS_ALLOW_EMPTY", "").split()

# take the layer map of the platform's technology, with every LEF named by its full path, so that
# vias are found wherever the DEF lies
technology = pya.Technology()
technology.load(environment["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# read the routed design
layout = pya.Layout()
layout.read(environment["DEF_FILE"], options)
top = layout.top_cell()
print(f"gds: read {environment['DEF_FILE']}, top cell {top.name}")

# Empty the cells of the LEF macros, whose abstracts the reader drew, and fill them from the cell
# libraries. Via cells stay as the DEF made them.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# every cell used must now have a layout, unless it is listed as a macro without one
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        if not any(re.fullmatch(pattern.replace("*", ".*"), cell.name) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# drop cells that nothing places, then write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Write no time stamps, so that the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(environment["OUTPUT_GDS"], save_options)
print(f"gds: wrote {environment['OUTPUT_GDS']} with {layout.cells()} cells")
