import sys

import odb

# one deliberate fault a database, each of which check_floorplan.py must catch
placed, fault, output = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
memories = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: -inst.getBBox().yMin())

if fault == "flipped_memory":
    inst = memories[0]
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")
elif fault == "cell_in_halo":
    box = memories[0].getBBox()
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getName().startswith("_"))
    cell.setLocation(box.xMax() + 1000, box.yMin())
elif fault == "pin_on_wrong_edge":
    term = block.findBTerm("hit_data[5]")
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, 1000000, 0, 1000300, 1000)
elif fault == "readout_out_skewed":
    term = block.findBTerm("readout_out[7]")
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, x_low, y_low + 50000, x_high, y_high + 50000)
elif fault == "routing_above_metal5":
    block.setMaxRoutingLayer(block.getMaxRoutingLayer() + 1)
elif fault == "halo_missing":
    odb.dbBox_destroy(memories[-1].getHalo())
elif fault == "memory_off_grid":
    inst = memories[2]
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(box.xMin() + 1, box.yMin())
    inst.setPlacementStatus("FIRM")
elif fault == "loose_supply":
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock())
    next(pin for pin in cell.getITerms() if pin.getSigType() == "POWER").disconnect()
else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(database, output)
