# Antenna jumper on the net into one gate: its longest Metal3 run from the
# gate is cut near the gate and bridged on Metal4, so that the gate sees
# little Metal3 while Metal3 is etched (openroad -python)
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import shapes, via_boxes  # noqa: E402

gate_inst, gate_pin = os.environ["JUMPER_GATE"].rsplit("/", 1)
source = os.environ["INPUT"]
target = os.environ["OUTPUT"]
bridge = "Metal4"
run_layer = "Metal3"
space_um = 0.3
cut_space_um = 0.4

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()


def fail(message):
    print(f"JUMPER ERROR: {message}")
    sys.exit(1)


inst = block.findInst(gate_inst)
if inst is None:
    fail(f"no instance {gate_inst}")
net = inst.findITerm(gate_pin).getNet()
pin_box = inst.findITerm(gate_pin).getBBox()
wire = net.getWire()
if wire is None:
    fail(f"net {net.getName()} has no wire")

# The wire as its opcodes
D = odb.dbWireDecoder
patches = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 0x0E]
ops_rect = []
decoder = D()
decoder.begin(wire)
ops = []
while True:
    op = decoder.next()
    if op == D.END_DECODE:
        break
    if op == D.PATH:
        ops.append(["path", decoder.getLayer(), decoder.getWireType()])
    elif op == D.POINT:
        current = tuple(decoder.getPoint())
        ops.append(["point", current])
    elif op == D.POINT_EXT:
        current = tuple(decoder.getPoint_ext())
        ops.append(["point_ext", current])
    elif op == D.TECH_VIA:
        ops.append(["tech_via", decoder.getTechVia()])
    elif op == D.RECT:
        # A patch keeps its offsets from the path's last point. The decoder
        # cannot hand them to Python, so they are read from the raw stream,
        # where a patch is opcode 0x0E and its four offsets.
        if len(patches) == len(ops_rect):
            fail("more patches decoded than the raw stream holds")
        start = patches[len(ops_rect)]
        ops_rect.append(start)
        ops.append(["rect", tuple(wire.getData(start + step) for step in range(4))])
    else:
        fail(f"wire opcode {op} is not handled")

if len(ops_rect) != len(patches):
    fail(f"the raw stream holds {len(patches)} patches, the decoder gave {len(ops_rect)}")

# Metal3 runs: a path and its two points
runs = []
for index in range(len(ops) - 2):
    if ops[index][0] == "path" and ops[index][1].getName() == run_layer and ops[index + 1][0] == "point" \
            and ops[index + 2][0] == "point" and (index + 3 == len(ops) or ops[index + 3][0] == "path"):
        runs.append(index)
gate_x = (pin_box.xMin() + pin_box.xMax()) // 2
gate_y = (pin_box.yMin() + pin_box.yMax()) // 2


def near_gate(point):
    return abs(point[0] - gate_x) + abs(point[1] - gate_y) < 3 * dbu


choices = [index for index in runs if near_gate(ops[index + 1][1]) or near_gate(ops[index + 2][1])]
if not choices:
    fail(f"no {run_layer} run of {net.getName()} starts at {gate_inst}/{gate_pin}")
run = max(choices, key=lambda index: abs(ops[index + 1][1][0] - ops[index + 2][1][0]) + abs(ops[index + 1][1][1] - ops[index + 2][1][1]))
start, end = ops[run + 1][1], ops[run + 2][1]
if not near_gate(start):
    start, end = end, start
if start[1] != end[1]:
    fail("the run is not horizontal")
direction = 1 if end[0] > start[0] else -1
via = next((op[1] for op in ops if op[0] == "tech_via" and op[1].getBottomLayer().getName() == run_layer
            and op[1].getTopLayer().getName() == bridge), None)
if via is None:
    fail(f"the net has no {run_layer} to {bridge} via to copy")

