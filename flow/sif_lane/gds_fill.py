#!/usr/bin/env python3
# TopMetal2 fill in the lane's top cell, between the top's straps: gds_fill.py GDS LEVEL
# It must fail on a lane without its TopMetal1 stripes:
#   $PYTHON_EXE -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); layout.clear_layer(layout.find_layer(126, 0)); layout.write(sys.argv[2])" final.gds bare.gds
#   $PYTHON_EXE flow/sif_lane/gds_fill.py bare.gds sif_lane

import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

KIT_RULES = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
LAYER_MAP = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.map"
TOP_SETTINGS = Path(__file__).resolve().parents[1] / "sif/settings.tcl"


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def map_layer(name, purpose):
    for line in LAYER_MAP.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and purpose in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"{name} {purpose} is not in {LAYER_MAP}")


def tiles(start, end, largest, smallest, gap, grid):
    # Equal pieces no longer than largest with gap between them, on the grid
    length = end - start
    if length < smallest:
        return []
    count = -(-(length + gap) // (largest + gap))
    size = (length - (count - 1) * gap) // count // grid * grid
    if size < smallest:
        count -= 1
        size = min(largest, (length - (count - 1) * gap) // count // grid * grid)
    offset = start + (length - count * size - (count - 1) * gap) // 2 // grid * grid
    return [(offset + index * (size + gap), offset + index * (size + gap) + size) for index in range(count)]


if len(sys.argv) != 3:
    fail("usage: gds_fill.py GDS LEVEL")
gds, level = sys.argv[1:]

rules = json.loads(KIT_RULES.read_text())["drc_rules"]
match = re.search(r"^set pdn\(strap_width\)\s+([0-9.]+)", TOP_SETTINGS.read_text(), re.M)
if not match:
    fail(f"no pdn(strap_width) in {TOP_SETTINGS}")
strap_width = float(match.group(1))

layout = db.Layout()
layout.read(gds)
top = layout.cell(level)
if top is None or top.parent_cells() > 0:
    fail(f"{level} is not the top cell of {gds}")
dbu = layout.dbu


def units(microns):
    return round(microns / dbu)


grid = units(rules["grid"])
outline_layer = layout.layer(*map_layer("DIEAREA", "ALL"))
stripe_layer = layout.layer(*map_layer("TopMetal1", "NET"))
metal_layer = layout.layer(*map_layer("TopMetal2", "NET"))
fill_layer = layout.layer(*map_layer("TopMetal2", "FILL"))

# Outline
outlines = [shape.bbox() for shape in top.shapes(outline_layer).each()]
if len(outlines) != 1:
    fail(f"{len(outlines)} outline shapes in {level}, expected one")
outline = outlines[0]

# Strap footprints
# The top centres a strap on every TopMetal1 supply stripe of the lane, so
# each stripe that runs over half the lane's height gets a keep-out.
centres = sorted({shape.bbox().center().x for shape in top.shapes(stripe_layer).each()
                  if shape.bbox().height() > outline.height() / 2})
if not centres:
    fail(f"no TopMetal1 stripes in {level}, so the straps cannot be placed")

# Fill stays 3 um from any other TopMetal2 (TM2Fil.c) and from the outline,
# so that nothing the top draws beside the lane comes closer. Each piece is
# at most 10 um long, well under the 50 um parallel run of TM2.bR.
clearance = units(max(rules["TM2Fil_c"], rules["TM2_b"]))
margin = units(max(rules["TM2Fil_c"], rules["TM2Fil_b"]))
half_strap = units(strap_width / 2)
keepout = db.Region()
for centre in centres:
    keepout.insert(db.Box(centre - half_strap - clearance, outline.bottom,
                          centre + half_strap + clearance, outline.top))
metal = db.Region(top.begin_shapes_rec(metal_layer))

# Pieces
# A piece near TopMetal2 that the lane draws itself is left out.
largest = units(rules["TM2Fil_a1"])
smallest = units(rules["TM2Fil_a"])
gap = units(rules["TM2Fil_b"])
free = db.Region(outline.enlarged(-margin, -margin)) - keepout
rows = tiles(outline.bottom + margin, outline.top - margin, largest, smallest, gap, grid)
pieces = db.Region()
for column in free.merged().each():
    box = column.bbox()
    for left, right in tiles(box.left, box.right, largest, smallest, gap, grid):
        for bottom, top_edge in rows:
            pieces.insert(db.Box(left, bottom, right, top_edge))
pieces = pieces.not_interacting(metal.sized(clearance))
top.shapes(fill_layer).clear()
top.shapes(fill_layer).insert(pieces)

# Density over the layout's extent, drawn metal and fill, as the kit's deck
# counts it for a block without a placement boundary
area = (metal + pieces).merged().area() * dbu * dbu
chip = top.dbbox().area()
density = area / chip
print(f"{level}: {pieces.count()} TopMetal2 fill shapes beside {len(centres)} straps, "
      f"TopMetal2 density {100 * density:.2f}% of {chip:.0f} um2")
if density < rules["TM2_c"]:
    fail(f"TopMetal2 density {100 * density:.2f}% is under the kit's {100 * rules['TM2_c']:.0f}% (TM2.c)")

layout.write(gds)
