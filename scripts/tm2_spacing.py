# TopMetal2 spacing of wide lines on a GDS: $PYTHON_EXE scripts/tm2_spacing.py GDS [TOP_CELL]
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 25.0


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: tm2_spacing.py GDS [TOP_CELL]")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

if len(sys.argv) == 3:
    top = layout.cell(sys.argv[2])
    if top is None:
        fail(f"no cell {sys.argv[2]} in {sys.argv[1]}")
elif len(layout.top_cells()) == 1:
    top = layout.top_cells()[0]
else:
    fail(f"{len(layout.top_cells())} top cells in {sys.argv[1]}, name one")

layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {sys.argv[1]}")
metal = db.Region(layout.begin_shapes(top, layer))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shapes under {top.name}")


def dbu(um):
    return int(round(um / layout.dbu))


# Wide parts
# Shrinking by half the width and growing back keeps only what is strictly
# wider than 5 um, as the kit's own rule does.
wide = metal.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2))
if wide.is_empty():
    fail("no TopMetal2 line wider than 5 um, which a grid with straps and a ring must have")

# Pairs side by side
# The search reaches beyond the limit so that a passing layout still reports
# its closest pair. Only pairs whose facing edges overlap by more than 50 um
# count. Shielding stays off because a wide line's own edges, which it shares
# with the whole layer, would otherwise hide every pair of two wide lines.
pairs = metal.separation_check(
    wide, dbu(SEARCH_UM), False, db.Region.Euclidian, None, dbu(RUN_UM) + 1, None, False
)

# Each pair is found from both sides
closest = None
violations = []
seen = set()
for pair in pairs.each():
    key = tuple(sorted(str(edge if edge.p1 < edge.p2 else edge.swapped_points()) for edge in (pair.first, pair.second)))
    if key in seen:
        continue
    seen.add(key)
    spacing = pair.distance() * layout.dbu
    if closest is None or spacing < closest[0]:
        closest = (spacing, pair)
    if spacing < SPACE_UM - 1e-6:
        violations.append((spacing, pair))

print(f"tm2_spacing: {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wide, "
      f"{len(seen)} pairs with over {RUN_UM:g} um of parallel run within {SEARCH_UM:g} um")
for spacing, pair in sorted(violations, key=lambda item: item[0])[:20]:
    box = pair.bbox().to_dtype(layout.dbu)
    print(f"  {spacing:.3f} um at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")

if closest is None:
    print(f"PASS tm2_spacing: no wide TopMetal2 pair runs side by side within {SEARCH_UM:g} um")
    sys.exit(0)
if violations:
    fail(f"{len(violations)} pairs under {SPACE_UM:g} um, smallest {closest[0]:.3f} um")
print(f"PASS tm2_spacing: smallest spacing {closest[0]:.3f} um (at least {SPACE_UM:g} um)")
