import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# move one standard cell against the pin edge of a weight fifo macro
fifo = next((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"), None)
if fifo is None:
    sys.exit("floorplan_fault_top: no weight fifo macro found")
cell = next((inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("BUF")), None)
if cell is None:
    sys.exit("floorplan_fault_top: no buffer found")

box = fifo.getBBox()
pin = next(iterm.getBBox() for iterm in fifo.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL")
width = cell.getMaster().getWidth()
if pin.xMin() - box.xMin() < box.xMax() - pin.xMax():
    x = box.xMin() - width
else:
    x = box.xMax()
cell.setPlacementStatus("PLACED")
cell.setLocation(x, (box.yMin() + box.yMax()) // 2)
print(f"moved {cell.getName()} against {fifo.getName()}")

design.writeDb(sys.argv[2])
