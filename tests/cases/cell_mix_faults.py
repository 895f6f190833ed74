# SLVT swap and hold buffer excess for the cell mix check
import re
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
         and not inst.getMaster().getName().startswith("TAPCELL") and not inst.isDoNotTouch()]

if kind == "slvt":
    # Swap every RVT cell to its SLVT twin
    swapped = 0
    for inst in logic:
        name = inst.getMaster().getName()
        if name.endswith("_R"):
            twin = db.findMaster(name[:-1] + "SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    print(f"Swapped {swapped} of {len(logic)} cells from RVT to SLVT")

elif kind == "hold":
    # Put hold-named buffers in front of flop D pins until they add 15% to the cell area
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    buffer_area = buffer.getWidth() * buffer.getHeight() / dbu / dbu
    needed = int(0.15 * area / buffer_area) + 1
    flops = [inst for inst in logic if inst.findITerm("D") is not None and inst.findITerm("D").getNet() is not None]
    added = 0
    for layer in range(needed // max(len(flops), 1) + 1):
        for flop in flops:
            if added >= needed:
                break
            term = flop.findITerm("D")
            net = term.getNet()
            inst = odb.dbInst_create(block, buffer, f"hold{900000 + added}")
            inst.setLocation(*flop.getLocation())
            inst.setPlacementStatus("PLACED")
            output = odb.dbNet_create(block, f"hold_net{900000 + added}")
            term.disconnect()
            term.connect(output)
            inst.findITerm("A").connect(net)
            inst.findITerm("Y").connect(output)
            added += 1
    print(f"Added {added} hold buffers of {added * buffer_area:.1f} um2 to {area:.1f} um2 of cells")

else:
    sys.exit(f"unknown fault {kind}, use slvt or hold")

odb.write_db(db, target)
