# Picture of a final layout without its signal wires: layout_picture.py DEF PNG [WIDTH]
import os
import re
import struct
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# The shared module is imported without writing its bytecode beside it in the checkout.
sys.dont_write_bytecode = True
import unit_picture

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Macro kinds
KINDS = {
    "fakeregfile_128x64": "staging bank",
    "fakeram7_64x256": "parking data",
    "fakeram7_64x28": "parking tag",
}

# Grid layers from the bottom up, with colour and opacity
GRID = [
    ("M5", "#000000", 0.75),
    ("M6", "#3030c0", 0.45),
    ("M7", "#a00000", 0.45),
]

sizes, outputs = unit_picture.read_library(os.environ["PLATFORM_DIR"])
design = unit_picture.Design(def_file, outputs)
unit = unit_picture.assign_units(design)

# Straps of the special nets
# Every wire of the section with a width is a strap or a rail, and the vias have none. A
# continued point (*) repeats the coordinate before it.
straps = {layer: [] for layer, colour, opacity in GRID}
specialnets = unit_picture.section(design.text, "SPECIALNETS")
wire = r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
for layer, wire_width, x1, y1, x2, y2 in re.findall(wire, specialnets):
    if layer in straps and int(wire_width) > 0:
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps[layer].append([int(value) / design.units_per_micron for value in (x1, y1, x2, y2)])
counts = {layer: len(found) for layer, found in straps.items()}
missing = [layer for layer, count in counts.items() if not count]
if missing:
    sys.exit(f"layout_picture: no straps on {', '.join(missing)} in the special nets of {def_file}")

# Cells, macros and die
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = unit_picture.draw_cells(layout, top, design, sizes, unit)
die = unit_picture.die_box(design)
frames = layout.layer(100, 0)
text = layout.layer(101, 0)
top.shapes(frames).insert(db.Region(die.enlarged(300)) - db.Region(die))
backings = {}


def backing(colour):
    if colour not in backings:
        backings[colour] = layout.layer(110 + len(backings), 0)
    return backings[colour]


# Macro frames and labels
# A label of two lines is written across its macro where it fits at nearly the legend's size, else
# along the macro, else to the right of it. It stands on a backing in the macro's colour, or in
# white outside, that hides the grid under it.
generator = db.TextGenerator.default_generator()
legend_size = 3.2


def label_size(lines, along, across):
    longest = max(generator.text(line, layout.dbu, 1.0).bbox().width() for line in lines)
    height = generator.text(lines[0], layout.dbu, 1.0).bbox().height()
    return min(0.9 * along / longest, 0.75 * across / (2.5 * height), 4.0)


macros = [(name, master, x, y, orient) for name, (master, x, y, orient) in design.cells.items() if master in KINDS]
for name, master, x, y, orient in macros:
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    box = db.Box(round(x * 1000), round(y * 1000), round((x + macro_width) * 1000), round((y + macro_height) * 1000))
    top.shapes(frames).insert(db.Region(box) - db.Region(box.enlarged(-250)))

    lines = [KINDS[master], master]
    across = label_size(lines, box.width(), box.height())
    along = label_size(lines, box.height(), box.width())
    if max(across, along) >= 0.7 * legend_size:
        size = across if across >= 0.7 * legend_size else along
        first = generator.text(lines[0], layout.dbu, size)
        second = generator.text(lines[1], layout.dbu, size)
        line_pitch = round(1.5 * first.bbox().height())
        label = first.moved(-first.bbox().center().x, 0) + second.moved(-second.bbox().center().x, -line_pitch)
        if size != across:
            label = label.transformed(db.Trans(db.Trans.R90))
        label = label.moved(box.center().x - label.bbox().center().x, box.center().y - label.bbox().center().y)
        colour = unit_picture.tint(layers[unit.get(name, "other")][2])
        top.shapes(backing(colour)).insert(label.bbox().enlarged(500) & box.enlarged(-250))
    else:
        label = generator.text(" ".join(lines), layout.dbu, legend_size)
        label = label.moved(box.right + 1500 - label.bbox().left, box.center().y - label.bbox().center().y)
        top.shapes(backing("#ffffff")).insert(label.bbox().enlarged(700))
    top.shapes(text).insert(label)

