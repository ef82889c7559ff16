import pya

# the routed block from its GDS: the top cell's wires by layer, cells and memories as outlines
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Metal2 to Metal5 and the top straps, lowest first; with keepout=1 the nofill markers of the same
# layers in one colour instead, to show where the chip's fill must stay away
try:
    keepout
except NameError:
    keepout = "0"
if keepout == "1":
    styles = [((number, 23), 0xd03030) for number in (10, 30, 50, 67)]
else:
    styles = [((10, 0), 0x4060d0), ((30, 0), 0x30a050), ((50, 0), 0xd06030), ((67, 0), 0xa040b0),
              ((126, 0), 0xe8c070)]
for (number, datatype), color in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if keepout == "1" else 1
    view.insert_layer(view.end_layers(), properties)

# memory outlines from their boundary layer; the cells' boundaries on that layer would hide the markers
if keepout != "1":
    properties = pya.LayerPropertiesNode()
    properties.source = "189/4@1"
    properties.fill_color = 0xd0d0d0
    properties.frame_color = 0x404040
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, int(width), int(width) * 10 // 13)
