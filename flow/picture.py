import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()

# a plain drawing: die, standard cells, memories and the grid's top straps
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
strap_layer = picture.layer(4, 0)
canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        canvas.shapes(cell_layer).insert(instance.bbox())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name.startswith("TopMetal1"):
        for shape in top.shapes(index).each():
            canvas.shapes(strap_layer).insert(shape.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [(die_layer, 0xffffff, 0x000000, 1), (cell_layer, 0x5070c0, 0x5070c0, 0),
          (macro_layer, 0xd0d0d0, 0x404040, 0), (strap_layer, 0xe8c070, 0xe8c070, 0)]
for layer, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(width) * 10 // 13)
