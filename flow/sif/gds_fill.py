#!/usr/bin/env python3
# Activ, Metal2 and Metal3 fill in the top cell, outside every placed instance: gds_fill.py GDS LEVEL [PERCENT]
# It must fail when asked for a density that the free area cannot give:
#   $PYTHON_EXE flow/sif/gds_fill.py copy.gds sif 50

import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech"
KIT_RULES = KIT / "drc/rule_decks/sg13g2_tech_default.json"
KIT_LAYERS = KIT / "sg13g2.lyp"
THREADS = 4


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: gds_fill.py GDS LEVEL [PERCENT]")
gds, level = sys.argv[1:3]
try:
    target = float(sys.argv[3]) / 100 if len(sys.argv) == 4 else None
except ValueError:
    fail(f"{sys.argv[3]} is not a density in percent")

rules = json.loads(KIT_RULES.read_text())["drc_rules"]
kit_layers = dict(re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)</source>", KIT_LAYERS.read_text()))

# Fill settings
# Pieces are squares of the largest filler width with the kit's filler
# space between them. Keep-outs are the kit's filler-to-layer spacings.
# Activ fill stays out of NWell and PWell:block altogether, which also
# covers the enclosure halves of AFil.d and AFil.i. Metal fill keeps the
# filler space from density_fill's own pieces, as it is not on their grid.
FILLS = {
    "Activ": {
        "size": rules["AFil_a"],
        "gap": rules["AFil_b"],
        "minimum": rules["AFil_g"],
        "maximum": rules["AFil_g1"],
        "counted": ["Activ.drawing", "Activ.mask", "Activ.filler"],
        "removed": [],
        "keepouts": {
            "Activ.drawing": rules["AFil_c1"],
            "Activ.mask": rules["AFil_c1"],
            "Activ.filler": rules["AFil_b"],
            "Activ.nofill": 0.0,
            "GatPoly.drawing": rules["AFil_c"],
            "GatPoly.filler": rules["GFil_d"],
            "Cont.drawing": rules["AFil_c"],
            "NWell.drawing": rules["AFil_d"],
            "nBuLay.drawing": rules["AFil_d"],
            "TRANS.drawing": rules["AFil_e"],
            "PWell.block": rules["AFil_i"],
        },
    },
}
# Metal3 sits close to its minimum on the routed top as well (35.3%)
for metal in ("Metal2", "Metal3"):
    FILLS[metal] = {
        "size": rules["MFil_a2"],
        "gap": rules["MFil_b"],
        "minimum": rules["Mn_j"],
        "maximum": rules["Mn_k"],
        "counted": [f"{metal}.drawing", f"{metal}.filler"],
        "removed": [f"{metal}.slit"],
        "keepouts": {
            f"{metal}.drawing": rules["MFil_c"],
            f"{metal}.pin": rules["MFil_c"],
            f"{metal}.filler": rules["MFil_b"],
            f"{metal}.nofill": 0.0,
            "TRANS.drawing": rules["MFil_d"],
            "NoMetFiller.drawing": 0.0,
        },
    }
# Aim two points over the kit's minimum, so that small layout changes
# do not drop a layer back under it
MARGIN = 0.02

layout = db.Layout()
layout.read(gds)
top = layout.cell(level)
if top is None or top.parent_cells() > 0:
    fail(f"{level} is not the top cell of {gds}")
dbu = layout.dbu


def units(microns):
    return round(microns / dbu)


def layer(name):
    if name not in kit_layers:
        fail(f"{name} is not in {KIT_LAYERS}")
    number, datatype = kit_layers[name].split("/")
    return layout.layer(int(number), int(datatype))


# Placed instances
# Vias and the DEF's own fill are streamed as cells too. Their shapes are
# wiring of the top, so they count as drawn shapes and not as outlines.
die = top.bbox()
outlines = db.Region()
placed = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    outlines.insert(instance.bbox())
    placed.add(instance.cell_index)
outlines.merge()
if not placed:
    fail(f"no placed instances in {level}")

boundary = db.Region(top.begin_shapes_rec(layer("prBoundary.drawing")))
chip_area = boundary.area() if not boundary.is_empty() else die.area()

store = db.DeepShapeStore()
store.threads = THREADS

failures = []
for name, fill in FILLS.items():
    fill_layer = layer(f"{name}.filler")
    size = units(fill["size"])
    gap = units(fill["gap"])

    # Room outside the outlines
    # Outlines grow by the widest keep-out, so no shape inside a placed cell
    # needs to be read. Fill keeps one filler space from the die edge.
    clearance = units(max(fill["keepouts"].values()))
    room = db.Region(die.enlarged(-gap, -gap)) - outlines.sized(clearance)

    # Drawn shapes near that room
    # The search reaches one keep-out beyond the room, since a wire that the
    # router ran along the die edge stops just short of it.
    search = room.sized(clearance)
    blocked = db.Region()
    for keepout, spacing in fill["keepouts"].items():
        shapes = db.RecursiveShapeIterator(layout, top, layer(keepout), search, False)
        shapes.unselect_cells(list(placed))
        blocked += db.Region(shapes).sized(units(spacing))
    room -= blocked

    # Pieces on a die-wide grid
    pitch = size + gap
    pieces = db.Region()
    for x in range(die.left + gap, die.right - size, pitch):
        for y in range(die.bottom + gap, die.top - size, pitch):
            pieces.insert(db.Box(x, y, x + size, y + size))
    pieces = pieces.inside(room)
    top.shapes(fill_layer).insert(pieces)

    # Density as the kit's deck counts it
    counted = db.Region(top.begin_shapes_rec(layer(fill["counted"][0])), store)
    for counted_layer in fill["counted"][1:]:
        counted += db.Region(top.begin_shapes_rec(layer(counted_layer)), store)
    for removed_layer in fill["removed"]:
        counted -= db.Region(top.begin_shapes_rec(layer(removed_layer)), store)
    density = counted.area() / chip_area
    goal = target if target is not None else fill["minimum"] + MARGIN
    print(f"{level}: {pieces.count()} {name} fill shapes of {fill['size']:.2f} um, "
          f"{pieces.area() * dbu * dbu:.0f} um2, {name} density {100 * density:.2f}% "
          f"(goal {100 * goal:.2f}%, kit {100 * fill['minimum']:.0f}% to {100 * fill['maximum']:.0f}%)")
    if density < goal:
        failures.append(f"{name} density {100 * density:.2f}% is under {100 * goal:.2f}%")
    if density > fill["maximum"]:
        failures.append(f"{name} density {100 * density:.2f}% is over the kit's {100 * fill['maximum']:.0f}%")

if failures:
    fail(", ".join(failures))
layout.write(gds)
