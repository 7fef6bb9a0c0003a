# Stream a routed level from its DEF to GDS, with the layouts of its cells and blocks merged in
# (klayout -zz -r flow/gds.py -rd def_file=... -rd tech=... -rd lefs=... -rd layouts=... -rd out=...)
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, where it would be lost with
# only a warning, so every LEF is given here by its full path.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Fences and placement blockages are the layout tool's, not the mask's.
config.produce_regions = False
config.produce_placement_blockages = False

# Cells come from their own GDS, never from LEF geometry.
sources = []
for path in layouts.split():
    layout = db.Layout()
    layout.read(path)
    sources.append(layout)
config.macro_layouts = sources
config.macro_resolution_mode = 2
options.lefdef_config = config

design = db.Layout()
design.read(def_file, options)
tops = design.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {def_file} gave {len(tops)} top cells")
top = tops[0]

# Every placed cell must have brought its layout, except blocks that have none (the SRAMs).
abstract = set(abstracts.split()) if "abstracts" in globals() else set()
empty = []
for index in top.called_cells():
    cell = design.cell(index)
    if cell.name in abstract:
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

# No time stamps, so that the same database always streams to the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
design.write(out, save)
print(f"gds: {top.name} with {len(top.called_cells())} cells, unit {design.dbu} um, written to {out}")
