import os
import sys

import klayout.db as db
import klayout.lay as lay

# the window around an ECO's new cells, with the unit's registers beside them
LOGIC = ("u_status.read_clear.", "the change's logic", "#f032e6")
REPAIR = ("repair buffers and resized cells of the change", "#ffe119")
REGISTERS = ("u_status.", "status unit's start cells", "#4f7cff")
OTHER = ("other start cells", "#5a5a5a")
MARGIN = 6.0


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


sizes = read_sizes(os.environ["LEFS"].split())
new = set(open(os.environ["NEW_CELLS"]).read().split())
if not new:
    sys.exit("no new cells in " + os.environ["NEW_CELLS"])

# placed cells of the DEF, without fill and taps
micron = 1000
cells = {}
inside = False
statement = []
with open(os.environ["DEF"]) as def_file:
    for line in def_file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            micron = int(words[3])
        if words[:1] == ["COMPONENTS"]:
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside:
            continue
        statement.extend(words)
        if statement and statement[-1] == ";":
            name, macro = statement[1].replace("\\", ""), statement[2]
            if "(" in statement and not macro.startswith(("FILLER", "TAPCELL", "DECAP")):
                at = statement.index("(")
                x, y = int(statement[at + 1]), int(statement[at + 2])
                width, height = (round(size * micron) for size in sizes[macro])
                cells[name] = db.Box(x, y, x + width, y + height)
            statement = []
missing = new - set(cells)
if missing:
    sys.exit(f"{len(missing)} new cells not in the DEF, such as {sorted(missing)[0]}")

# The window holds the middle nine tenths of the new cells in x and in y;
# the few that buffer long nets elsewhere are counted, not shown.
xs = sorted(cells[name].center().x for name in new)
ys = sorted(cells[name].center().y for name in new)
low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
window = db.Box(xs[low], ys[low], xs[high], ys[high]).enlarged(round(MARGIN * micron), round(MARGIN * micron))
outside = sum(1 for name in new if not cells[name].inside(window))
print(f"{len(new)} new cells, {outside} outside the window")

layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
layers = []


def layer(index, colour):
    number = layout.layer(index, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    layers.append(properties)
    return number


logic_layer = layer(10, LOGIC[2])
repair_layer = layer(11, REPAIR[1])
register_layer = layer(12, REGISTERS[2])
other_layer = layer(13, OTHER[1])
counts = {logic_layer: 0, repair_layer: 0, register_layer: 0, other_layer: 0}
for name, box in cells.items():
    if not box.overlaps(window):
        continue
    if name in new:
        target = logic_layer if name.startswith(LOGIC[0]) else repair_layer
    elif name.startswith(REGISTERS[0]):
        target = register_layer
    else:
        target = other_layer
    top.shapes(target).insert(box & window)
    counts[target] += 1
print(f"window {window.width() / micron:.1f} x {window.height() / micron:.1f} um: "
      f"{counts[logic_layer]} logic, {counts[repair_layer]} repair, {counts[register_layer]} status unit, "
      f"{counts[other_layer]} other cells")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(window.left / micron, window.bottom / micron, window.right / micron, window.top / micron))
width = int(os.environ["PICTURE_WIDTH"])
view.save_image(os.environ["OUT"], width, round(width * window.height() / window.width()))
