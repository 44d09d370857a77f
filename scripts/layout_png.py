# Layout pictures for the run records and documents
#   layout_png.py GDS PNG WIDTH                  the filled GDS in the kit's colours
#   layout_png.py --units DEF PNG WIDTH [--detail X0:X1[:NAME]]... LEF...
#                                                macros, cells by unit and the clock trunk, without the
#                                                grid, and enlarged views of the given x ranges (um)
#   layout_png.py --change OLD.gds NEW.gds TOP PNG WIDTH
#                                                the top's drawn Metal1 to Metal4 and vias of NEW around
#                                                the shapes that differ from OLD, those in strong colours
#                                                (fill, cells, macros and hardened blocks left out)
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def gds_picture(gds, png, width):
    view = lay.LayoutView()
    view.load_layout(gds)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    view.max_hier()
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"layout_png: {png} {width} x {height}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path, section):
    """Statements of one DEF section, each as a single string without its ';'."""
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            text.append(line)
    if not inside:
        sys.exit(f"layout_png: no {section} section in {path}")
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unit_of(name):
    """First level of a flat instance name, or None for a cell of the level itself."""
    plain = name.replace("\\/", "\x01")
    return plain.split("/")[0] if "/" in plain else None


def route_segments(routing):
    """Wire segments of a net's ROUTED text, in database units."""
    segments = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
                continue
            index += 1
        segments.extend(zip(points, points[1:]))
    return segments


# Strong fills for units, light ones for the lanes at the top
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
                0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0xe7ba52, 0x7f7f7f]
LANE_COLOURS = [0xc6dbef, 0xc7e9c0, 0xfdd0a2, 0xdadaeb]
OTHER_COLOUR = 0xbab0ac
MACRO_COLOUR = 0x6b6b6b
TRUNK_COLOUR = 0x000000


