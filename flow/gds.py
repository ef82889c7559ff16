import pya

# The LEF files are named with full paths, since KLayout would look for them beside the DEF and
# drop every via it cannot find with only a warning.
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
routed = pya.Layout()
routed.read(design, options)
top = routed.cell(top_name)

# the cells' own layouts replace their LEF outlines
for cell in routed.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    routed.read(path)

result = pya.Layout()
result.dbu = routed.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# every cell placed in the design has layout of its own, though a memory's leaf cells may be empty
empty = [result.cell(index).name for index in result_top.each_child_cell() if result.cell(index).is_empty()]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in result.top_cells() if cell.name != top_name]
if orphans:
    raise RuntimeError(f"cells outside {top_name}: {' '.join(sorted(orphans))}")

result.write(output)
