import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()

# one always-on cell dropped into the middle of the keep-out
cell = next(inst for inst in block.getInsts() if inst.getName().startswith("u_line_store_l0.")
            and not inst.getMaster().isBlock())
cell.setLocation(die.dx() // 3, die.dy() // 2)
design.writeDb(sys.argv[2])
