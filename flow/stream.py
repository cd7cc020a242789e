import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cell views from their GDS; a LEF cell left without one is an error
for path in gds.split():
    layout.read(path)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.parent_cells() > 0]
if missing:
    raise RuntimeError("no GDS for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:10])))
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

# pin shapes (datatype 16) are copied to the drawing layer (20), so that the top's wires reach them
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16 and 67 <= info.layer <= 72:
        drawing = layout.layer(info.layer, 20)
        region = pya.Region(top.shapes(index))
        top.shapes(drawing).insert(region)
        copied += region.count()

layout.write(out)
print("streamed %s: %d cells, %d pin shapes copied to datatype 20" % (top.name, layout.cells(), copied))