# Other nets' shapes on the bridge layer and its cut layer near the run
cut_layer = via.getBoxes()[0].getTechLayer()
for box in via.getBoxes():
    if box.getTechLayer().getType() == "CUT":
        cut_layer = box.getTechLayer()
low_x, high_x = sorted((start[0], end[0]))
window = (low_x - 5 * dbu, start[1] - 5 * dbu, high_x + 5 * dbu, start[1] + 5 * dbu)
obstacles = []


def add_obstacle(layer, x1, y1, x2, y2):
    if layer.getName() not in (bridge, cut_layer.getName()):
        return
    if x2 < window[0] or x1 > window[2] or y2 < window[1] or y1 > window[3]:
        return
    obstacles.append((layer.getName(), x1, y1, x2, y2))


for other in block.getNets():
    if other.getId() == net.getId():
        continue
    if other.getWire() is not None:
        for layer, *box in shapes(other.getWire()):
            add_obstacle(layer, *box)
    for special in other.getSWires():
        for box in special.getWires():
            if box.isVia():
                master = box.getTechVia() or box.getBlockVia()
                for layer, *rect in via_boxes(master, *box.getViaXY()):
                    add_obstacle(layer, *rect)
            else:
                add_obstacle(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def clear(layer, x1, y1, x2, y2, space):
    for name, a1, b1, a2, b2 in obstacles:
        if name != layer:
            continue
        if x1 - space < a2 and a1 < x2 + space and y1 - space < b2 and b1 < y2 + space:
            return False
    return True


# First place along the run, on the routing grid, where both vias and the
# bridge keep their spacing
pitch = int(0.48 * dbu)
length = 2 * pitch
half_width = tech.findLayer(bridge).getWidth() // 2
placed = None
for step in range(2, (abs(end[0] - start[0]) - length) // pitch - 2):
    near = start[0] + direction * step * pitch
    far = near + direction * length
    bridge_shapes = list(via_boxes(via, near, start[1])) + list(via_boxes(via, far, start[1]))
    bridge_shapes.append((tech.findLayer(bridge), min(near, far) - half_width, start[1] - half_width,
                   max(near, far) + half_width, start[1] + half_width))
    if all(clear(layer.getName(), x1, y1, x2, y2, int((cut_space_um if layer.getType() == "CUT" else space_um) * dbu))
           for layer, x1, y1, x2, y2 in bridge_shapes if layer.getName() in (bridge, cut_layer.getName())):
        placed = (near, far)
        break
if placed is None:
    fail("no free place for the jumper along the run")
near, far = placed

# The run again, as gate side, bridge and far side
metal3 = tech.findLayer(run_layer)
metal4 = tech.findLayer(bridge)
wire_type = ops[run][2]
replacement = [
    ["path", metal3, wire_type], ["point", start], ["point", (near, start[1])],
    ["path", metal3, wire_type], ["point", (near, start[1])], ["tech_via", via],
    ["path", metal4, wire_type], ["point", (near, start[1])], ["point", (far, start[1])],
    ["path", metal3, wire_type], ["point", (far, start[1])], ["tech_via", via],
    ["path", metal3, wire_type], ["point", (far, start[1])], ["point", end],
]
ops[run:run + 3] = replacement

odb.dbWire_destroy(wire)
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
for op in ops:
    if op[0] == "path":
        encoder.newPath(op[1], op[2])
    elif op[0] in ("point", "point_ext"):
        encoder.addPoint(*op[1])
    elif op[0] == "rect":
        encoder.addRect(*op[1])
    else:
        encoder.addTechVia(op[1])
encoder.end()
odb.write_db(db, target)
gate_side = abs(near - start[0]) / dbu
print(f"JUMPER: {net.getName()} into {gate_inst}/{gate_pin}: {run_layer} run of {abs(end[0] - start[0]) / dbu:.2f} um "
      f"cut {gate_side:.2f} um from the gate, bridged on {bridge} from x {near / dbu:.2f} to {far / dbu:.2f} um")
