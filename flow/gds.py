# GDS merge

import re
import sys

import pya


def fail(text):
    print(f"gds: {text}", flush=True)
    sys.exit(1)


# Read the routed DEF through the kit's technology, which names its LEFs by absolute path
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells", flush=True)

# Count the vias, since a LEF that does not resolve drops them with a warning only
via_cells = [cell for cell in layout.each_cell() if cell.name.lower().startswith("via")]
if not via_cells:
    fail("the DEF gave no via cells; check that the LEF paths of the technology resolve")

# Replace each standard cell's abstract with its drawn layout
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}
allowed = re.compile(allow_empty)
replaced = 0
kept = set()
missing = set()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell in via_cells:
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif allowed.fullmatch(cell.name):
        kept.add(cell.name)
    else:
        missing.add(cell.name)
print(f"gds: {replaced} cells drawn from the kit, {len(kept)} macros kept as their abstracts: {' '.join(sorted(kept))}",
      flush=True)
if missing:
    fail(f"{len(missing)} cells have no drawn layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}", flush=True)
