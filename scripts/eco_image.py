# ======================================================================
#  eco_image.py              PNG of the cells added by the ECO
# ======================================================================
import math
import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so every
# failure goes through here with a numeric status.
def fail(message):
    print(f"[ERROR] {message}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------

try:
    def_path   = def_file
    cells_path = cells_file
    png_path   = png_file
except NameError:
    fail("def_file, cells_file and png_file must be given with -rd")

platform   = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
macro_lefs = [os.path.join(platform, f"{name}.lef") for name in
              ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34")]
cell_lefs  = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]

for path in [def_path, cells_path] + cell_lefs + macro_lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
for path in (def_path, cells_path):
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")

# ----------------------------------------------------------------------
#  Layout of the picture
# ----------------------------------------------------------------------

width, plot, legend_height = 900, 540, 60
height        = plot + legend_height
view_margin   = 10.0
smallest_cell = 4
smallest_flop = 11

old_cell_colour  = 0xcfcfcf
added_colour     = 0xd62728
flop_colour      = 0x1f5fd0
flop_edge_colour = 0x000000
macro_colour     = 0x303030
die_colour       = 0x808080
text_colour      = 0x202020

macro_kinds = {
    "fakeregfile_128x64": "segment buffer",
    "fakeram_256x128":    "cache",
    "fakeram7_256x34":    "completion",
}

# ----------------------------------------------------------------------
#  Cell report
# ----------------------------------------------------------------------

# Names come from OpenDB and may carry Tcl braces, while the DEF
# escapes $, [ and ] with a backslash. Both sides are compared without.
def plain(name):
    return name.strip("{}").replace("\\", "")


sections = {}
section  = None
with open(cells_path) as stream:
    for line in stream:
        if not line.strip():
            continue
        if not line.startswith(" "):
            section = line.split(":")[0].strip()
            sections[section] = []
        elif section is not None:
            sections[section].append(line.split())

if "added" not in sections:
    fail(f"{cells_path} has no 'added' section")
added_names = [plain(words[0]) for words in sections["added"]]
flop_names  = [plain(words[0]) for words in sections.get("new flops", [])]
if not added_names and not flop_names:
    fail(f"{cells_path} lists no added cell")
print(f"[INFO] report: {len(added_names)} added cells, {len(flop_names)} new flops")

# ----------------------------------------------------------------------
#  Cell sizes from the LEF files
# ----------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes

cell_sizes  = read_sizes(cell_lefs)
macro_sizes = read_sizes(macro_lefs)

# ----------------------------------------------------------------------
#  DEF components
# ----------------------------------------------------------------------

# Only the placement is drawn, so reading stops after the components.
component_line = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

die        = None
dbu_per_um = 1000
components = {}
section    = None

with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu_per_um = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = pya.Box(*numbers[:4])
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[0] == "END":
            break
        match = component_line.match(line.strip())
        if match:
            name, master, x, y, orient = match.groups()
            components[plain(name)] = (master, int(x), int(y), orient)

if die is None or die.empty():
    fail(f"{def_path} has no die area")
if not components:
    fail(f"{def_path} has no placed components")
dbu = 1.0 / dbu_per_um
print(f"[INFO] {len(components)} components, die {die.to_dtype(dbu)} um")

# ----------------------------------------------------------------------
#  Instances by role
# ----------------------------------------------------------------------

def outline(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * dbu_per_um), y + round(height * dbu_per_um))


flop_set  = set(flop_names)
added_set = set(added_names) | flop_set
missing   = sorted(name for name in added_set if name not in components)
if len(missing) == len(added_set):
    fail(f"no added cell of {cells_path} is in {def_path}")
if missing:
    print(f"[WARNING] {len(missing)} added cells not in the DEF, first: {' '.join(missing[:5])}")

macros    = []
old_cells = []
added     = []
flops     = []
unknown   = set()
for name, (master, x, y, orient) in components.items():
    if master in macro_sizes:
        macros.append((master, outline(x, y, orient, macro_sizes[master])))
        continue
    if master not in cell_sizes:
        unknown.add(master)
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = outline(x, y, orient, cell_sizes[master])
    if name in flop_set:
        flops.append((name, box))
    elif name in added_set:
        added.append(box)
    else:
        old_cells.append(box)
for master in sorted(unknown):
    print(f"[WARNING] no LEF size for {master}, instances left out")
if not added and not flops:
    fail(f"the added cells of {cells_path} have no LEF size")
print(f"[INFO] {len(added)} added cells and {len(flops)} new flops drawn")

# ----------------------------------------------------------------------
#  Pixel grid
# ----------------------------------------------------------------------

# The added cells and a margin are fitted into the plot on a whole
# number of database units per pixel, centred. The legend goes below.
region = pya.Box()
for box in added + [box for name, box in flops]:
    region += box
