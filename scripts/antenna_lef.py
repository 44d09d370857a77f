# Antenna data for a level's abstract, from its final database (openroad -python)
import argparse
import os
import re
import sys
from collections import defaultdict

import odb


# openroad -python prints a traceback for SystemExit, so failures leave by os._exit.
def fail(message):
    print(f"antenna_lef: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


def union_area(rects):
    # Sweep over x: overlapping segments, via pads and patches count once.
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def rect_patches(wire):
    # dbWirePathItr leaves out the router's patches (RECT in DEF), and the
    # decoder cannot hand their offsets to Python, so the offsets are read from
    # the opcode stream. They count from the path's last point.
    rect_opcode = 0x0E
    starts = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == rect_opcode]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if found >= len(starts) or point is None:
                fail(f"patch {found} of net {wire.getNet().getName()} cannot be placed")
            index = starts[found]
            offsets = [wire.getData(index + step) for step in range(4)]
            x, y = point
            yield decoder.getLayer(), (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            found += 1
    if found != len(starts):
        fail(f"net {wire.getNet().getName()} has {len(starts)} patches, the decoder gave {found}")


def wire_areas(net, dbu):
    """Metal area by routing layer and cut area by cut layer, in um2."""
    metal = defaultdict(list)
    cut = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return {}, {}

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                metal[shape.getTechLayer().getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            for layer, rect in via_boxes(shape):
                if layer.getType() == "CUT":
                    cut[layer.getName()] += (rect[2] - rect[0]) * (rect[3] - rect[1]) / dbu**2
                else:
                    metal[layer.getName()].append(rect)

    for layer, rect in rect_patches(wire):
        metal[layer.getName()].append(rect)

    return {layer: union_area(rects) / dbu**2 for layer, rects in metal.items()}, dict(cut)


def gate_area(mterm):
    if mterm.getIoType() not in ("INPUT", "INOUT") or not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


def pin_layer(bterm):
    layers = [box.getTechLayer() for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not layers:
        fail(f"pin {bterm.getName()} has no shape")
    return min(layers, key=lambda layer: layer.getRoutingLevel()).getName()


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def antenna_lines(bterm, dbu, figures):
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    direction = bterm.getIoType()
    layer = pin_layer(bterm)

    gates = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        gates += gate_area(mterm)
        diffusion += diff_area(mterm)

    metal, cut = wire_areas(net, dbu)
    technology = bterm.getBlock().getDb().getTech()
    by_level = lambda name: technology.findLayer(name).getNumber()
    lines = [f"    ANTENNAPARTIALMETALAREA {number(metal[name])} LAYER {name} ;" for name in sorted(metal, key=by_level)]
    lines += [f"    ANTENNAPARTIALCUTAREA {number(cut[name])} LAYER {name} ;" for name in sorted(cut, key=by_level)]

    # Diffusion of the drivers, and of the diodes (sg13g2_antennanp) on an input
    if direction in ("OUTPUT", "INOUT") and diffusion <= 0:
        fail(f"output {bterm.getName()} reaches no diffusion")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {layer} ;")

    if direction in ("INPUT", "INOUT"):
        if gates <= 0:
            fail(f"input {bterm.getName()} reaches no gate")
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(gates)} LAYER {layer} ;")

    figures.append((bterm.getName(), direction, gates, diffusion, max(metal.values(), default=0.0)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.abstract):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        fail(f"cannot read {arguments.database}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Antenna lines of every signal pin
    figures = []
    added = {}
    supplies = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        added[name] = antenna_lines(bterm, dbu, figures)

    # Abstract with the lines before each pin's first PORT
    with open(arguments.abstract) as source:
        lines = source.read().split("\n")
    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s", line)]
    if macros != [block.getName()]:
        fail(f"{arguments.abstract} holds {macros}, the database holds {block.getName()}")

    written = []
    pin = None
    placed = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            if pin not in added and pin not in supplies:
                fail(f"pin {pin} of the abstract is not in the database")
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[:1] == ["PORT"] and pin not in placed:
            written.extend(added.get(pin, []))
            placed.add(pin)
        elif words[:1] and words[0].startswith("ANTENNA"):
            fail(f"{arguments.abstract} already has antenna data ({line.strip()})")
        written.append(line)

    missing = sorted(set(added) - placed)
    if missing:
        fail(f"{len(missing)} pins of the database are not in the abstract, first {missing[0]}")

    with open(arguments.output, "w") as target:
        target.write("\n".join(written))

    # Summary
    inputs = [figure for figure in figures if figure[1] in ("INPUT", "INOUT")]
    outputs = [figure for figure in figures if figure[1] in ("OUTPUT", "INOUT")]
    if not inputs or not outputs:
        fail(f"{block.getName()} has {len(inputs)} inputs and {len(outputs)} outputs")
    largest_gate = max(inputs, key=lambda figure: figure[2])
    largest_diff = max(outputs, key=lambda figure: figure[3])
    largest_metal = max(figures, key=lambda figure: figure[4])
    print(f"antenna_lef: {block.getName()}: {len(figures)} pins annotated ({len(inputs)} inputs, {len(outputs)} outputs), "
          f"{len(supplies)} supply pins left bare")
    print(f"  largest gate area {largest_gate[2]:.4f} um2 ({largest_gate[0]})")
    print(f"  largest diffusion area {largest_diff[3]:.4f} um2 ({largest_diff[0]})")
    print(f"  largest partial metal area {largest_metal[4]:.4f} um2 on one layer ({largest_metal[0]})")
    print(f"  wrote {arguments.output}")


main()
