# GDS of the routed design: the DEF streamed by the platform's layer map,
# with the cells' own layouts in place of their LEF views. The memories have
# no layout in the platform and stay as their LEF abstracts.
#
# klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out=GDS -rd lyt=LYT -rd lefs="..." -rd gds="..." -rd top=NAME

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
routed = set(cell.name for cell in layout.each_cell())

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

design = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

abstract = sorted(name for name in routed if name.startswith("fake"))
print("gds: cells without a layout of their own:", " ".join(abstract))
layout.write(out)
print("gds: wrote", out)
