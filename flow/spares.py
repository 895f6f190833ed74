# Spare cell clusters
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_mix import FLOP_CLOCK, FLOP_MASTER, MIX, TIE_MASTER  # noqa: E402

out = os.environ["FLOW_OUT"]
stage_in = os.environ.get("SPARES_IN", "5_2_scan_stitch")
stage_out = os.environ.get("SPARES_OUT", "5_2_spares")

# Cluster pitch (um), derived in the floorplan page: a fix wire of up to
# about 30 um each way from the logic to the nearest cluster and back
PITCH = float(os.environ.get("SPARE_PITCH", "30"))
MACRO_CLEARANCE = 3.0


def fail(message):
    print(f"FAIL spares: {message}", flush=True)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage_in}.odb")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

masters = {}
for name in [master for master, _, _ in MIX] + [TIE_MASTER]:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        fail(f"no master {name}")
clock_port = block.findBTerm(FLOP_CLOCK)
if clock_port is None or clock_port.getNet() is None:
    fail(f"no net on the {FLOP_CLOCK} port")
clock_net = clock_port.getNet()
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    fail(f"{stage_in} already holds spare cells")

# Keep-outs: each macro with a clearance
clearance = MACRO_CLEARANCE * dbu
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((box.xMin() - clearance, box.yMin() - clearance,
                         box.xMax() + clearance, box.yMax() + clearance))


def inside(x, y):
    return next((box for box in keepouts if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)


def clear_point(x, y):
    """Move a point that falls on a macro to the nearest side of its keep-out."""
    for _ in range(4):
        box = inside(x, y)
        if box is None:
            return x, y
        moves = [(box[0] - 1, y), (box[2] + 1, y), (x, box[1] - 1), (x, box[3] + 1)]
        moves = [(mx, my) for mx, my in moves
                 if core.xMin() <= mx <= core.xMax() and core.yMin() <= my <= core.yMax()]
        x, y = min(moves, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
    return None


# Lay the cluster points on a grid over the core
pitch = PITCH * dbu
columns = max(1, int(round(core.dx() / pitch)))
rows = max(1, int(round(core.dy() / pitch)))
points = []
for row in range(rows):
    for column in range(columns):
        x = int(core.xMin() + (column + 0.5) * core.dx() / columns)
        y = int(core.yMin() + (row + 0.5) * core.dy() / rows)
        point = clear_point(x, y)
        if point is None:
            print(f"spares: no room near {x / dbu:.1f} {y / dbu:.1f}")
            continue
        points.append(point)
print(f"spares: {len(points)} clusters on a {columns} x {rows} grid, pitch {core.dx() / columns / dbu:.1f}"
      f" x {core.dy() / rows / dbu:.1f} um")

# Make each cluster
# A cluster's gates share one tie cell and its flops' D pins another. A metal
# fix cuts a spare's inputs off its tie net, and the fix stage's tie split
# skips the nets of dont_touch tie cells, so these nets stay as made.
counts = {}
area = 0.0
fixed = []
tie_area = masters[TIE_MASTER].getWidth() * masters[TIE_MASTER].getHeight() / dbu / dbu


def tie_cell(name, x, y):
    tie = odb.dbInst_create(block, masters[TIE_MASTER], name)
    tie.setLocation(int(x), int(y))
    tie.setPlacementStatus("PLACED")
    # The net takes another name than the cell, since Verilog keeps both in one scope
    net = odb.dbNet_create(block, f"{name}_net")
    tie.findITerm("L").connect(net)
    fixed.append(tie)
    return net


for index, (x, y) in enumerate(points):
    gate_tie = tie_cell(f"spare_c{index:02d}_tie_gates", x, y)
    flop_tie = tie_cell(f"spare_c{index:02d}_tie_flops", x, y)
    area += 2 * tie_area
    for master_name, label, number in MIX:
        master = masters[master_name]
        for copy in range(number):
            inst = odb.dbInst_create(block, master, f"spare_c{index:02d}_{label}_{copy}")
            inst.setLocation(int(x), int(y))
            inst.setPlacementStatus("PLACED")
            for term in inst.getITerms():
                mterm = term.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
                    continue
                if master_name != FLOP_MASTER:
                    term.connect(gate_tie)
                elif mterm.getName() == "CLK":
                    term.connect(clock_net)
                else:
                    term.connect(flop_tie)
            # Flops stay free of dont_touch, since the tree builder stops on one
            if master_name != FLOP_MASTER:
                fixed.append(inst)
            counts[label] = counts.get(label, 0) + 1
            area += master.getWidth() * master.getHeight() / dbu / dbu

# Report the share of the standard-cell area
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                for inst in block.getInsts()
                if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_WELLTAP"
                and not inst.getName().startswith("spare_"))
cells = sum(counts.values())
print("spares: " + " ".join(f"{label} {count}" for label, count in counts.items()))
ties = 2 * len(points)
print(f"spares: {cells} cells and {ties} tie cells, {area:.1f} um2, {100 * area / cell_area:.2f}% of"
      f" {cell_area:.1f} um2 of standard cells")
# Connect the supplies before dont_touch, which global_connect skips
design.evalTclString("global_connect")
for inst in fixed:
    inst.setDoNotTouch(True)
unpowered = [inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")
             and any(term.getNet() is None for term in inst.getITerms()
                     if term.getMTerm().getSigType() in ("POWER", "GROUND"))]
if unpowered:
    fail(f"{len(unpowered)} spare cells without a supply, {unpowered[0]} first")
design.writeDb(f"{out}/{stage_out}.odb")
os.makedirs(f"{out}/reports", exist_ok=True)
with open(f"{out}/reports/spares.txt", "w") as handle:
    handle.write(f"clusters {len(points)} pitch_um {PITCH}\n")
    handle.write(f"cells {cells} ties {ties} area_um2 {area:.1f} share_pct {100 * area / cell_area:.2f}\n")
    for index, (x, y) in enumerate(points):
        handle.write(f"cluster {index} {x / dbu:.2f} {y / dbu:.2f}\n")
