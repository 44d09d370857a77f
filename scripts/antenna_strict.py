# Items of the stricter antenna deck, traced to their nets:
#   $PYTHON_EXE scripts/antenna_strict.py GDS TOP_CELL REPORT.lyrdb
# For each flagged gate shape: the rule, the cumulative ratio, the cell that
# draws the gate, and the net's metal area by layer and where its diffusion
# lies. Run by scripts/antenna_strict.sh.
import sys

import klayout.db as db
import klayout.rdb as rdb

GATPOLY, ACTIV, CONT = (5, 0), (1, 0), (6, 0)
# Metal and cut layers from the bottom up, as the deck connects them
STACK = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
         ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
         ("TopVia2", 133), ("TopMetal2", 134)]
METALS = [name for name, _ in STACK if "Metal" in name]


def fail(message):
    print(f"antenna_strict: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: antenna_strict.py GDS TOP_CELL REPORT.lyrdb")
gds, top_name, report = sys.argv[1:]

database = rdb.ReportDatabase("strict")
database.load(report)
# The deck's own names for each layer's ratio and for the cumulative ratio up
# to a metal layer
LAYER_TAGS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
              "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
items = []
for category in database.each_category():
    for item in database.each_item_per_category(category.rdb_id()):
        shape = None
        values = {}
        for value in item.each_value():
            text = value.to_s()
            if text.startswith("polygon: "):
                shape = db.DPolygon.from_s(text.split(": ", 1)[1])
            elif text.startswith("box: "):
                shape = db.DPolygon(db.DBox.from_s(text.split(": ", 1)[1]))
            elif text.startswith("float: ") and value.tag_id:
                values[database.tag_name(value.tag_id)] = float(text.split(": ", 1)[1])
        rule = category.name()
        cell = database.cell_by_id(item.cell_id()).name()
        tag = CUMULATIVE.get(rule.split("_", 1)[-1]) if rule.startswith(("Ant.b_", "Ant.e_")) else None
        if shape is None or tag is None or tag not in values:
            fail(f"an item of {rule} has no shape or no cumulative ratio: {[v.to_s() for v in item.each_value()]}")
        layers = ", ".join(f"{name[:-6]} {values[name]:.2f}" for name in LAYER_TAGS if values.get(name))
        items.append((rule, cell, shape, values[tag], layers))
print(f"antenna_strict: {len(items)} items in {report}")
if not items:
    sys.exit(0)

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {gds}")
dbu = layout.dbu
l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
l2n.threads = 4
poly = l2n.make_layer(layout.layer(*GATPOLY), "poly")
activ = l2n.make_layer(layout.layer(*ACTIV), "activ")
cont = l2n.make_layer(layout.layer(*CONT), "cont")
gate = poly & activ
diffusion = activ - poly
l2n.register(gate, "gate")
l2n.register(diffusion, "diffusion")
layers = {name: l2n.make_layer(layout.layer(number, 0), name) for name, number in STACK}
for region in [gate, poly, diffusion, cont] + list(layers.values()):
    l2n.connect(region)
l2n.connect(gate, poly)
l2n.connect(poly, cont)
l2n.connect(diffusion, cont)
l2n.connect(cont, layers["Metal1"])
for (lower, _), (upper, _) in zip(STACK, STACK[1:]):
    l2n.connect(layers[lower], layers[upper])
l2n.extract_netlist()


def um(box):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"


def drawn_by(point):
    """The cell that draws the gate shape under a point, and the origin of the
    top cell's instance that holds it."""
    box = db.Box(db.DPoint(point.x - 0.001, point.y - 0.001) * (1 / dbu), db.DPoint(point.x + 0.001, point.y + 0.001) * (1 / dbu))
    shapes = top.begin_shapes_rec_touching(layout.layer(*GATPOLY), box)
    while not shapes.at_end():
        path = shapes.path()
        if path:
            instance = path[0]
            origin = instance.inst().dcplx_trans.disp
            return f"{shapes.cell().name} in {instance.inst().cell.name} at ({origin.x:.2f}, {origin.y:.2f})"
        return f"{shapes.cell().name} (top cell)"
    return "no gate shape found"


def placements(cell):
    """Every placement of a cell in the top cell, as transformations into it.
    The deck reports an item in the coordinates of the cell that holds it."""
    if cell.cell_index() == top.cell_index():
        return [db.DCplxTrans()]
    result = []
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        if instance.is_regular_array():
            fail(f"{cell.name} is placed as an array in {instance.parent_cell.name}")
        for outer in placements(layout.cell(parent.parent_cell_index())):
            result.append(outer * instance.dcplx_trans)
    return result


worst = 0.0
traced = {}
for rule, cell, shape, ratio, by_layer in items:
    worst = max(worst, ratio)
    key = (cell, str(shape))
    if key in traced:
        traced[key][0].append(rule)
        traced[key][3] = max(traced[key][3], ratio)
        continue
    traced[key] = [[rule], cell, shape, ratio, by_layer]

nets = {}
for key, (rules, cell, shape, ratio, by_layer) in traced.items():
    holder = layout.cell(cell)
    if holder is None:
        fail(f"an item lies in cell {cell}, which {gds} does not hold")
    where = placements(holder)
    if not where:
        fail(f"cell {cell} is not placed under {top_name}")
    for trans in where:
        point = trans * shape.bbox().center()
        net = l2n.probe_net(gate, point)
        if net is None:
            fail(f"no net under the gate shape of {cell} at {point}")
        nets.setdefault(net.expanded_name(), (net, []))[1].append((rules, trans * shape, ratio, by_layer, point))

for name, (net, shapes) in nets.items():
    gates = l2n.shapes_of_net(net, gate, True)
    gate_area = gates.area() * dbu * dbu
    print(f"net {name} of cell {net.circuit().name} (the places of its diffusion and metal in that cell's coordinates): "
          f"{gates.count()} gate shapes, {gate_area:.4f} um2 of gate in all")
    for rules, shape, ratio, by_layer, point in shapes:
        box = shape.bbox()
        print(f"  gate ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), drawn by {drawn_by(point)}:")
        print(f"    cumulative ratio {ratio:.2f} in {', '.join(rules)}; by layer {by_layer}")
    spread = l2n.shapes_of_net(net, diffusion, True)
    print(f"  diffusion {spread.area() * dbu * dbu:.3f} um2" + (f" at {um(spread.bbox())}" if not spread.is_empty() else ""))
    for layer in METALS:
        region = l2n.shapes_of_net(net, layers[layer], True)
        if not region.is_empty():
            print(f"  {layer}: {region.area() * dbu * dbu:.3f} um2 over {um(region.bbox())}")
print(f"antenna_strict: {len(items)} items on {len(traced)} gate shapes, placed as "
      f"{sum(len(shapes) for _, shapes in nets.values())} in {top_name} on {len(nets)} nets, "
      f"worst cumulative ratio {worst:.2f}")
