# Kingpost abstract LEF
import json
import math
import os
import sys

import odb

BAND_PITCH_UM = 9.6
BAND_WIDTH_UM = 3.168
FULL_LAYERS = ("M1", "M2", "M3", "V1", "V2", "V3", "V4", "V5", "V6")
PIN_LAYERS = ("M4", "M5", "M6")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_CUTS = ("V7", "V8")

database = sys.argv[1]
design_path = sys.argv[2]
lef_path = sys.argv[3]


def fail(message):
    print(f"FAIL handoff-lef: {message}", flush=True)
    sys.exit(1)


# Read the final database
print(f"handoff-lef: reading {database}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx(), die.dy()
if die.xMin() != 0 or die.yMin() != 0:
    fail("the die does not start at the origin")


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


# Find the clock ports of the design
with open(design_path) as handle:
    clock_ports = {clock["port"] for clock in json.load(handle)["clocks"]}
print(f"handoff-lef: clock ports {' '.join(sorted(clock_ports))} from {design_path}", flush=True)

# Collect the signal pins
pins = []
for port in sorted(block.getBTerms(), key=lambda port: port.getName()):
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = []
    for pin in port.getBPins():
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not boxes:
        fail(f"port {port.getName()} has no pin shape")
    name = port.getName().replace("\\", "")
    use = "CLOCK" if name in clock_ports else port.getSigType()
    pins.append((name, port.getIoType(), use, boxes))
print(f"handoff-lef: {len(pins)} signal pins", flush=True)

# Check that every clock port is an input pin
for port in sorted(clock_ports):
    found = [pin for pin in pins if pin[0] == port]
    if not found:
        fail(f"the clock port {port} has no pin in the database")
    if found[0][1] != "INPUT":
        fail(f"the clock port {port} is {found[0][1]}, not INPUT")
print(f"handoff-lef: {len(clock_ports)} pins with USE CLOCK", flush=True)

# Collect the supply straps and their cuts
straps = {"VDD": [], "VSS": []}
cuts = {layer: [] for layer in SUPPLY_CUTS}
for name in straps:
    net = block.findNet(name)
    if net is None:
        fail(f"the database has no {name} net")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                layer_boxes = [item for item in via.getBoxes() if item.getTechLayer().getName() in SUPPLY_CUTS]
                if layer_boxes:
                    layer = layer_boxes[0].getTechLayer().getName()
                    cuts[layer].append((min(item.xMin() for item in layer_boxes) + x,
                                        min(item.yMin() for item in layer_boxes) + y,
                                        max(item.xMax() for item in layer_boxes) + x,
                                        max(item.yMax() for item in layer_boxes) + y))
            elif box.getTechLayer().getName() in SUPPLY_LAYERS:
                straps[name].append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
for name, found in straps.items():
    counts = {layer: sum(1 for item in found if item[0] == layer) for layer in SUPPLY_LAYERS}
    print(f"handoff-lef: {name} straps {counts}", flush=True)
    if not all(counts.values()):
        fail(f"{name} has no strap on one of {SUPPLY_LAYERS}")

# Obstruct the pin layers round every pin
# A notch of one spacing round each pin leaves the pin apart from the
# obstruction, and the rest of the edge band stays obstructed.
obstructions = {layer: [(0, 0, width, height)] for layer in FULL_LAYERS}
for layer_name in PIN_LAYERS:
    layer = tech.findLayer(layer_name)
    spacing = layer.getSpacing()
    notches = {"south": [], "north": [], "west": [], "east": []}
    depth = 0
    for _, _, _, boxes in pins:
        for name, box in boxes:
            if name != layer_name:
                continue
            if box[1] == die.yMin():
                notches["south"].append((box[0] - spacing, box[2] + spacing))
                depth = max(depth, box[3] - die.yMin())
            elif box[3] == die.yMax():
                notches["north"].append((box[0] - spacing, box[2] + spacing))
                depth = max(depth, die.yMax() - box[1])
            elif box[0] == die.xMin():
                notches["west"].append((box[1] - spacing, box[3] + spacing))
                depth = max(depth, box[2] - die.xMin())
            elif box[2] == die.xMax():
                notches["east"].append((box[1] - spacing, box[3] + spacing))
                depth = max(depth, die.xMax() - box[0])
            else:
                fail(f"a pin on {layer_name} does not touch the die edge")
    depth += spacing
    band = {edge: depth if notches[edge] else 0 for edge in notches}
    shapes = [(band["west"], band["south"], width - band["east"], height - band["north"])]
    for edge, spans in notches.items():
        if not spans:
            continue
        along = width if edge in ("south", "north") else height

        # Strips between the notches, corners included
        position = 0
        gaps = []
        for low, high in sorted(spans):
            if low > position:
                gaps.append((position, low))
            position = max(position, high)
        if position < along:
            gaps.append((position, along))
        for low, high in gaps:
            if edge == "south":
                shapes.append((low, 0, high, depth))
            elif edge == "north":
                shapes.append((low, height - depth, high, height))
            elif edge == "west":
                shapes.append((0, low, depth, high))
            else:
                shapes.append((width - depth, low, width, high))
    obstructions[layer_name] = shapes
    print(f"handoff-lef: {layer_name} obstruction in {len(shapes)} rectangles round "
          f"{sum(len(spans) for spans in notches.values())} pins", flush=True)

# Obstruct M7 outside the reserved bands
# Each band's gap is one M7 spacing wider on both sides than the band, so
# that a fabric wire on the band's outer track keeps its spacing to the
# block's wire on the next track. The obstruction carries the minimum width
# as its design-rule width, since the block's wires beside a band are
# minimum-width wires.
m7 = tech.findLayer("M7")
m7_spacing = m7.getSpacing()
pitch = int(round(BAND_PITCH_UM * dbu))
band_width = int(round(BAND_WIDTH_UM * dbu))
gaps = [(max(0, k * pitch - m7_spacing), min(width, k * pitch + band_width + m7_spacing))
        for k in range(math.ceil(width / pitch)) if k * pitch < width]
m7_shapes = []
position = 0
for low, high in gaps:
    if low > position:
        m7_shapes.append((position, 0, low, height))
    position = high
if position < width:
    m7_shapes.append((position, 0, width, height))
obstructions["M7"] = m7_shapes
print(f"handoff-lef: M7 obstruction in {len(m7_shapes)} rectangles, {len(gaps)} band gaps", flush=True)


# Check that every M7 shape of the block lies under the obstruction
def in_gap(x_min, x_max):
    k = max(0, (x_min // pitch) - 1)
    for low, high in gaps[k:k + 3]:
        if x_min < high and x_max > low:
            return True
    return False


def via_m7(via, origin):
    return [(box.xMin() + origin[0], box.xMax() + origin[0]) for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7"]


uncovered = []
shapes_seen = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    spans = via_m7(shape.getTechVia() or shape.getVia(), shape.getViaXY())
                elif shape.getTechLayer().getName() == "M7":
                    spans = [(shape.xMin(), shape.xMax())]
                else:
                    continue
                for x_min, x_max in spans:
                    shapes_seen += 1
                    if in_gap(x_min - die.xMin(), x_max - die.xMin()):
                        uncovered.append(f"{net.getName()} at x {x_min / dbu:.3f} to {x_max / dbu:.3f} um")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                spans = via_m7(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            elif box.getTechLayer().getName() == "M7":
                spans = [(box.xMin(), box.xMax())]
            else:
                continue
            for x_min, x_max in spans:
                shapes_seen += 1
                if in_gap(x_min - die.xMin(), x_max - die.xMin()):
                    uncovered.append(f"{net.getName()} at x {x_min / dbu:.3f} to {x_max / dbu:.3f} um")
print(f"handoff-lef: {shapes_seen} M7 shapes of the block checked against the band gaps", flush=True)
if uncovered:
    for item in uncovered[:10]:
        print(f"handoff-lef: M7 metal in a band gap: {item}", flush=True)
    fail(f"{len(uncovered)} M7 shapes lie outside the obstruction")

# Write the abstract
lines = [
    f"# Abstract of {block.getName()}, generated by flow/handoff_lef.py from the final database",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(width)} BY {um(height)} ;",
]
for name, direction, use, boxes in pins:
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer, box in boxes:
        lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
    lines += ["    END", f"  END {name}"]
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(box)}" for item_layer, box in sorted(straps[name]) if item_layer == layer]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer in FULL_LAYERS + PIN_LAYERS + ("M7",):
    rule = f" DESIGNRULEWIDTH {um(m7.getWidth())}" if layer == "M7" else ""
    lines.append(f"    LAYER {layer}{rule} ;")
    lines += [f"      {rect(box)}" for box in obstructions[layer]]
for layer in SUPPLY_CUTS:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      {rect(box)}" for box in sorted(set(cuts[layer]))]
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]
os.makedirs(os.path.dirname(os.path.abspath(lef_path)), exist_ok=True)
with open(lef_path, "w") as handle:
    handle.write("\n".join(lines))
print(f"handoff-lef: wrote {lef_path}, {len(lines)} lines", flush=True)