def draw(layout, layers, box, png, width):
    """Draw the layout's layers (index, colour, dither, outline) in the box
    (um) on white, without a grid, into a PNG of the given width; returns its
    height"""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, dither, outline in layers:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = 2 if outline else 0
        if outline:
            node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = max(1, round(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png, width, height)
    return height


def units_picture(def_path, png, width, lef_paths, details):
    sizes = lef_sizes(lef_paths)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 // int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) * scale for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                break

    # Components by unit, macros and lanes apart
    masters = {}
    boxes = {}
    macros = []
    for statement in def_statements(def_path, "COMPONENTS"):
        found = COMPONENT.match(statement)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        masters[name] = master
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            sys.exit(f"layout_png: no LEF size for {master} of {name}")
        w, h = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(int(x) * scale, int(y) * scale, int(x) * scale + w, int(y) * scale + h)
        if not master.startswith("sg13g2_"):
            macros.append((name, master, box))
        else:
            boxes.setdefault(unit_of(name), []).append(box)

    # Clock trunk: the routed clock nets that drive no flop, which leaves out
    # the leaf nets of the tree
    trunk = []
    for statement in def_statements(def_path, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        head = statement.partition("+")[0]
        sinks = [masters.get(inst, "") for inst, pin in CONNECTION.findall(head) if inst != "PIN"]
        routed = re.search(r"\+\s+ROUTED\s+(.*?)(?=\+\s+[A-Z]+\s|$)", statement, re.S)
        if routed and not any(re.match(r"sg13g2_s?df", master) for master in sinks):
            trunk.extend(route_segments(routed.group(1)))
    if not trunk:
        sys.exit(f"layout_png: no routed clock trunk in {def_path}")

    um_per_pixel = die.width() * layout.dbu / width
    text_height = 14 * um_per_pixel
    units = sorted(unit for unit in boxes if unit is not None)
    entries = []
    layers = []

    def add_layer(label, colour, dither, outline=False):
        index = layout.layer(db.LayerInfo(len(layers) + 1, 0, label))
        layers.append((index, label, colour, dither, outline))
        return index

    die_layer = add_layer("die", 0x000000, 1, True)
    top.shapes(die_layer).insert(die)
    lane_index = 0
    lane_labels = []
    for name, master, box in sorted(macros):
        if master.startswith("RM_"):
            continue
        colour = LANE_COLOURS[lane_index % len(LANE_COLOURS)]
        lane_index += 1
        layer = add_layer(name, colour, 0)
        top.shapes(layer).insert(box)
        lane_labels.append((name, box))
    memory_layer = add_layer("memories", MACRO_COLOUR, 0)
    for name, master, box in macros:
        if master.startswith("RM_"):
            top.shapes(memory_layer).insert(box)
    entries.append(("SRAM macros", MACRO_COLOUR))
    for index, unit in enumerate(units):
        colour = UNIT_COLOURS[index % len(UNIT_COLOURS)]
        layer = add_layer(unit, colour, 0)
        for box in boxes[unit]:
            top.shapes(layer).insert(box)
        entries.append((unit, colour))
    if None in boxes:
        layer = add_layer("level", OTHER_COLOUR, 0)
        for box in boxes[None]:
            top.shapes(layer).insert(box)
        entries.append(("cells of the level itself", OTHER_COLOUR))
    layer = add_layer("clock trunk", TRUNK_COLOUR, 0)
    wire_width = round(2 * um_per_pixel * 1000)
    for start, end in trunk:
        top.shapes(layer).insert(db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2))
    entries.append(("clock trunk", TRUNK_COLOUR))

    text_layer = add_layer("legend", 0x000000, 0)
    generator = db.TextGenerator.default_generator()
    swatch = round(text_height * 1000)
    line = round(2 * swatch)

    # Enlarged views of narrow regions, side by side under the die at most
    # twice the scale of the whole, with the legend in a column beside them
    bottom = die.bottom
    x = die.left
    if details:
        gap = 2 * line
        magnification = min(2.0, (die.width() - gap * len(details)) / sum(1000 * (x1 - x0) for x0, x1, name in details))
        regions = [(index, db.Region(top.shapes(index))) for index, label, colour, dither, outline in layers if index != die_layer]
        view_top = die.bottom - 2 * line
        for x0, x1, name in details:
            x0, x1 = round(1000 * x0), round(1000 * x1)
            move = db.ICplxTrans(magnification, 0.0, False, round(x - magnification * x0), round(view_top - magnification * die.top))
            window = db.Region(db.Box(x0, die.bottom, x1, die.top))
            for index, region in regions:
                top.shapes(index).insert((region & window).transformed(move))
            top.shapes(die_layer).insert(db.Box(x0, die.bottom, x1, die.top).transformed(move))
            label = generator.text(name or f"x {x0 / 1000:.0f} to {x1 / 1000:.0f} um", layout.dbu, text_height)
            top.shapes(text_layer).insert(label.moved(x + swatch // 2, view_top + swatch // 2))
            x += round(magnification * (x1 - x0)) + gap
        bottom = view_top - round(magnification * die.height())

    # Legend, in a column beside the enlarged views or in rows under the die
    column = bool(details) and die.right - x > 20 * swatch
    size = 2 * text_height if column else text_height
    swatch = round(size * 1000)
    line = round(2 * swatch)
    left = x if column else die.left
    x = left
    y = die.bottom - 2 * line if column else bottom - line
    for number, (label, colour) in enumerate(entries):
        text = generator.text(label, layout.dbu, size)
        step = round(1.5 * swatch) + text.bbox().width() + 2 * swatch
        if column and number > 0:
            y -= line
        elif not column and x > left and x + step > die.right:
            x = left
            y -= line
        layer = layout.layer(db.LayerInfo(1000 + len(layers), 0, "swatch " + label))
        layers.append((layer, "swatch " + label, colour, 0, False))
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        top.shapes(text_layer).insert(text.moved(x + round(1.5 * swatch), y))
        if not column:
            x += step
    legend_bottom = min(bottom, y - swatch)

    # Hardened blocks carry their instance name in the middle
    for name, box in lane_labels:
        text = generator.text(name, layout.dbu, 2 * text_height)
        top.shapes(text_layer).insert(text.moved(box.center().x - text.bbox().center().x, box.center().y - text.bbox().center().y))

    # Drawing, with every layer solid and no frames but the die's
    frame = db.DBox(die.left * layout.dbu, legend_bottom * layout.dbu,
                    die.right * layout.dbu, die.top * layout.dbu).enlarged(2 * um_per_pixel, 2 * um_per_pixel)
    height = draw(layout, [(index, colour, dither, outline) for index, label, colour, dither, outline in layers], frame, png, width)
    print(f"layout_png: {png} {width} x {height}, {len(units)} units, {len(trunk)} clock trunk segments")


# Drawn routing layers of the kit (layer, datatype 0) and their colours:
# the change in full colour, the unchanged wiring around it pale
CHANGE_LAYERS = [("Metal1", 8, 0x1f77b4), ("Via1", 19, 0x000000), ("Metal2", 10, 0xd62728),
                 ("Via2", 29, 0x000000), ("Metal3", 30, 0x2ca02c), ("Via3", 49, 0x000000),
                 ("Metal4", 50, 0x9467bd)]


def pale(colour):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    return sum(round(255 - (255 - part) * 0.22) << shift for part, shift in ((red, 16), (green, 8), (blue, 0)))


def change_picture(old_gds, new_gds, top_name, png, width):
    old, new = db.Layout(), db.Layout()
    old.read(old_gds)
    new.read(new_gds)
    old_top, new_top = old.cell(top_name), new.cell(top_name)
    if old_top is None or new_top is None:
        sys.exit(f"layout_png: no cell {top_name} in both layouts")
    layout = db.Layout()
    layout.dbu = new.dbu
    top = layout.create_cell("change")
    changes = []
    for name, number, colour in CHANGE_LAYERS:
        regions = []
        for source, cell in ((old, old_top), (new, new_top)):
            index = source.find_layer(number, 0)
            if index is None:
                regions.append(db.Region())
                continue
            # The top's own wiring and its vias, not the cells and blocks
            # placed in it
            shapes = cell.begin_shapes_rec(index)
            for pattern in ("sg13g2_*", "RM_*", "sif_lane*"):
                shapes.unselect_cells(pattern)
            regions.append(db.Region(shapes))
        changes.append((name, number, colour, regions[1], regions[0] ^ regions[1]))
    frame = db.Box()
    for name, number, colour, shapes, changed in changes:
        frame += changed.bbox()
    if frame.empty():
        sys.exit("layout_png: no drawn shape of Metal1 to Metal4 differs")
    frame = frame.enlarged(round(5 / layout.dbu), round(5 / layout.dbu))
    window = db.Region(frame)
    layers = []
    for name, number, colour, shapes, changed in changes:
        index = layout.layer(db.LayerInfo(number, 0, name))
        top.shapes(index).insert(shapes & window)
        layers.append((index, pale(colour), 0, False))
    for name, number, colour, shapes, changed in changes:
        index = layout.layer(db.LayerInfo(number, 1, name + " changed"))
        top.shapes(index).insert(changed)
        layers.append((index, colour, 0, False))
        print(f"layout_png: {name} {changed.count()} shapes differ")
    box = db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu, frame.right * layout.dbu, frame.top * layout.dbu)
    height = draw(layout, layers, box, png, width)
    print(f"layout_png: {png} {width} x {height}, x {box.left:.1f} to {box.right:.1f} um, y {box.bottom:.1f} to {box.top:.1f} um")


if len(sys.argv) == 7 and sys.argv[1] == "--change":
    for path in sys.argv[2:4]:
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")
    change_picture(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], int(sys.argv[6]))
elif len(sys.argv) >= 6 and sys.argv[1] == "--units":
    if not os.path.exists(sys.argv[2]):
        sys.exit(f"layout_png: missing {sys.argv[2]}")
    details = []
    lefs = []
    words = iter(sys.argv[5:])
    for word in words:
        if word == "--detail":
            x0, x1, *name = next(words).split(":", 2)
            details.append((float(x0), float(x1), name[0] if name else ""))
        else:
            lefs.append(word)
    units_picture(sys.argv[2], sys.argv[3], int(sys.argv[4]), lefs, details)
elif len(sys.argv) == 4:
    if not os.path.exists(sys.argv[1]):
        sys.exit(f"layout_png: missing {sys.argv[1]}")
    gds_picture(sys.argv[1], sys.argv[2], int(sys.argv[3]))
else:
    sys.exit("usage: layout_png.py GDS PNG WIDTH, layout_png.py --units DEF PNG WIDTH [--detail X0:X1[:NAME]]... LEF...,"
             " or layout_png.py --change OLD.gds NEW.gds TOP PNG WIDTH")
