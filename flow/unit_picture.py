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
MACROS = ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Cell sizes and output pins from the kit's LEF
def read_library(platform):
    sizes = {}
    outputs = collections.defaultdict(set)
    lef_files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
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
    return sizes, outputs


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[text.index("\n", start + 1):text.index(f"\nEND {name}")]


# Components and nets of the DEF
class Design:
    def __init__(self, def_file, outputs):
        self.text = open(def_file).read()
        self.units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text).groups()
        self.die = [int(value) / self.units_per_micron for value in corners]

        self.cells = {}
        for statement in section(self.text, "COMPONENTS").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                self.cells[name] = (master, int(x) / self.units_per_micron, int(y) / self.units_per_micron, orient)

        self.loads = collections.defaultdict(list)
        self.fanins = collections.defaultdict(list)
        for statement in section(self.text, "NETS").split(";"):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            driver = next((cell for cell, pin in pins if cell in self.cells and pin in outputs[self.cells[cell][0]]), None)
            if driver is None:
                continue
            sinks = [cell for cell, pin in pins if cell in self.cells and cell != driver]
            self.loads[driver].extend(sinks)
            for sink in sinks:
                self.fanins[sink].append(driver)


# Unit of each cell
# Registers and macros keep their hierarchy in their names, and the unit is its first level.
# Logic that synthesis left without a name takes the unit that most of its loads belong to, and
# then, where its loads have none, the unit of its drivers.
def assign_units(design):
    unit_of_level = {level: name for name, levels, colour in UNITS for level in levels}
    unit = {}
    for name in design.cells:
        level = re.sub(r"\\\[.*$", "", name.replace("\\.", "\0").split(".")[0])
        if level in unit_of_level:
            unit[name] = unit_of_level[level]

    for neighbours in (design.loads, design.fanins):
        changed = True
        while changed:
            changed = False
            for name, (master, x, y, orient) in design.cells.items():
                if name in unit or PHYSICAL.match(master):
                    continue
                votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
    return unit


# One layer for each unit's cells and one for its macros
def draw_cells(layout, top, design, sizes, unit):
    layers = {}
    for index, (name, levels, colour) in enumerate(UNITS + [("other", [], OTHER)]):
        layers[name] = (layout.layer(index + 1, 0), layout.layer(index + 1, 1), colour)

    regions = collections.defaultdict(db.Region)
    for name, (master, x, y, orient) in design.cells.items():
        if PHYSICAL.match(master) or master not in sizes:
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
    return layers


def die_box(design):
    return db.Box(*[round(value * 1000) for value in design.die])


# Legend under the die, in rows of five
def draw_legend(layout, top, layers, die, text_layer, scale=1.0, macro_entry=True):
    generator = db.TextGenerator.default_generator()
    swatch = round(4000 * scale)
    columns = 5
    column_width = die.width() // columns
    entries = [(name, layers[name][0]) for name, levels, colour in UNITS]
    if macro_entry:
        entries.append(("sram macro", layers["other"][1]))
    for index, (name, layer) in enumerate(entries):
        row, column = divmod(index, columns)
        x = die.left + column * column_width
        y = die.bottom - round((9000 + row * 8000) * scale)
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        label = generator.text(name, layout.dbu, 5.0 * scale).moved(x + swatch + round(1500 * scale), y - round(200 * scale))
        top.shapes(text_layer).insert(label)
    return die.bottom - round((9000 + (len(entries) - 1) // columns * 8000) * scale)


# Macros are drawn in a light tint of their unit's colour with a frame in the full colour.
def tint(colour):
    return "#" + "".join(f"{round(255 - 0.4 * (255 - int(colour[i:i + 2], 16))):02x}" for i in (1, 3, 5))


def add_layer(view, layout, layer_index, fill, frame):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


def add_cell_layers(view, layout, layers):
    for name, (cells_layer, macro_layer, colour) in layers.items():
        add_layer(view, layout, cells_layer, colour, colour)
        add_layer(view, layout, macro_layer, tint(colour), colour)


def new_view(layout, background="#ffffff"):
    view = lay.LayoutView()
    view.set_config("background-color", background)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    return view


# A text chunk after the header says how the picture was made.
def stamp(png_file, comment):
    text = b"Comment\0" + comment.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    data = open(png_file, "rb").read()
    open(png_file, "wb").write(data[:33] + chunk + data[33:])


def unit_counts(design, unit):
    counts = collections.Counter(unit.get(name, "other") for name, (master, *rest) in design.cells.items() if not PHYSICAL.match(master))
    return ", ".join(f"{name} {counts[name]}" for name, levels, colour in UNITS + [("other", [], OTHER)])


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    sizes, outputs = read_library(os.environ["PLATFORM_DIR"])
    design = Design(def_file, outputs)
    unit = assign_units(design)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = draw_cells(layout, top, design, sizes, unit)
    outline = layout.layer(100, 0)
    legend = layout.layer(101, 0)
    die = die_box(design)
    top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                        db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                        db.Point(die.left, die.bottom)], 300))
    draw_legend(layout, top, layers, die, legend)

    view = new_view(layout)
    add_cell_layers(view, layout, layers)
    add_layer(view, layout, outline, "#000000", "#000000")
    add_layer(view, layout, legend, "#000000", "#000000")
    view.max_hier()
    box = top.dbbox().enlarged(2.0)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png_file, width, height, 1, 1, 0, box, False)
    stamp(png_file, "Generated by make unit-picture (flow/unit_picture.py) from " + os.path.basename(def_file))
    print("unit_picture:", png_file, unit_counts(design, unit))


if __name__ == "__main__":
    main()
