# Kingpost placed in a top level from its abstract
import argparse
import os
import re
import sys

import odb

BAND_PITCH_UM = 9.6
BAND_FIRST_TRACK_UM = 0.016
BAND_TRACKS = 50
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
PAD_UM = 16.0
PAD_STRAPS = 2
WIRE_OVERHANG_UM = 1.0

# Edge and layers of every signal pin, by port name
EDGES = [
    (r"^wtap_", "south", ("M5",)),
    (r"^(ring_in_|ring_out_|cev_)", "north", ("M5",)),
    (r"^(axil_|harv_)|^(clk_cfg|rst_cfg_n)$", "east", ("M4", "M6")),
    (r"^(tap_|scan_)|^(tck|trst_n|clk_core|rst_core_n)$", "west", ("M4", "M6")),
]

parser = argparse.ArgumentParser()
parser.add_argument("tech_lef")
parser.add_argument("block_lef")
parser.add_argument("--track-offset", type=float, default=0.048,
                    help="x of the top level's first M7 track (um)")
parser.add_argument("--bump-origin", type=float, default=125.0,
                    help="x and y of the top level's first bump, a VDD bump (um)")
args = parser.parse_args()

problems = []


def fail(message):
    print(f"FAIL integration: {message}", flush=True)
    sys.exit(1)


def um(value):
    return f"{value / dbu:.3f}"


# Read the technology and the abstract
for path in (args.tech_lef, args.block_lef):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
db = odb.dbDatabase.create()
odb.read_lef(db, args.tech_lef)
library = odb.read_lef(db, args.block_lef)
tech = db.getTech()
master = library.findMaster("kingpost") if library else None
if master is None:
    fail(f"{args.block_lef} holds no kingpost macro")
dbu = tech.getDbUnitsPerMicron()
width, height = master.getWidth(), master.getHeight()
print(f"integration: kingpost is {um(width)} x {um(height)} um with {len(master.getMTerms())} pins", flush=True)

# Find the origin by the placement rule
# The block's x = 0.016 um sits on a top-level M7 track and its (25, 25) um
# point on a VDD bump of the top's checkerboard.
m7 = tech.findLayer("M7")
track_pitch = m7.getPitch()
track_offset = int(round(args.track_offset * dbu))
bump_pitch = int(round(BUMP_PITCH_UM * dbu))
bump_origin = int(round(args.bump_origin * dbu))
bump_offset = int(round(BUMP_OFFSET_UM * dbu))
first_track = int(round(BAND_FIRST_TRACK_UM * dbu))
# A bump step of 50 um moves the track phase by a quarter pitch, so one of
# four columns fits, and an odd column takes the next row to keep VDD there.
origin_x = None
for column in range(4):
    x = bump_origin - bump_offset + column * bump_pitch
    if (x + first_track - track_offset) % track_pitch == 0:
        origin_x = x
        origin_y = bump_origin - bump_offset + (column % 2) * bump_pitch
        break
if origin_x is None:
    fail("no bump column puts the block's first M7 track on a top-level track")
print(f"integration: top M7 tracks at x = {args.track_offset} + {um(track_pitch)} n um, bumps every"
      f" {BUMP_PITCH_UM} um from ({args.bump_origin}, {args.bump_origin}) um", flush=True)
print(f"integration: kingpost placed in R0 at ({um(origin_x)}, {um(origin_y)}) um", flush=True)

# Place the block in a top level
chip = odb.dbChip.create(db, tech, "top")
top = odb.dbBlock.create(chip, "top")
top.setDieArea(odb.Rect(0, 0, origin_x + width + bump_origin, origin_y + height + bump_origin))
instance = odb.dbInst.create(top, master, "u_kingpost")
instance.setOrient("R0")
instance.setLocation(origin_x, origin_y)
instance.setPlacementStatus("FIRM")


def placed(box):
    return (box.xMin() + origin_x, box.yMin() + origin_y, box.xMax() + origin_x, box.yMax() + origin_y)


# Gather the block's shapes on M7
m7_shapes = []
for box in master.getObstructions():
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        rule_width = box.getDesignRuleWidth()
        m7_shapes.append(("obstruction", placed(box), rule_width if rule_width > 0 else None))
for term in master.getMTerms():
    for pin in term.getMPins():
        for box in pin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                m7_shapes.append((f"pin {term.getName()}", placed(box), None))
print(f"integration: {len(m7_shapes)} M7 shapes in the abstract", flush=True)