# Legend of units and grid layers
# The samples of the grid are drawn with the straps.
bottom = unit_picture.draw_legend(layout, top, layers, die, text, scale=legend_size / 5.0, macro_entry=False)
swatch = round(4000 * legend_size / 5.0)
grid_row = bottom - round(8000 * legend_size / 5.0)
column_width = die.width() // 5
for index, (layer, colour, opacity) in enumerate(GRID):
    x = die.left + index * column_width
    vertical = sum(abs(y2 - y1) > abs(x2 - x1) for x1, y1, x2, y2 in straps[layer]) > len(straps[layer]) / 2
    for step in range(3):
        offset = x + (step + 0.5) * swatch / 3 if vertical else grid_row + (step + 0.5) * swatch / 3
        line = [offset, grid_row, offset, grid_row + swatch] if vertical else [x, offset, x + swatch, offset]
        straps[layer].append([value / 1000 for value in line])
    label = generator.text(f"{layer} straps", layout.dbu, legend_size)
    top.shapes(text).insert(label.moved(x + swatch + round(1500 * legend_size / 5.0), grid_row - round(200 * legend_size / 5.0)))
box = top.dbbox().enlarged(2.0)
height = round(width * box.height() / box.width())

# Pictures of a set of layers as arrays of RGB pixels
view = unit_picture.new_view(layout)


def render(background, layer_colours, oversampling):
    view.set_config("background-color", background)
    view.clear_layers()
    for layer, fill, frame in layer_colours:
        unit_picture.add_layer(view, layout, layer, fill, frame)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 1, oversampling, 0, box).to_bytes()
    argb = numpy.frombuffer(pixels[8:], dtype="<u4").reshape(height, width)
    return numpy.stack([(argb >> shift) & 0xff for shift in (16, 8, 0)], axis=-1).astype(float)


def colour_of(name):
    return numpy.array([int(name[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


cell_layers = [(cells_layer, colour, colour) for cells_layer, macro_layer, colour in layers.values()]
cell_layers += [(macro_layer, unit_picture.tint(colour), unit_picture.tint(colour)) for cells_layer, macro_layer, colour in layers.values()]
picture = render("#ffffff", cell_layers, 1)

# Grid
# Every strap is drawn one pixel wide on its centre line, and a layer is blended once where its
# straps meet, so that the VDD and VSS straps of a pair read as one line.
for layer, colour, opacity in GRID:
    mask = numpy.zeros((height, width), dtype=bool)
    for x1, y1, x2, y2 in straps[layer]:
        left, right = sorted(int((x - box.left) / box.width() * width) for x in (x1, x2))
        upper, lower = sorted(int((box.top - y) / box.height() * height) for y in (y1, y2))
        mask[upper:lower + 1, left:right + 1] = True
    picture[mask] = (1 - opacity) * picture[mask] + opacity * colour_of(colour)

# Frames and labels over the grid
# Their opacity comes from drawing them once on black and once on white, since the smoothed
# edges of the text take some of the background.
foreground = [(layer, colour, colour) for colour, layer in backings.items()]
foreground += [(frames, "#000000", "#000000"), (text, "#000000", "#000000")]
on_black = render("#000000", foreground, 3)
on_white = render("#ffffff", foreground, 3)
opacity = 1 - (on_white - on_black)[..., :1] / 255
picture = picture * (1 - opacity) + on_black

# PNG
pixels = numpy.clip(picture.round(), 0, 255).astype(numpy.uint32)
argb = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + argb.astype("<u4").tobytes()).write_png(png_file)
unit_picture.stamp(png_file, "Generated by make readme-picture (flow/layout_picture.py) from " + os.path.basename(def_file))
print("layout_picture:", png_file, f"{width}x{height},", ", ".join(f"{layer} {count} straps" for layer, count in counts.items()) + ",",
      f"{len(macros)} macros,", unit_picture.unit_counts(design, unit))
