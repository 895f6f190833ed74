# Spare gate wired into the logic for the spare-cell check
import sys

import odb

# Move one input of the first spare NAND2 off its tie net onto the net of a
# scan flop's output, as a metal fix would, in a copy of the database
source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spare = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_c") and "_nand2_" in inst.getName())
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
signal = flop.findITerm("QN").getNet()
term = spare.findITerm("A")
spare.setDoNotTouch(False)
term.disconnect()
term.connect(signal)
print(f"Moved {spare.getName()}/A onto {signal.getName()}")
odb.write_db(db, target)
