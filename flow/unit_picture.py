# Picture of a placed layout with its cells coloured by unit: unit_picture.py DEF PNG [WIDTH]
import collections
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
platform = os.environ["PLATFORM_DIR"]

# Units in the order of the data flow, with the first hierarchy level of their instances
UNITS = [
    ("ingress", ["u_ingress"], "#d62728"),
    ("expander", ["u_expander"], "#ff7f0e"),
    ("scoreboard", ["u_scoreboard"], "#e6c700"),
    ("parking", ["u_parking"], "#8c564b"),
    ("issue", ["u_issue"], "#9467bd"),
    ("lanes", ["u_lane"], "#2ca02c"),
    ("banks", ["g_bank"], "#1f77b4"),
    ("drain", ["u_drain"], "#17becf"),
    ("registers", ["u_regs", "u_reg_reset"], "#e377c2"),
]
OTHER = "#b0b0b0"
unit_of_level = {level: name for name, levels, colour in UNITS for level in levels}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Cell sizes and output pins from the kit's LEF
sizes = {}
outputs = collections.defaultdict(set)
lef_files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")]
for lef_file in lef_files:
    macro = pin = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
            outputs[macro].add(pin)

# Components and nets of the DEF
text = open(def_file).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_micron for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    start = text.index(f"\n{name} ")
    return text[text.index("\n", start + 1):text.index(f"\nEND {name}")]


cells = {}
for statement in section("COMPONENTS").split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if found:
        name, master, x, y, orient = found.groups()
        cells[name] = (master, int(x) / units_per_micron, int(y) / units_per_micron, orient)

loads = collections.defaultdict(list)
fanins = collections.defaultdict(list)
for statement in section("NETS").split(";"):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    driver = next((cell for cell, pin in pins if cell in cells and pin in outputs[cells[cell][0]]), None)
    if driver is None:
        continue
    sinks = [cell for cell, pin in pins if cell in cells and cell != driver]
    loads[driver].extend(sinks)
    for sink in sinks:
        fanins[sink].append(driver)

# Unit of each cell
# Registers and macros keep their hierarchy in their names, and the unit is its first level.
# Logic that synthesis left without a name takes the unit that most of its loads belong to, and
# then, where its loads have none, the unit of its drivers.
unit = {}
for name, (master, x, y, orient) in cells.items():
    level = re.sub(r"\\\[.*$", "", name.replace("\\.", "\0").split(".")[0])
    if level in unit_of_level:
        unit[name] = unit_of_level[level]

for neighbours in (loads, fanins):
    changed = True
    while changed:
        changed = False
        for name, (master, x, y, orient) in cells.items():
            if name in unit or physical.match(master):
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True

# Layout of boxes, one layer for each unit's cells and one for its macros
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
for index, (name, levels, colour) in enumerate(UNITS + [("other", [], OTHER)]):
    layers[name] = (layout.layer(index + 1, 0), layout.layer(index + 1, 1), colour)
outline = layout.layer(100, 0)
legend = layout.layer(101, 0)

regions = collections.defaultdict(db.Region)
for name, (master, x, y, orient) in cells.items():
    if physical.match(master) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.Box(round(x * 1000), round(y * 1000), round((x + cell_width) * 1000), round((y + cell_height) * 1000))
    macro = master.startswith("fake")
    layer = layers[unit.get(name, "other")][1 if macro else 0]
    regions[layer].insert(box)
for layer, region in regions.items():
    top.shapes(layer).insert(region.merged())
die_box = db.Box(round(die[0] * 1000), round(die[1] * 1000), round(die[2] * 1000), round(die[3] * 1000))
top.shapes(outline).insert(db.Path([db.Point(die_box.left, die_box.bottom), db.Point(die_box.left, die_box.top),
                                    db.Point(die_box.right, die_box.top), db.Point(die_box.right, die_box.bottom),
                                    db.Point(die_box.left, die_box.bottom)], 300))

# Legend under the die, in two rows
generator = db.TextGenerator.default_generator()
swatch = 4000
columns = 5
column_width = die_box.width() // columns
for index, (name, levels, colour) in enumerate(UNITS):
    row, column = divmod(index, columns)
    x = die_box.left + column * column_width
    y = die_box.bottom - 9000 - row * 8000
    top.shapes(layers[name][0]).insert(db.Box(x, y, x + swatch, y + swatch))
    label = generator.text(name, layout.dbu, 5.0).moved(x + swatch + 1500, y - 200)
    top.shapes(legend).insert(label)
x = die_box.left + 4 * column_width
y = die_box.bottom - 17000
top.shapes(layers["other"][1]).insert(db.Box(x, y, x + swatch, y + swatch))
top.shapes(legend).insert(generator.text("sram macro", layout.dbu, 5.0).moved(x + swatch + 1500, y - 200))

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_index, fill, frame):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


# Macros are drawn in a light tint of their unit's colour with a frame in the full colour.
def tint(colour):
    return "#" + "".join(f"{round(255 - 0.4 * (255 - int(colour[i:i + 2], 16))):02x}" for i in (1, 3, 5))


for name, (cells_layer, macro_layer, colour) in layers.items():
    add_layer(cells_layer, colour, colour)
    add_layer(macro_layer, tint(colour), colour)
add_layer(outline, "#000000", "#000000")
add_layer(legend, "#000000", "#000000")
view.max_hier()
box = top.dbbox().enlarged(2.0)
height = round(width * box.height() / box.width())
view.save_image_with_options(png_file, width, height, 1, 1, 0, box, False)

# A text chunk after the header says how the picture was made.
comment = b"Comment\0Generated by make unit-picture (flow/unit_picture.py) from " + os.path.basename(def_file).encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
data = open(png_file, "rb").read()
open(png_file, "wb").write(data[:33] + chunk + data[33:])

counts = collections.Counter(unit.get(name, "other") for name, (master, *rest) in cells.items() if not physical.match(master))
print("unit_picture:", png_file, ", ".join(f"{name} {counts[name]}" for name, levels, colour in UNITS + [("other", [], OTHER)]))
