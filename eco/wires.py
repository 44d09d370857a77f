# Shapes of a routed wire, the router's patches included (openroad -python)
import odb

# A patch (RECT in DEF) is opcode 0x0E of the raw stream, followed by its four
# offsets from the path's last point. dbWirePathItr leaves patches out, and the
# decoder cannot hand their offsets to Python.
PATCH_OPCODE = 0x0E


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def patches(wire):
    starts = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == PATCH_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if len(found) == len(starts) or point is None:
                raise RuntimeError(f"patch {len(found)} of net {wire.getNet().getName()} cannot be placed")
            offsets = [wire.getData(starts[len(found)] + step) for step in range(4)]
            found.append((decoder.getLayer(), point[0] + offsets[0], point[1] + offsets[1],
                          point[0] + offsets[2], point[1] + offsets[3]))
    if len(found) != len(starts):
        raise RuntimeError(f"net {wire.getNet().getName()} has {len(starts)} patches, the decoder gave {len(found)}")
    return found


def shapes(wire):
    """Every shape of a wire as (layer, x1, y1, x2, y2), vias as their boxes."""
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                yield from via_boxes(item.getTechVia() or item.getVia(), shape.point.getX(), shape.point.getY())
            else:
                yield item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()
    yield from patches(wire)
