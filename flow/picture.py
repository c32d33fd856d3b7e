import glob
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

def_file, lef_folder, out = sys.argv[1], sys.argv[2], sys.argv[3]

# cell sizes
sizes = {}
for lef in glob.glob(f"{lef_folder}/*.lef"):
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# units by instance name, first match wins; the last takes the top level's buffers and glue
units = [
    ("parse, slice 0", 0x1f5fbf, r"g_slice\[0\]\.u_chain\."),
    ("parse, slice 1", 0x8e44ad, r"g_slice\[1\]\.u_chain\."),
    ("vector assembly", 0xf28e1c, r"g_slice\[\d+\]\.u_vector\."),
    ("windows", 0x2e9e3e, r"g_window\[\d+\]\."),
    ("ingress", 0xd4b01e, r"u_ingress\."),
    ("egress", 0xd62728, r"u_egress\."),
    ("configuration", 0x8c564b, r"u_config\."),
    ("delay line", 0xe377c2, r"u_delay_line\."),
    ("hold cells", 0xb4b4b4, r"hold"),
    ("buffers, top level", 0x505050, r""),
]
patterns = [re.compile(pattern) for _, _, pattern in units]
physical = re.compile(r"(FILLER_|TAP|PHY_EDGE_ROW_)")

# components and pins
die = None
cells = []
macros = []
pins = []
section = None
statement = ""
with open(def_file) as source:
    for line in source:
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
        elif line.startswith("END "):
            if section == "PINS" and cells:
                break
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.replace("\\", "").split()
            statement = ""
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                if physical.match(name) or "PLACED" not in words and "FIXED" not in words:
                    continue
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                width, height = (round(1000 * size) for size in sizes[master])
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.Box(x, y, x + width, y + height)
                if master.startswith("fakeram"):
                    macros.append(box)
                    continue
                if master.startswith("HB"):
                    cells.append((8, box))
                else:
                    cells.append((next(index for index, pattern in enumerate(patterns) if pattern.match(name)), box))
            else:
                at = words.index("(", words.index("FIXED") if "FIXED" in words else words.index("PLACED"))
                pins.append((words[1].split("[")[0], int(words[at + 1]), int(words[at + 2])))

if die is None or not cells or not pins:
    raise SystemExit(f"picture: no die area, cells or pins in {def_file}")

# Each tile takes the colour of the unit with the most cell area in it, so hold cells and buffers,
# spread thinly among the units, show only where they gather. Tiles under 8% cell area stay blank.
tile = 2160
columns, rows = die.width() // tile + 1, die.height() // tile + 1
area = numpy.zeros((len(units), columns, rows))
for index, box in cells:
    column, row = box.center().x // tile, box.center().y // tile
    area[index, column, row] += box.area()
density = area.sum(axis=0) / tile ** 2
owner = area.argmax(axis=0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("iprs")
unit_layers = [layout.layer(1 + index, 0) for index in range(len(units))]
shapes = [db.Region() for _ in units]
for column in range(columns):
    for row in range(rows):
        if density[column, row] >= 0.08:
            box = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
            shapes[owner[column, row]].insert(box & die)
macro_region = db.Region(macros)
for layer, region in zip(unit_layers, shapes):
    top.shapes(layer).insert((region - macro_region).merged())

# macros, die outline and pin ticks
macro_layer = layout.layer(40, 0)
die_layer = layout.layer(41, 0)
pin_layer = layout.layer(42, 0)
clock_layer = layout.layer(43, 0)
text_layer = layout.layer(44, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)
top.shapes(die_layer).insert(die)
tick, thickness = 4000, 200
for name, x, y in pins:
    layer = clock_layer if name == "clk" else pin_layer
    length = 3 * tick if name == "clk" else tick
    width = 4 * thickness if name == "clk" else thickness
    if x <= die.left + 500:
        box = db.Box(-length, y - width, 0, y + width)
    elif x >= die.right - 500:
        box = db.Box(die.right, y - width, die.right + length, y + width)
    elif y <= die.bottom + 500:
        box = db.Box(x - width, -length, x + width, 0)
    else:
        box = db.Box(x - width, die.top, x + width, die.top + length)
    top.shapes(layer).insert(box)

# bus names beside the edges
font = db.TextGenerator.default_generator()
text_height = 9.0


def label(text, x, y, rotate=False, anchor="left"):
    region = font.text(text, layout.dbu, text_height / font.dheight())
    bounds = region.bbox()
    shift_x = {"left": 0, "middle": bounds.width() // 2, "right": bounds.width()}[anchor]
    region.transform(db.Trans(-bounds.left - shift_x, -bounds.bottom - bounds.height() // 2))
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.transform(db.Trans(round(x * 1000), round(y * 1000)))
    top.shapes(text_layer).insert(region)


def edge_span(names, side):
    positions = [y if side in "WE" else x for name, x, y in pins if name.startswith(names)]
    return min(positions) / 1000, max(positions) / 1000


width_um, height_um = die.width() / 1000, die.height() / 1000
gap = 11
low, high = edge_span(("agg",), "W")
label("agg", -gap, (low + high) / 2, rotate=True, anchor="middle")
label("clk", -3 * tick / 1000 - 1, edge_span(("clk",), "W")[0], anchor="right")
low, high = edge_span(("hv0",), "E")
label("hv0", width_um + gap, (low + high) / 2, rotate=True, anchor="middle")
low, high = edge_span(("hv1",), "E")
label("hv1", width_um + gap, (low + high) / 2, rotate=True, anchor="middle")
low, high = edge_span(("pd",), "N")
label("pd", (low + high) / 2, height_um + gap, anchor="middle")
label("scan, rst_n", width_um / 2, -gap, anchor="middle")

# legend below the die
entries = [(name, colour) for name, colour, _ in units] + [("SRAM macro", None)]
swatch = 8.0
line_pitch = 12.5
column_pitch = (width_um + 2 * gap) / 2 + 4
legend_top = -gap - 17
for number, (name, colour) in enumerate(entries):
    x = -gap - 6 + (number // 6) * column_pitch
    y = legend_top - (number % 6) * line_pitch
    box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(layout.dbu)
    layer = macro_layer if colour is None else unit_layers[number]
    top.shapes(layer).insert(box)
    label(name, x + swatch + 3, y)

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for layer, (_, colour, _) in zip(unit_layers, units):
    show(layer, colour, colour, width=0)
show(macro_layer, 0xf2f2f2, 0x000000, width=2)
show(die_layer, 0xffffff, 0x000000, pattern=1, width=2)
show(pin_layer, 0x000000, 0x000000, width=0)
show(clock_layer, 0xd62728, 0xd62728, width=0)
show(text_layer, 0x000000, 0x000000, width=0)

view.zoom_box(top.dbbox().enlarged(4, 4))
image_height = 680
image_width = round(image_height * top.dbbox().width() / top.dbbox().height())
view.save_image_with_options(out, image_width, image_height, 0, 3, 0, top.dbbox().enlarged(4, 4), False)
