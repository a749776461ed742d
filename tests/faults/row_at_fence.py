import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# an always-on row of ten sites ending 1.44 um short of the fence's west
# edge, as the floorplan drew its rows before they kept 2.40 um off it
fence = block.findGroup("PD_PYR").getRegion().getBoundaries()[0]
row = next(row for row in block.getRows() if row.getBBox().xMin() == fence.xMin()
           and row.getBBox().yMin() > fence.yMin() + 100 * block.getDbUnitsPerMicron())
site = row.getSite()
sites = 10
gap = int(round(1.44 * block.getDbUnitsPerMicron()))
odb.dbRow.create(block, "ROW_FAULT_FENCE", site, fence.xMin() - gap - sites * site.getWidth(),
                 row.getOrigin()[1], row.getOrient(), "HORIZONTAL", sites, site.getWidth())
design.writeDb(sys.argv[2])
