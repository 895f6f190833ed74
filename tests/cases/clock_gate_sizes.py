# Window clock gates resized in a copy of a database
import sys

import odb

kind, source, target = sys.argv[1:4]
ALLOWED = ["ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R", "ICGx3_ASAP7_75t_R", "ICGx4_ASAP7_75t_R"]
OTHER = "ICGx1_ASAP7_75t_SL"
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")),
               key=lambda inst: inst.getName())
if not gates:
    sys.exit(f"{source} has no clock gate")

# Step the gates through the allowed sizes, or give one gate another flavour
if kind == "allowed":
    sizes = {gate.getName(): ALLOWED[index % len(ALLOWED)] for index, gate in enumerate(gates)}
elif kind == "other":
    sizes = {gates[0].getName(): OTHER}
else:
    sys.exit(f"unknown kind {kind}, use allowed or other")
for gate in gates:
    if gate.getName() not in sizes:
        continue
    master = db.findMaster(sizes[gate.getName()])
    if master is None or not gate.swapMaster(master):
        sys.exit(f"can't make {gate.getName()} a {sizes[gate.getName()]}")
    print(f"{gate.getName()} is now {sizes[gate.getName()]}")
odb.write_db(db, target)
