import os
import pathlib
import re
import time
import pya

macros = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/macros"
areas = ["Metal", "TopMetal"]
if globals().get("activ", "0") == "1":
    areas.insert(0, "ActGatP")

view = pya.CellView.active()
layout = view.layout()
top = view.cell
if len(layout.top_cells()) != 1 or top.name != top_name:
    raise RuntimeError(f"expected the single top cell {top_name}, found {' '.join(cell.name for cell in layout.top_cells())}")

# die outline as the stream-out writes it
outline = layout.find_layer(189, 4)
if outline is None or top.shapes(outline).is_empty():
    raise RuntimeError("no die outline on 189/4")
die = top.bbox_per_layer(outline)

# The kit's fill macros fill only inside the holes of EdgeSeal, which a block does not have. A frame
# on EdgeSeal around the die stands in for the chip's seal ring while they run, and is removed after.
if layout.find_layer(39, 0) is not None:
    raise RuntimeError("the layout already has EdgeSeal shapes")
seal = layout.layer(39, 0)
frame = pya.Polygon(die.enlarged(10000, 10000))
frame.insert_hole(die)
top.shapes(seal).insert(frame)

# The metal fill macro takes its spacing between fill squares from a dialog, or in batch mode from its
# defaults (1.5 um on Metal1 and Metal2, 2.0 um above). A spacing given here goes into a run-time copy.
spacing = globals().get("spacing", "")
for area in areas:
    started = time.time()
    print(f"fill {area}", flush=True)
    macro = macros / f"sg13g2_filler_{area}.lym"
    if area == "Metal" and spacing:
        text = macro.read_text()
        defaults = re.findall(r"'distance_m[1-5]' => [0-9.]+", text)
        if len(defaults) != 5:
            raise RuntimeError(f"{macro} does not hold the five spacing defaults expected")
        for default in defaults:
            text = text.replace(default, re.sub(r"[0-9.]+$", spacing, default))
        macro = pathlib.Path(output).parent / macro.name
        macro.write_text(text)
        print(f"fill Metal with {spacing} um between fill squares, from {macro}", flush=True)
    pya.Macro(str(macro)).run()
    print(f"fill {area} done in {time.time() - started:.0f} s", flush=True)

layout.delete_layer(seal)
layout.write(output)

# fill shapes for the database, in um, one rectangle a line
fill_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
with open(shapes, "w") as text:
    for name, number in fill_layers.items():
        index = layout.find_layer(number, 22)
        count = 0
        area = 0.0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                if not shape.is_box():
                    raise RuntimeError(f"{name} fill shape is not a rectangle: {shape}")
                box = shape.dbox.transformed(iterator.dtrans())
                text.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                count += 1
                area += box.area()
                iterator.next()
        print(f"{name} fill: {count} shapes, {area:.0f} um2, {100 * area / die.to_dtype(layout.dbu).area():.2f}% of the die")
