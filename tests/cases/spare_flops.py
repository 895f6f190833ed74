# Spare clusters added to a copy of a database
import re
import sys

import odb

kind, source, target = sys.argv[1:4]
if kind not in ("good", "broken"):
    sys.exit(f"unknown kind {kind}, use good or broken")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
CLUSTERS = 8


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"{source} has no master {name}")
    return found


def place(name, cell, x, y):
    inst = odb.dbInst_create(block, master(cell), name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def tie(name, x, y, high=False):
    """A tie cell of its own and the net it drives."""
    cell = place(name, "TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R", x, y)
    net = odb.dbNet_create(block, f"{name}_net")
    cell.findITerm("H" if high else "L").connect(net)
    return net


# Find the clk_core leaves by the place of their buffers
leaves = []
for net in block.getNets():
    # The tree below the clock input buffer is named after its root net
    if re.fullmatch(r"clknet_leaf_\d+_(clk_core|clock_root_clk_core\d*)", net.getName()):
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is not None:
            leaves.append((driver.getInst().getLocation(), net))
if not leaves:
    sys.exit(f"{source} has no clk_core leaf net")


def nearest_leaf(x, y):
    return min(leaves, key=lambda leaf: abs(leaf[0][0] - x) + abs(leaf[0][1] - y))[1]


# Number the clusters after any that the database holds
taken = [int(match.group(1)) for match in (re.match(r"spare_c(\d+)_", inst.getName()) for inst in block.getInsts()) if match]
first = max(taken, default=-1) + 1
core = block.getCoreArea()
width, height = core.xMax() - core.xMin(), core.yMax() - core.yMin()

# Add each cluster on a four by two grid over the core
for number in range(first, first + CLUSTERS):
    column, row = (number - first) % 4, (number - first) // 4
    x = core.xMin() + width * (2 * column + 1) // 8
    y = core.yMin() + height * (2 * row + 1) // 4
    prefix = f"spare_c{number:02d}"
    flop = place(f"{prefix}_dff_0", "DFFHQNx1_ASAP7_75t_L", x, y)
    flop.findITerm("D").connect(tie(f"{prefix}_tielo_0", x, y))
    flop.findITerm("CLK").connect(nearest_leaf(x, y))
    for index, (name, cell, pins) in enumerate((("nand2_0", "NAND2x1_ASAP7_75t_R", "AB"),
                                                ("nor2_0", "NOR2x1_ASAP7_75t_R", "AB"),
                                                ("inv_0", "INVx1_ASAP7_75t_R", "A"))):
        gate = place(f"{prefix}_{name}", cell, x, y)
        net = tie(f"{prefix}_tielo_{index + 1}", x, y)
        for pin in pins:
            gate.findITerm(pin).connect(net)
    print(f"Added cluster {prefix} at ({x / 1000:.1f}, {y / 1000:.1f}) um, its flop on"
          f" {flop.findITerm('CLK').getNet().getName()}")

# Break three spare flops of one more cluster
if kind == "broken":
    number = first + CLUSTERS
    prefix = f"spare_c{number:02d}"
    x, y = core.xMin() + width // 2, core.yMin() + height // 2
    scan = place(f"{prefix}_dff_1", "SDFHx1_ASAP7_75t_L", x, y)
    for pin in ("D", "SI", "SE"):
        scan.findITerm(pin).connect(tie(f"{prefix}_tielo_{pin.lower()}", x, y))
    scan.findITerm("CLK").connect(nearest_leaf(x, y))
    print(f"Added {scan.getName()} with the scan master SDFHx1_ASAP7_75t_L")

    loaded = place(f"{prefix}_dff_2", "DFFHQNx1_ASAP7_75t_L", x, y)
    loaded.findITerm("D").connect(tie(f"{prefix}_tielo_2", x, y))
    loaded.findITerm("CLK").connect(nearest_leaf(x, y))
    output = odb.dbNet_create(block, f"{prefix}_dff_2_qn")
    loaded.findITerm("QN").connect(output)
    place(f"{prefix}_inv_0", "INVx1_ASAP7_75t_R", x, y).findITerm("A").connect(output)
    print(f"Added {loaded.getName()} with QN driving {prefix}_inv_0")

    unclocked = place(f"{prefix}_dff_3", "DFFHQNx1_ASAP7_75t_L", x, y)
    unclocked.findITerm("D").connect(tie(f"{prefix}_tielo_3", x, y))
    unclocked.findITerm("CLK").connect(tie(f"{prefix}_tiehi_0", x, y, high=True))
    print(f"Added {unclocked.getName()} with its clock on a tie cell")

odb.write_db(db, target)
