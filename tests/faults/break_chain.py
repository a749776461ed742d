import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the scan input of one pyramid flop taken off its chain
flop = next(inst for inst in block.getInsts() if inst.getName().startswith("u_pyramid/")
            and inst.getMaster().getName().startswith("sg13g2_sdf"))
flop.findITerm("SCD").disconnect()
design.writeDb(sys.argv[2])
