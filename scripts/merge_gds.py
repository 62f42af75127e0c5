# GDS merge from the final DEF

import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the DEF with the technology's LEF and DEF settings
# The map and LEF files are given in full, because the technology file counts
# its own paths from the DEF's folder and drops the vias, with a warning
# only, when they miss.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Name the cells that the LEF files describe; the DEF reader's own via cells
# need no layout
macros = set()
for path in lefs.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

# Collect the cell layouts from every GDS
sources = {}
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell.cell_index()))
    print(f"gds: read {path}, {library.cells()} cells")

# Replace each abstract under the top by its layout
replaced = 0
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    if cell.name not in sources:
        missing.append(cell.name)
        continue
    library, source_index = sources[cell.name]
    cell.clear()
    cell.copy_tree(library.cell(source_index))
    replaced += 1
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.write(out)
print(f"gds: replaced {replaced} cells, wrote {out}")
