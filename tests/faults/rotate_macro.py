import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the lowest level-0 SRAM turned to R0, so its pins face the core edge
sram = sorted((inst for inst in block.getInsts() if inst.getName().startswith("u_line_store_l0")
               and inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().yMin())[0]
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
