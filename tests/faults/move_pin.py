import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# rgb_data[0] moved from the east edge to the west edge
bterm = block.findBTerm("rgb_data[0]")
pin = next(iter(bterm.getBPins()))
box = next(iter(pin.getBoxes()))
layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
middle = (box.yMin() + box.yMax()) // 2
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, 0, middle - height // 2, width, middle + height // 2)
pin.setPlacementStatus("PLACED")
design.writeDb(sys.argv[2])
