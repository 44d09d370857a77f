# Routes the ECO's nets with every other net held, and splices only their
# wiring into the edited database (openroad -python)
import json
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wires import shapes  # noqa: E402

out = os.environ["OUT"]
edited = os.environ["INPUT"]
base = os.environ["BASE"]
threads = int(os.environ["NUM_THREADS"])
layers = os.environ.get("ECO_LAYERS", "Metal1 Metal2 Metal3 Metal4").split()
changed = set(open(os.environ["NETS"]).read().split())
# Held nets that stood in the way in an earlier round are routed again too.
extra_path = f"{out}/eco_nets_extra.txt"
extra = set(open(extra_path).read().split()) if os.path.exists(extra_path) else set()
changed |= extra
# Nets that must keep their wiring even when they stand in the way
keep = set(open(os.environ["KEEP"]).read().split()) if os.environ.get("KEEP") else set()


def fail(message):
    print(f"ECO ROUTE ERROR: {message}")
    sys.exit(1)


# Scratch copy: every other net's wiring becomes special wiring, which the
# routers keep as it is, so that neighbours and clock trunks stay in place.
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(edited)
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")
held = 0
for name in extra:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    net.clearGuides()
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in shapes(wire):
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    odb.dbWire_destroy(wire)
    # As a DEF reader marks a special net: the net and each of its pins
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
print(f"ECO ROUTE: {held} nets held as special wiring, {len(changed)} to route")

# The changed nets stay within the lower metals.
design.evalTclString(f"set_routing_layers -signal {layers[1]}-{layers[-1]}")
design.evalTclString("global_route -verbose")
drc_report = f"{out}/eco_route_drc_{len(extra)}.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1 {os.environ.get('DRT_ARGS', '')}")
if not os.path.exists(drc_report):
    fail("the detailed router wrote no report")
report = open(drc_report).read()
violations = report.count("violation type")
print(f"ECO ROUTE: router reports {violations} violations")
if violations:
    blocking = set()
    for line in report.splitlines():
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in changed:
                    blocking.add(source[4:])
    # A held net may be routed again only if its old wiring keeps to the
    # allowed layers, or the held layers would change.
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base)
    movable = set()
    for name in blocking:
        net = base_db.getChip().getBlock().findNet(name)
        wire = None if net is None else net.getWire()
        if name not in keep and wire is not None and {layer.getName() for layer, *_ in shapes(wire)} <= set(layers) | {"Via1", "Via2", "Via3"}:
            movable.add(name)
    if blocking - movable:
        print(f"ECO ROUTE: held nets in the way that must stay: {sorted(blocking - movable)}")
    blocking = movable
    if not blocking:
        # A spare whose pin an unmovable net covers is left out of the next edit.
        avoid = set()
        for violation in report.split("violation type")[1:]:
            sources = [source[4:] for source in re.findall(r"net:\S+", violation)]
            box = [float(value) * block.getDbUnitsPerMicron() for value in re.findall(r"\(([-0-9.]+), ([-0-9.]+)\)", violation) for value in value]
            if len(box) != 4:
                continue
            margin = block.getDbUnitsPerMicron()
            for name in sources:
                if name not in changed:
                    continue
                for iterm in block.findNet(name).getITerms():
                    inst = iterm.getInst()
                    bbox = inst.getBBox()
                    if inst.getName().startswith("spare_") and bbox.xMin() < box[2] + margin and box[0] - margin < bbox.xMax() \
                            and bbox.yMin() < box[3] + margin and box[1] - margin < bbox.yMax():
                        avoid.add(inst.getName())
        if not avoid:
            fail(f"{violations} routing violations that no movable net or spare explains, see {drc_report}")
        with open(f"{out}/spares_avoid.txt", "a") as handle:
            handle.write("\n".join(sorted(avoid)) + "\n")
        print(f"ECO ROUTE: spares in the way, edit again without: {sorted(avoid)}")
        sys.exit(3)
    with open(extra_path, "w") as handle:
        handle.write("\n".join(sorted(extra | blocking)) + "\n")
    print(f"ECO ROUTE: held nets in the way, routed again next round: {sorted(blocking)}")
    sys.exit(3)

# Splice: the routed nets' wiring into the edited database
edited_db = odb.dbDatabase.create()
odb.read_db(edited_db, edited)
target = edited_db.getChip().getBlock()
used_layers = set()
for name in sorted(changed):
    source = block.findNet(name)
    if source is None or source.getWire() is None:
        fail(f"net {name} was not routed")
    used_layers.update(layer.getName() for layer, *_ in shapes(source.getWire()))
    net = target.findNet(name)
    if net.getWire() is not None:
        if name not in extra:
            fail(f"net {name} is already routed in {edited}")
        odb.dbWire_destroy(net.getWire())
    odb.dbWire_create(net).append(source.getWire())

# Layers that the change touches: the new wiring, and the old wiring of the
# same nets in the start database
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base)
for name in changed:
    net = base_db.getChip().getBlock().findNet(name)
    if net is None or net.getWire() is None:
        continue
    used_layers.update(layer.getName() for layer, *_ in shapes(net.getWire()))
outside = used_layers - set(layers) - {"Via1", "Via2", "Via3", "Cont"}
if outside:
    fail(f"the change reaches {sorted(outside)}")
with open(f"{out}/eco_layers.txt", "w") as handle:
    handle.write("\n".join(sorted(used_layers)) + "\n")
if keep:
    clocks = sorted(name for name in changed if target.findNet(name).getSigType() == "CLOCK")
    with open(f"{out}/eco_clock_nets.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in clocks))
    print(f"ECO ROUTE: clock nets routed again {clocks}")
print(f"ECO ROUTE: layers changed {sorted(used_layers)}")

# Fill rules of the changed metal layers alone, for the fill that follows
rules = json.load(open(os.environ["FILL_RULES"]))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in used_layers}
with open(f"{out}/eco_fill.json", "w") as handle:
    json.dump(rules, handle, indent=4)
odb.write_db(edited_db, f"{out}/eco_routed.odb")
