# =============================================================================
# stream_gds.py
# GDS of a routed level with the cells merged in
# =============================================================================

import fnmatch
import sys

import pya

# ---- Routed design --------------------------------------------------------------

# Every cell of the DEF is read as an empty ghost cell, and the GDS files
# below give each its layout. A cell that two files hold is taken from the
# first.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# ---- Cell layouts ---------------------------------------------------------------

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge)

# The libraries' other cells are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# ---- Cells without a layout -----------------------------------------------------

allowed = empty_cells.split()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            missing.append(cell.name)
if missing:
    print("stream_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# The library and each cell record the time of writing. Those times are
# written as zero, so that the same layout always gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print("stream_gds: wrote %s with %d cells" % (output, len(top.called_cells())))
