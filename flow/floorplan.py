# Kingpost floorplan
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import macros
import pins
import scan

out = os.environ["FLOW_OUT"]
platform = os.environ["PLATFORM_DIR"]
top = os.environ["DESIGN_TOP"]

UTILIZATION = 0.54
ASPECT = 1.8
CORE_MARGIN = 2.16
HEIGHT_STEP = 0.54

# The outline is frozen at 256.608 x 142.560 um (264 height steps of 0.54 um,
# at the aspect ratio above): the die that the pins, the macro places and the
# M7 bands were planned on, and the die_area_um2 goal. The cell-area estimate
# below is still computed and reported, as the utilization that this die gives.
FROZEN_STEPS = 264

# Cell area that placement repair adds to the scan netlist, as a share of it,
# measured on the full RTL (runs/place-first.rst)
PLACEMENT_GROWTH = 0.07
MIN_ROW = 1.08

# M7 bands for the DPU fabric: band k holds M7 tracks 150k to 150k+49, one
# track in three, and its blockage spans x = 9.6k to 9.6k+3.168 um from the
# die origin, which leaves the neighbouring tracks usable. Bands start at the
# origin, so a part period at the east edge still reserves its third.
BAND_PERIOD = 9.6
BAND_START = 0.0
BAND_WIDTH = 3.168

# Read the netlist
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/{macros.BANK_MASTER}.lef")
tech.readLef(f"{platform}/lef/{macros.QSTATE_MASTER}.lef")
for lib in sorted(glob.glob(f"{os.environ['FLOW_LIB']}/*VT_SS_*.lib")) + sorted(glob.glob(f"{os.environ['FLOW_LIB']}/fakeram*.lib")):
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{out}/1_synth.v")
design.link(top)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
print(f"Read {len(block.getInsts())} instances")

# Remove the buffers that ABC added for fanout. Placement repair buffers the
# nets again from real wire lengths.
design.evalTclString("remove_buffers")
print(f"{len(block.getInsts())} instances after buffer removal")

# Sum cell and macro area, with the scan flops that will replace DFFHQN
def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu

cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
swap, kept = scan.scan_flops(block)
scan_master = db.findMaster(scan.SCAN_MASTER)
scan_area = sum(area(scan_master) - area(inst.getMaster()) for inst in swap)
repair_area = PLACEMENT_GROWTH * (cell_area + scan_area)
needed = (cell_area + scan_area + repair_area + macro_area) / UTILIZATION

# The die at the frozen outline; the step that the utilization target alone
# would pick is reported beside it
def core_of(steps):
    height = steps * HEIGHT_STEP
    return height, ASPECT * height, (ASPECT * height - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN)

sized_steps = min(range(1, 2000), key=lambda step: abs(core_of(step)[2] - needed))
steps = FROZEN_STEPS
die_height, die_width, core_area = core_of(steps)
utilization = (cell_area + scan_area + repair_area + macro_area) / core_area
lines = [
    f"cell_area_um2 {cell_area:.1f}",
    f"scan_flops {len(swap)} kept_off {len(kept)}",
    f"scan_increase_um2 {scan_area:.1f}",
    f"placement_growth_um2 {repair_area:.1f}",
    f"macro_area_um2 {macro_area:.1f}",
    f"core_needed_um2 {needed:.1f} at {100 * UTILIZATION:.0f}%",
    f"die_um {die_width:.3f} x {die_height:.3f} (frozen; the target utilization alone gives {core_of(sized_steps)[1]:.3f} x {core_of(sized_steps)[0]:.3f})",
    f"core_um {die_width - 2 * CORE_MARGIN:.3f} x {die_height - 2 * CORE_MARGIN:.3f} = {core_area:.1f}",
    f"utilization_pct {100 * utilization:.2f}",
]
print("\n".join(lines))

# Outline, rows and tracks
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{CORE_MARGIN} {CORE_MARGIN} {die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# Macros
placed, east_band, middle_band = macros.place_macros(block)
for name, x, y, orient, box in placed:
    print(f"macro {name} {x:.3f} {y:.3f} {orient}")
lines.append(f"east_band_um {east_band:.2f}")
lines.append(f"middle_band_um {middle_band:.2f}")
lines += [f"macro {name} {x:.3f} {y:.3f} {orient}" for name, x, y, orient, box in placed]

# Pins
north_row_x0 = min(x for name, x, y, orient, box in placed if "u_log_ram" in name or "u_qstate_ram" in name)
counts = pins.place_pins(block, north_row_x0)
print("pins " + " ".join(f"{side} {count}" for side, count in counts.items()))
lines.append("pins " + " ".join(f"{side} {count}" for side, count in counts.items()))

# Reserved M7 bands
m7 = tech.getDB().getTech().findLayer("M7")
die = block.getDieArea()
bands = 0
for band in range(int(die_width / BAND_PERIOD) + 1):
    left = band * BAND_PERIOD + BAND_START
    right = min(left + BAND_WIDTH, die_width)
    if left >= die_width:
        break
    odb.dbObstruction_create(block, m7, int(round(left * dbu)), die.yMin(), int(round(right * dbu)), die.yMax())
    bands += 1
print(f"M7 bands {bands}")
lines.append(f"m7_bands {bands}")

# Cut the rows round the macros' keep-outs, then add tap cells and endcaps
macros.cut_rows(block, [box for name, x, y, orient, box in placed], MIN_ROW)
design.evalTclString(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    " -halo_width_x 0 -halo_width_y 0")

design.writeDb(f"{out}/2_floorplan.odb")
with open(f"{out}/reports/floorplan.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