# Draw a fabric wire on every reserved track
# Band k holds tracks 150 k to 150 k + 49 of the block, counted from x = 0.016 um.
half_width = m7.getWidth() // 2
overhang = int(round(WIRE_OVERHANG_UM * dbu))
band_pitch = int(round(BAND_PITCH_UM * dbu))
wires = []
for k in range(width // band_pitch + 1):
    for track in range(BAND_TRACKS):
        x = origin_x + k * band_pitch + first_track + track * track_pitch
        if x + half_width > origin_x + width:
            break
        if (x - track_offset) % track_pitch:
            problems.append(f"reserved track at x {um(x)} um is off the top-level grid")
        wires.append((k, (x - half_width, origin_y - overhang, x + half_width, origin_y + height + overhang)))
bands = len({k for k, _ in wires})
print(f"integration: {len(wires)} fabric wires of {um(2 * half_width)} um on the reserved tracks of {bands} bands",
      flush=True)


def spacing_needed(wire, shape, rule_width):
    shape_width = min(shape[2] - shape[0], shape[3] - shape[1])
    wide = max(wire[2] - wire[0], rule_width if rule_width else shape_width)
    run = min(wire[3], shape[3]) - max(wire[1], shape[1])
    return m7.findV55Spacing(wide, max(run, 0)) if m7.hasV55SpacingRules() else m7.getSpacing()


# Check each wire against the block's M7 shapes
shorts = 0
spacing_errors = 0
for k, wire in wires:
    for kind, shape, rule_width in m7_shapes:
        gap_x = max(shape[0] - wire[2], wire[0] - shape[2])
        gap_y = max(shape[1] - wire[3], wire[1] - shape[3])
        if gap_x < 0 and gap_y < 0:
            shorts += 1
            problems.append(f"short: fabric wire at x {um(wire[0])} um in band {k} overlaps the {kind}")
            continue
        needed = spacing_needed(wire, shape, rule_width)
        distance = max(gap_x, gap_y, 0)
        if gap_x < needed and gap_y < needed and distance < needed:
            spacing_errors += 1
            problems.append(f"spacing: fabric wire at x {um(wire[0])} um in band {k} is {um(distance)} um from"
                            f" the {kind}, {um(needed)} um needed")
print(f"integration: {shorts} shorts and {spacing_errors} spacing errors on M7", flush=True)

# Check that every bump lands on the straps of its own net
straps = {"VDD": [], "VSS": []}
for term in master.getMTerms():
    if term.getName() in straps:
        for pin in term.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer().getName() == "M9":
                    straps[term.getName()].append(placed(box))
pad_half = int(round(PAD_UM * dbu)) // 2
bumps = 0
for column in range(-1, (origin_x + width - bump_origin) // bump_pitch + 2):
    for row in range(-1, (origin_y + height - bump_origin) // bump_pitch + 2):
        x = bump_origin + column * bump_pitch
        y = bump_origin + row * bump_pitch
        if not (origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height):
            continue
        bumps += 1
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        own = [strap for strap in straps[net]
               if strap[0] >= x - pad_half and strap[2] <= x + pad_half
               and strap[1] <= y - pad_half and strap[3] >= y + pad_half]
        print(f"integration: {net} bump at ({um(x)}, {um(y)}) um over {len(own)} M9 {net} straps", flush=True)
        if len(own) < PAD_STRAPS:
            problems.append(f"{net} bump at ({um(x)}, {um(y)}) um lies over {len(own)} M9 straps of its net,"
                            f" {PAD_STRAPS} needed")
if bumps == 0:
    problems.append("no bump lies over the block")

# Check every signal pin's edge and layer
checked = 0
for term in master.getMTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next(((edge, layers) for pattern, edge, layers in EDGES if re.search(pattern, name)), None)
    if rule is None:
        problems.append(f"pin {name} has no edge in the pin table")
        continue
    edge, layers = rule
    boxes = [box for pin in term.getMPins() for box in pin.getGeometry()]
    if not boxes:
        problems.append(f"pin {name} has no shape")
    for box in boxes:
        layer = box.getTechLayer().getName()
        touches = {"south": box.yMin() == 0, "north": box.yMax() == height,
                   "west": box.xMin() == 0, "east": box.xMax() == width}
        if layer not in layers or not touches[edge]:
            problems.append(f"pin {name} is on {layer} at ({um(box.xMin())}, {um(box.yMin())}) um,"
                            f" not on the {edge} edge on {' or '.join(layers)}")
    checked += 1
print(f"integration: {checked} signal pins checked for edge and layer", flush=True)

# Judge
for problem in problems[:20]:
    print(f"integration: {problem}", flush=True)
if problems:
    fail(f"{len(problems)} problems")
print(f"PASS integration: {len(wires)} fabric wires clear of the block on M7, {bumps} bumps on their own"
      f" straps, {checked} pins on their edges", flush=True)