margin = round(view_margin * dbu_per_um)
view   = region.enlarged(margin, margin)
pitch  = math.ceil(max(view.width() / width, view.height() / plot))
origin = pya.Point(view.center().x - width * pitch // 2,
                   view.center().y - plot * pitch // 2 - legend_height * pitch)
window = pya.Box(origin.x, origin.y + legend_height * pitch, origin.x + width * pitch, origin.y + height * pitch)
print(f"[INFO] added cells in {region.to_dtype(dbu)} um, "
      f"{width} x {height} pixels, {pitch * dbu:.3f} um per pixel")

pixels = [[0xffffff] * width for row in range(height)]


def columns_rows(box):
    first  = (box.left - origin.x) // pitch
    last   = (box.right - 1 - origin.x) // pitch
    top    = height - 1 - (box.top - 1 - origin.y) // pitch
    bottom = height - 1 - (box.bottom - origin.y) // pitch
    return first, last, top, bottom


def put(column, row, colour):
    if 0 <= column < width and 0 <= row < plot:
        pixels[row][column] = colour


# pixel bounds of a box, widened about its centre to a smallest size
def spread(box, smallest=1):
    first, last, top, bottom = columns_rows(box)
    if last - first + 1 < smallest:
        first = (first + last - smallest + 1) // 2
        last  = first + smallest - 1
    if bottom - top + 1 < smallest:
        top    = (top + bottom - smallest + 1) // 2
        bottom = top + smallest - 1
    return first, last, top, bottom


def fill(box, colour, smallest=1, edge_colour=None):
    first, last, top, bottom = spread(box, smallest)
    for row in range(top, bottom + 1):
        for column in range(first, last + 1):
            edge = row in (top, bottom) or column in (first, last)
            put(column, row, edge_colour if edge and edge_colour is not None else colour)


def frame(box, colour, thickness=1):
    first, last, top, bottom = columns_rows(box)
    for step in range(thickness):
        for column in range(first, last + 1):
            put(column, top + step, colour)
            put(column, bottom - step, colour)
        for row in range(top, bottom + 1):
            put(first + step, row, colour)
            put(last - step, row, colour)

# ----------------------------------------------------------------------
#  Text
# ----------------------------------------------------------------------

font = pya.TextGenerator.default_generator()


def text_region(text, pixels_high, vertical=False):
    scale  = pixels_high * pitch * dbu / font.dheight()
    region = font.text(text, dbu, scale, False, 0.04 * scale)
    box    = region.bbox()
    region.move(-box.left, -box.bottom)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
        region.move(region.bbox().width(), 0)
    return region


def text_size(text, pixels_high=11, vertical=False):
    box = text_region(text, pixels_high, vertical).bbox()
    return math.ceil(box.width() / pitch), math.ceil(box.height() / pitch)


def pixel_box(column, row, columns, rows):
    left, bottom = origin.x + column * pitch, origin.y + (height - row - rows) * pitch
    return pya.Box(left, bottom, left + columns * pitch, bottom + rows * pitch)


# Text is rasterized and drawn where a pixel is at least half covered.
def paint(region, colour):
    box = region.bbox()
    if box.empty():
        return
    first, last, top, bottom = columns_rows(box)
    corner = origin + pya.Vector(first * pitch, (height - 1 - bottom) * pitch)
    values = region.rasterize(corner, pya.Vector(pitch, pitch), last - first + 1, bottom - top + 1)
    area   = float(pitch) ** 2
    for row, cells in enumerate(values):
        line = bottom - row
        if 0 <= line < height:
            for column, value in enumerate(cells, first):
                if 0 <= column < width and value > 0.5 * area:
                    pixels[line][column] = colour


# Text goes on a white patch, with its upper left pixel at column, row.
def label(text, column, row, vertical=False):
    words = text_region(text, 11, vertical)
    columns, rows = text_size(text, 11, vertical)
    for line in range(row - 2, row + rows + 2):
        for pixel in range(column - 2, column + columns + 2):
            put(pixel, line, 0xffffff)
    paint(words.moved(pya.Vector(pixel_box(column, row, 1, rows).p1)), text_colour)
    return columns

# ----------------------------------------------------------------------
#  Rev A cells, macros and die edge
# ----------------------------------------------------------------------

# Only the left and lower edge of every cell is drawn, so that abutting
# cells share one line and rows only a pixel or two high stay readable.
drawn = 0
for box in old_cells:
    if box.overlaps(window):
        first, last, top, bottom = columns_rows(box)
        for row in range(top, bottom + 1):
            put(first, row, old_cell_colour)
        for column in range(first, last + 1):
            put(column, bottom, old_cell_colour)
        drawn += 1
print(f"[INFO] {drawn} rev A cells in view")

frame(die, die_colour)

in_view = [(master, box) for master, box in macros if box.overlaps(window)]
for master, box in in_view:
    frame(box, macro_colour, 2)
print(f"[INFO] {len(in_view)} macros in view")

# ----------------------------------------------------------------------
#  Added cells and new flops
# ----------------------------------------------------------------------

# Added cells are drawn at least a few pixels wide so that a single
# inverter still shows. New flops get a larger square with an edge.
for box in added:
    fill(box, added_colour, smallest_cell)

for name, box in flops:
    fill(box, flop_colour, smallest_flop, flop_edge_colour)

# Labels are drawn last, so that no cell covers them. A macro label
# runs along the long side of the part in view.
for master, box in in_view:
    first, last, top, bottom = columns_rows(box & window)
    bottom   = min(bottom, plot - 1)
    text     = macro_kinds.get(master, master)
    vertical = bottom - top > last - first
    columns, rows = text_size(text, 11, vertical)
    if columns + 12 < last - first and rows + 12 < bottom - top:
        label(text, (first + last - columns) // 2, (top + bottom - rows) // 2, vertical)

# A flop name goes on the side of its marker that hides the fewest
# added cells, markers and macro edges. Yosys suffixes are dropped.
busy_colours = {added_colour, flop_colour, flop_edge_colour, macro_colour, die_colour, text_colour}


def clutter(column, row, columns, rows):
    return sum(1 for line in range(row - 2, row + rows + 2) for pixel in range(column - 2, column + columns + 2)
               if not (0 <= pixel < width and 0 <= line < plot) or pixels[line][pixel] in busy_colours)


if len(flops) <= 6:
    for name, box in flops:
        first, last, top, bottom = spread(box, smallest_flop)
        column, row   = (first + last) // 2, (top + bottom) // 2
        text          = name.split("$")[0]
        columns, rows = text_size(text)
        places = [(last + 5, row - rows // 2), (first - 5 - columns, row - rows // 2),
                  (column - columns // 2, top - 5 - rows), (column - columns // 2, bottom + 5),
                  (last + 5, top - 5 - rows), (last + 5, bottom + 5),
                  (first - 5 - columns, top - 5 - rows), (first - 5 - columns, bottom + 5)]
        label(text, *min(places, key=lambda place: clutter(*place, columns, rows)))

# ----------------------------------------------------------------------
#  Legend and scale bar
# ----------------------------------------------------------------------

for row in range(plot, height):
    pixels[row] = [0xffffff] * width
for column in range(width):
    pixels[plot][column] = 0x808080

title = f"ECO: {len(added) + len(flops)} added cells, including {len(flops)} new flop{'' if len(flops) == 1 else 's'}"
label(title, 10, plot + 8)

column, row = 10, plot + 32
for text, style in (("rev A cell", "old"), ("added cell", "added"),
                    ("new flop", "flop"), ("macro", "macro"), ("die edge", "die")):
    swatch = pixel_box(column, row, 14, 14)
    first, last, top, bottom = columns_rows(swatch)
    for line in range(top, bottom + 1):
        for pixel in range(first, last + 1):
            edge = line in (top, bottom) or pixel in (first, last)
            if style == "old" and (pixel in (first, first + 7) or line == bottom or line == top + 6):
                pixels[line][pixel] = old_cell_colour
            elif style == "added":
                pixels[line][pixel] = added_colour
            elif style == "flop":
                pixels[line][pixel] = flop_edge_colour if edge else flop_colour
            elif style == "macro" and (edge or line in (top + 1, bottom - 1) or pixel in (first + 1, last - 1)):
                pixels[line][pixel] = macro_colour
            elif style == "die" and line == top + 7:
                pixels[line][pixel] = die_colour
    column += 20 + label(text, column + 20, row + 1) + 24

# bar of 1, 2 or 5 times a power of ten, about a sixth of the width
span_um = width * pitch * dbu / 6
power   = 10 ** math.floor(math.log10(span_um))
bar_um  = max(step * power for step in (1, 2, 5) if step * power <= span_um)
bar     = round(bar_um * dbu_per_um / pitch)
text    = f"{bar_um:g} um"
right   = width - 16 - text_size(text)[0] - 8
row     = plot + 38
for pixel in range(right - bar, right + 1):
    for line in (row, row + 1, row + 2):
        pixels[line][pixel] = text_colour
for line in range(row - 4, row + 7):
    pixels[line][right - bar] = text_colour
    pixels[line][right] = text_colour
label(text, right + 8, row - 4)
print(f"[INFO] scale bar {bar_um:g} um, {bar} pixels")

# ----------------------------------------------------------------------
#  PNG
# ----------------------------------------------------------------------

image = pya.PixelBuffer(width, height)
for row in range(height):
    line = pixels[row]
    for column in range(width):
        image.set_pixel(column, row, 0xff000000 | line[column])
image.write_png(png_path)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    fail(f"{png_path} not written")
size = os.path.getsize(png_path)
print(f"[INFO] {png_path} written, {width} x {height} pixels, {size // 1024} kB")
if size > 200 * 1024:
    os.remove(png_path)
    fail(f"{png_path} is {size // 1024} kB, more than 200 kB, removed")
