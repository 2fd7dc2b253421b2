# GDS of a routed block

import sys

import klayout.db as db

# Take the arguments that klayout -rd gives: the DEF, the GDS to write, the
# platform's technology file, the LEFs, the cell libraries' GDS files and the
# masters that have no layout of their own
lefs = lefs.split()
libraries = libraries.split()
empty_masters = empty.split()

# Read the cell libraries
print(f"gds: reading {len(libraries)} cell libraries")
sources = []
for path in libraries:
    source = db.Layout()
    source.read(path)
    sources.append(source)

# Read the DEF with the platform's layer map. The cells come from the libraries
# as instances, never from their LEF outlines, and the LEFs are given by full
# path, because the technology file finds its own relative to the DEF.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = sources
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, dbu {layout.dbu} um")

# Stop on any cell that the libraries do not draw, unless its master is listed
# as a black box. The reader makes a cell of each via, named VIA_*, which is
# drawn from the LEFs.
drawn = {cell.name for source in sources for cell in source.each_cell()}
missing = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in drawn and name not in empty_masters and not name.startswith("VIA_"):
        missing.append(name)
for name in empty_masters:
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is not None and not layout.cell(index).is_empty():
        missing.append(f"{name} (drawn, but listed as a black box)")
if missing:
    print(f"gds: {len(set(missing))} masters without a layout: {' '.join(sorted(set(missing)))}")
    sys.exit(1)

# Stop on a layout without wires, vias or pins, as from a DEF read without its
# LEFs. The top cell must hold M2 wires and pins, and the via cells V1 and V2.
counts = {}
for info in layout.layer_infos():
    shapes = top.shapes(layout.layer(info)).size()
    if shapes:
        counts[(info.layer, info.datatype)] = shapes
print("gds: shapes in the top cell by layer " + " ".join(f"{layer}/{datatype}:{count}" for (layer, datatype), count in sorted(counts.items())))
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
lacking = [] if (20, 0) in counts else ["M2"]
for name, number in (("V1", 21), ("V2", 25)):
    if not any(cell.shapes(layout.layer(number, 0)).size() for cell in via_cells):
        lacking.append(name)
if not any(datatype == 251 for _, datatype in counts):
    lacking.append("pins")
print(f"gds: {len(via_cells)} via cells")
if lacking:
    print(f"gds: the layout lacks {' '.join(lacking)}")
    sys.exit(1)

# Merge the hardened blocks' GDS into their empty cells. Each block is read
# under its own name while the placeholder that the DEF made is renamed, and
# cells that the top already holds (kit cells, vias) are taken from the top,
# after a check that both draw them alike.
def shape_counts(owner, cell):
    return {(info.layer, info.datatype): cell.shapes(owner.layer(info)).size() for info in owner.layer_infos() if cell.shapes(owner.layer(info)).size()}


for path in blocks.split() if "blocks" in globals() else []:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    if not layout.has_cell(block_top.name):
        print(f"gds: {path} draws {block_top.name}, which the DEF does not place")
        sys.exit(1)
    placeholder = layout.cell(layout.cell_by_name(block_top.name))
    if not placeholder.is_empty():
        print(f"gds: {block_top.name} is drawn already; list it as a black box")
        sys.exit(1)
    unlike = []
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or not layout.has_cell(cell.name):
            continue
        ours = layout.cell(layout.cell_by_name(cell.name))
        if ours.bbox() != cell.bbox() or shape_counts(layout, ours) != shape_counts(block, cell):
            unlike.append(cell.name)
    if unlike:
        print(f"gds: {len(unlike)} cells of {path} differ from the top's of the same name: {' '.join(sorted(unlike)[:10])}")
        sys.exit(1)
    placeholder.name = block_top.name + "__placeholder"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    merged = layout.cell_by_name(block_top.name)
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = merged
            moved += 1
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: merged {path} into {moved} instances of {block_top.name}")

# Write the GDS
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {top.child_instances()} instances")
