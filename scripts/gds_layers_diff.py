# GDS layers in which two layouts differ: $PYTHON_EXE scripts/gds_layers_diff.py OLD.gds NEW.gds TOPCELL [--out FILE]
import argparse
import contextlib
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db


def fail(message):
    print(f"FAIL gds_layers_diff: {message}")
    sys.exit(1)


def kit_layer_names():
    names = {}
    tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech")

    # Layer properties first, since they name the base layers too
    properties = os.path.join(tech, "sg13g2.lyp")
    if os.path.isfile(properties):
        for entry in xml.parse(properties).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
            name = entry.findtext("name", "").strip()
            if source and name:
                names.setdefault((int(source[1]), int(source[2])), name)

    # Stream maps for whatever is left
    for path in (os.path.join(tech, "sg13g2.map"),
                 os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")):
        if not os.path.isfile(path):
            continue
        with open(path) as stream_map:
            for line in stream_map:
                words = line.split()
                if len(words) == 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                    names.setdefault((int(words[2]), int(words[3])), words[0])

    if not names:
        print("gds_layers_diff: no layer table of the kit found, layers go unnamed", file=sys.stderr)
    return names


parser = argparse.ArgumentParser(usage="gds_layers_diff.py OLD.gds NEW.gds TOPCELL [--out FILE]")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("top")
parser.add_argument("--out")
arguments = parser.parse_args()

# Both layouts
layouts = []
tops = []
for path in (arguments.old, arguments.new):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {path}")
    layouts.append(layout)
    tops.append(top)

# Layers under a cell, children included
layers_below = [{}, {}]


def cell_layers(side, cell_index):
    known = layers_below[side]
    if cell_index not in known:
        layout = layouts[side]
        cell = layout.cell(cell_index)
        known[cell_index] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                             for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
    return known[cell_index]


# Differences per layer, as sets of cell names
differing = {}
current = {"cell": None, "layer": None}
problems = []
changes = []


# KLayout prints an exception raised in a diff event as a warning and goes on,
# so every handler keeps its own errors for the end. Each handler names its
# arguments because KLayout passes only as many as it finds named.
@contextlib.contextmanager
def errors_kept():
    try:
        yield
    except Exception as error:
        problems.append(repr(error))


def mark(cell_name, layers):
    changes.append(cell_name)
    for layer in layers:
        differing.setdefault(layer, set()).add(cell_name)


def begin_cell(cell_a, cell_b):
    with errors_kept():
        current["cell"] = cell_a.name


def begin_layer(info, index_a, index_b):
    with errors_kept():
        current["layer"] = (info.layer, info.datatype)


def shapes_differ():
    with errors_kept():
        mark(current["cell"], [current["layer"]])


def instance_in_old_only(instance, properties):
    with errors_kept():
        mark(current["cell"], cell_layers(0, instance.cell_index))


def instance_in_new_only(instance, properties):
    with errors_kept():
        mark(current["cell"], cell_layers(1, instance.cell_index))


def cell_in_old_only(cell):
    with errors_kept():
        mark(cell.name, cell_layers(0, cell.cell_index()))


def cell_in_new_only(cell):
    with errors_kept():
        mark(cell.name, cell_layers(1, cell.cell_index()))


def dbu_differs(dbu_a, dbu_b):
    problems.append(f"database units differ ({dbu_a} and {dbu_b})")


diff = db.LayoutDiff()
diff.on_dbu_differs = dbu_differs
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
diff.on_cell_in_a_only = cell_in_old_only
diff.on_cell_in_b_only = cell_in_new_only
diff.on_instance_in_a_only = instance_in_old_only
diff.on_instance_in_b_only = instance_in_new_only
diff.on_begin_polygon_differences = shapes_differ
diff.on_begin_path_differences = shapes_differ
diff.on_begin_box_differences = shapes_differ
diff.on_begin_text_differences = shapes_differ
diff.on_begin_edge_differences = shapes_differ
diff.on_begin_edge_pair_differences = shapes_differ

# Boxes and paths are compared as polygons, so that a writer storing the same
# rectangle either way does not count as a change. Properties never reach a
# mask and are left out. Verbose mode is needed for the single instances.
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
identical = diff.compare(tops[0], tops[1], flags, 0)
if problems:
    fail(", ".join(problems))

# A layer declared in one file alone, without shapes, is the only difference
# that leaves no event behind.
layer_tables = [{(layout.get_info(layer).layer, layout.get_info(layer).datatype) for layer in layout.layer_indexes()}
                for layout in layouts]
if not identical and not changes and layer_tables[0] == layer_tables[1]:
    fail("the layouts differ in something that no layer accounts for")
if identical and differing:
    fail("the layouts compare equal, yet layers were marked")

# Report
names = kit_layer_names()
lines = []
for layer, datatype in sorted(differing):
    cells = differing[(layer, datatype)]
    lines.append(f"{layer}/{datatype}\t{names.get((layer, datatype), '-')}\t{len(cells)} cells")
lines.append(f"LAYERS DIFFER: {len(differing)}")
print("\n".join(lines))
if arguments.out:
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
