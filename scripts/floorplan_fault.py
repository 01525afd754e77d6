import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# turn the first set-0 accumulator macro from MY to R0
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeregfile_128x64" and inst.getOrient() == "MY":
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        print(f"turned {inst.getName()} to R0")
        break
else:
    sys.exit("floorplan_fault: no mirrored accumulator macro found")

design.writeDb(sys.argv[2])
