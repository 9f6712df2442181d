import os

import pya

# The technology's LEF paths would count from the DEF's folder, and a DEF read without its LEFs loses its
# signal vias with only a warning, so every LEF is named here in full. Cells, memories and hardened blocks
# take their drawn layouts from their GDS files in place of their LEF views.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(layer_map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cells.split()]

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"no cell {top} in {def_file}")

# every placed cell has a drawn layout; some of the SRAMs' inner cells are empty by design
placed = {instance.cell.name: instance.cell for instance in top_cell.each_inst()}
empty = [name for name, cell in placed.items() if cell.is_empty() and not name.startswith("VIA")]
if empty:
    raise RuntimeError(f"{len(empty)} placed cells without a layout: {' '.join(sorted(empty)[:10])}")

# each hardened block's instances hold its routed layout
for name in blocks.split():
    if name not in placed:
        raise RuntimeError(f"no instance of {name} in {def_file}")
    if placed[name].child_cells() == 0:
        raise RuntimeError(f"{name} holds no cells, so its layout was not merged")

# one top cell, the design's own
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

layout.write(gds_file)
print(f"{gds_file}: {layout.cells()} cells, top {top_cell.name}, "
      f"{sum(1 for _ in top_cell.each_inst())} instances" + (f", with the layouts of {blocks}" if blocks else ""))
