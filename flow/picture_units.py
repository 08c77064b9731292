import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_distributor", "distributor", "#e6194b"),
    ("u_decoder", "inner decoder", "#4f7cff"),
    ("u_adapter", "adapter", "#ffe119"),
    ("u_collector", "collector", "#3cb44b"),
    ("u_column", "column registers", "#f58231"),
    ("u_status", "status unit", "#f032e6"),
]
OTHER = ("other top cells", "#9a9a9a")
PARTITION = "u_part"


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == section:
            inside = True
            continue
        if inside and words[:2] == ["END", section]:
            break
        if inside:
            text.extend(words)
    statement = []
    for word in text:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


with open(os.environ["DEF"]) as def_file:
    lines = def_file.readlines()

micron = 1000
die = None
for line in lines:
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        micron = int(words[3])
    elif words[:1] == ["DIEAREA"]:
        die = [int(word) for word in words if word.lstrip("-").isdigit()]
        break
if die is None:
    sys.exit("no DIEAREA in " + os.environ["DEF"])

sizes = read_sizes(os.environ["LEFS"].split())

# placed cells
cells = {}
for statement in statements(lines, "COMPONENTS"):
    name, macro = statement[1], statement[2]
    if "PLACED" not in statement and "FIXED" not in statement:
        sys.exit("unplaced cell " + name)
    at = statement.index("(")
    x, y = int(statement[at + 1]), int(statement[at + 2])
    orientation = statement[at + 4]
    width, height = (round(size * micron) for size in sizes[macro])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name] = db.Box(x, y, x + width, y + height)

# unit of every cell with a hierarchical name
unit = {}
for name in cells:
    for prefix, _, _ in UNITS:
        if name.startswith(prefix):
            unit[name] = prefix
            break

# Synthesis flattens the top, so only registers keep their unit's prefix.
# Every other cell takes the unit most common among the nearest named cells
# on its nets, found breadth first. Clock, reset and scan enable nets are
# left out by their fanout, and the partitions by name.
fanout_limit = 64
neighbours = collections.defaultdict(list)
connected = set()
for statement in statements(lines, "NETS"):
    members = [statement[index + 1] for index, word in enumerate(statement)
               if word == "(" and statement[index + 1] in cells]
    connected.update(members)
    members = [member for member in members if not member.startswith(PARTITION)]
    if len(members) > fanout_limit:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

rank = {prefix: index for index, (prefix, _, _) in enumerate(UNITS)}
frontier = set(unit)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit:
                votes[other][unit[name]] += 1
    for name, count in votes.items():
        unit[name] = max(count, key=lambda prefix: (count[prefix], -rank[prefix]))
    frontier = set(votes)

for prefix, title, _ in UNITS:
    print(f"{title}: {sum(1 for name in unit.values() if name == prefix)} cells")

# drawing
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#d0d0d0")
view.set_config("default-font-size", "3")


def layer(index, fill, frame, pattern=0):
    number = layout.layer(index, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    return number, properties


def label(string, x, y, centred=False):
    text = db.Text(string, db.Trans(db.Vector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    if centred:
        text.halign = db.HAlign.HAlignCenter
    top.shapes(label_layer).insert(text)


layers = []
die_layer, properties = layer(1, "#000000", "#606060", 1)
layers.append(properties)
top.shapes(die_layer).insert(db.Box(*die))

partition_layer, properties = layer(2, "#2a2a2a", "#808080")
layers.append(properties)
label_layer, properties = layer(3, "#c8c8c8", "#c8c8c8")
layers.append(properties)

unit_layers = {}
for index, (prefix, _, colour) in enumerate(UNITS):
    unit_layers[prefix], properties = layer(10 + index, colour, colour)
    layers.append(properties)
other_layer, properties = layer(20, OTHER[1], OTHER[1])
layers.append(properties)

# physical cells such as taps have no signal nets and are left out
for name, box in cells.items():
    if name.startswith(PARTITION):
        top.shapes(partition_layer).insert(box)
        label(name, box.center().x, box.center().y, centred=True)
    elif name in connected:
        top.shapes(unit_layers.get(unit.get(name), other_layer)).insert(box)

# legend below the die
entries = [(unit_layers[prefix], f"{title} ({prefix})") for prefix, title, _ in UNITS]
entries.append((other_layer, OTHER[0]))
entries.append((partition_layer, "partition"))
columns = 3
step = (die[2] - die[0]) // columns
for index, (entry_layer, title) in enumerate(entries):
    x = die[0] + (index % columns) * step
    y = die[1] - (16 + 14 * (index // columns)) * micron
    top.shapes(entry_layer).insert(db.Box(x, y, x + 8 * micron, y + 8 * micron))
    label(title, x + 12 * micron, y + 4 * micron)

view.show_layout(layout, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox().enlarged(4, 4)
view.zoom_box(box)
width = int(os.environ["PICTURE_WIDTH"])
view.save_image(os.environ["OUT"], width, round(width * box.height() / box.width()))
