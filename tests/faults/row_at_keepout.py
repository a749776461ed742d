import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# a row of ten sites ending on the keep-out's west edge, as the floorplan
# drew its rows before they stopped one site short of it
keepout = next(blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()
               and blockage.getBBox().getDX() == blockage.getBBox().getDY())
row = next(row for row in block.getRows() if row.getBBox().yMin() >= keepout.yMin()
           and row.getBBox().yMax() <= keepout.yMax())
site = row.getSite()
sites = 10
odb.dbRow.create(block, "ROW_FAULT_KEEPOUT", site, keepout.xMin() - sites * site.getWidth(),
                 row.getOrigin()[1], row.getOrient(), "HORIZONTAL", sites, site.getWidth())
design.writeDb(sys.argv[2])
