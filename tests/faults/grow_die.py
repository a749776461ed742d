import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# one row more, as a netlist-sized floorplan would give (2,434.32 x 1,217.16 um)
die = block.getDieArea()
row = 3780
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2 * row, die.yMax() + row))
design.writeDb(sys.argv[2])
