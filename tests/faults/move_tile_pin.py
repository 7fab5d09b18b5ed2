# Deliberate test bug for the floorplan check: the clock pin leaves the south edge.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
for pin in block.findBTerm("clk").getBPins():
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBPin.destroy(pin)
    moved = odb.dbBPin.create(block.findBTerm("clk"))
    odb.dbBox.create(moved, layer, box.xMin(), die.yMax() - height, box.xMin() + width, die.yMax())
    moved.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2] if len(sys.argv) > 2 else sys.argv[1])
