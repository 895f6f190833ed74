# Wire shapes and wire copies between databases
import odb


def decode(wire):
    """Yield the decoder's operations of a wire as tuples."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        layer = decoder.getLayer()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            yield opcode, layer, {"type": decoder.getWireType()}
        elif opcode == odb.dbWireDecoder.JUNCTION:
            yield opcode, layer, {"type": decoder.getWireType(), "value": decoder.getJunctionValue()}
        elif opcode == odb.dbWireDecoder.POINT:
            yield opcode, layer, {"point": decoder.getPoint(), "id": decoder.getJunctionId()}
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            yield opcode, layer, {"point": decoder.getPoint_ext(), "id": decoder.getJunctionId()}
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            yield opcode, layer, {"via": decoder.getTechVia(), "id": decoder.getJunctionId()}
        elif opcode == odb.dbWireDecoder.VIA:
            yield opcode, layer, {"via": decoder.getVia(), "id": decoder.getJunctionId()}
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding can't return the rectangle, so its four offsets are
            # read from the wire's own data, where the opcode and its operands lie
            index = decoder.getJunctionId()
            yield opcode, layer, {"rect": tuple(wire.getData(index + offset) for offset in range(4))}
        elif opcode == odb.dbWireDecoder.ITERM:
            yield opcode, layer, {"iterm": decoder.getITerm()}
        elif opcode == odb.dbWireDecoder.BTERM:
            yield opcode, layer, {"bterm": decoder.getBTerm()}
        elif opcode == odb.dbWireDecoder.RULE:
            yield opcode, layer, {"rule": decoder.getRule()}
        else:
            raise RuntimeError(f"unknown wire opcode {opcode}")


def shapes(wire):
    """Return the wire's metal as (layer, x1, y1, x2, y2) boxes and (via, x, y) placements."""
    boxes = []
    vias = []
    points = {}
    last = None
    layer = None
    for opcode, op_layer, data in decode(wire):
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = op_layer
            last = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = op_layer
            last = points[data["value"]]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = data["point"]
            x, y = point[0], point[1]
            width = layer.getWidth()
            extension = point[2] if len(point) > 2 else width // 2
            current = (x, y, extension)
            if last is not None and (last[0], last[1]) != (x, y):
                half = width // 2
                if last[1] == y:
                    low, high = sorted([last, current], key=lambda item: item[0])
                    boxes.append((layer, low[0] - low[2], y - half, high[0] + high[2], y + half))
                elif last[0] == x:
                    low, high = sorted([last, current], key=lambda item: item[1])
                    boxes.append((layer, x - half, low[1] - low[2], x + half, high[1] + high[2]))
                else:
                    raise RuntimeError(f"diagonal segment on {wire.getNet().getName()}")
            last = current
            points[data["id"]] = current
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            vias.append((data["via"], last[0], last[1]))
            layer = op_layer
            last = (last[0], last[1], layer.getWidth() // 2)
            points[data["id"]] = last
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = data["rect"]
            boxes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
    return boxes, vias


def copy_wire(source_net, target_net):
    """Rebuild a wire of one database on the net of the same name in another."""
    target_block = target_net.getBlock()
    tech = target_block.getTech() if hasattr(target_block, "getTech") else target_block.getDb().getTech()
    wire = target_net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    positions = {}
    position = None
    junction = None
    for opcode, layer, data in decode(source_net.getWire()):
        # The decoder repeats a junction's point after the junction, which
        # the encoder's new path already starts from
        if junction is not None:
            start, junction = junction, None
            if opcode == odb.dbWireDecoder.POINT and tuple(data["point"][:2]) == start[1]:
                ids[data["id"]] = start[0]
                continue
        target_layer = tech.findLayer(layer.getName()) if layer is not None else None
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(target_layer, data["type"])
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(target_layer, data["type"])
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(target_layer, data["type"])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(ids[data["value"]], data["type"])
            junction = (ids[data["value"]], positions[data["value"]])
        elif opcode == odb.dbWireDecoder.POINT:
            point = data["point"]
            ids[data["id"]] = encoder.addPoint(point[0], point[1])
            position = (point[0], point[1])
            positions[data["id"]] = position
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = data["point"]
            ids[data["id"]] = encoder.addPoint(point[0], point[1], point[2])
            position = (point[0], point[1])
            positions[data["id"]] = position
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(data["via"].getName())
            if via is None:
                raise RuntimeError(f"no tech via {data['via'].getName()} in the target")
            ids[data["id"]] = encoder.addTechVia(via)
            positions[data["id"]] = position
        elif opcode == odb.dbWireDecoder.VIA:
            via = target_block.findVia(data["via"].getName())
            if via is None:
                raise RuntimeError(f"no block via {data['via'].getName()} in the target")
            ids[data["id"]] = encoder.addVia(via)
            positions[data["id"]] = position
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*data["rect"])
        elif opcode == odb.dbWireDecoder.ITERM:
            source = data["iterm"]
            inst = target_block.findInst(source.getInst().getName())
            encoder.addITerm(inst.findITerm(source.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(data["bterm"].getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            raise RuntimeError(f"{source_net.getName()} has a non-default rule, which the copy does not carry")
    encoder.end()
    return wire


def layer_lengths(wire):
    """Centre-line length of a wire's segments on each layer, in database units."""
    lengths = {}
    if wire is None:
        return lengths
    last = None
    layer = None
    points = {}
    for opcode, op_layer, data in decode(wire):
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = op_layer
            last = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = op_layer
            last = points[data["value"]]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = (data["point"][0], data["point"][1])
            if last is not None:
                name = layer.getName()
                lengths[name] = lengths.get(name, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            points[data["id"]] = point
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            points[data["id"]] = last
            layer = op_layer
    return lengths


def make_obstruction(net):
    """Hold a net's wires as routing obstructions and keep the net from the router.

    Held as special wiring, the shapes were kept, but the router checked no
    corner spacing against them, and nine corners of the patched wires came
    within 20 nm of held M3 corners. The router keeps that rule against
    obstructions.
    """
    wire = net.getWire()
    block = net.getBlock()
    if wire is not None:
        boxes, vias = shapes(wire)
        for layer, x1, y1, x2, y2 in boxes:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        for via, x, y in vias:
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    odb.dbObstruction_create(block, layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
        odb.dbWire_destroy(wire)
    net.setSpecial()
    return wire is not None
