# ======================================================================
#  layout_image.py           PNG of units, macros and clock tree
# ======================================================================
import math
import os
import re
import sys
from collections import Counter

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
    def_path = def_file
    png_path = png_file
except NameError:
    fail("def_file and png_file must be given with -rd")

# A placed DEF has no clock wires and fails below unless this is set.
allow_unrouted = globals().get("allow_unrouted", "0") == "1"

platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
macro_lefs = [os.path.join(platform, f"{name}.lef") for name in
              ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34")]
cell_lefs  = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]

for path in [def_path] + cell_lefs + macro_lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------
#  Units, macros and colours
# ----------------------------------------------------------------------

# The netlist is flat. Flops, clock gates and macros keep their
# hierarchical names, and the longest matching prefix gives the unit.
units = [
    ("lane 0",               ("u_lane0.",),            0x2f6fb0),
    ("lane 0 hash",          ("u_lane0.u_hash.",),     0x9fc5ec),
    ("lane 1",               ("u_lane1.",),            0x2e9a2e),
    ("lane 1 hash",          ("u_lane1.u_hash.",),     0x9edd8c),
    ("cache pipeline",       ("u_cache.",),            0xf5912a),
    ("decide",               ("u_decide.",),           0x9467bd),
    ("APB and config",       ("u_apb.", "u_cfg."),     0x8c564b),
    ("link tx",              ("u_link_tx.",),          0xe8c630),
    ("link rx",              ("u_link_rx.",),          0xf7b6d2),
    ("reference count port", ("u_rc.",),               0x17becf),
    ("completions",          ("u_cpl.",),              0xd62728),
]
other_colour = 0xc7c7c7

macro_kinds = {
    "fakeregfile_128x64": "segment buffer",
    "fakeram_256x128":    "cache",
    "fakeram7_256x34":    "completion",
}

clock_buffer_colour = 0x000000
clock_gate_colour   = 0xffffff
trunk_wire_colour   = 0x000000
macro_edge_colour   = 0x303030


unit_prefixes = sorted(((prefix, index) for index, unit in enumerate(units) for prefix in unit[1]),
                       key=lambda item: -len(item[0]))


def unit_of(name):
    for prefix, index in unit_prefixes:
        if name.startswith(prefix):
            return index
    return None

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
#  DEF components and nets
# ----------------------------------------------------------------------

# The DEF is read as text, because only placement, connectivity and the
# clock wires are drawn.
component_line = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_pair       = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
route_point    = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

die        = None
dbu_per_um = 1000
components = {}
nets       = []
section    = None
net        = None

with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword == "UNITS":
                dbu_per_um = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = pya.Box(*numbers[:4])
            elif keyword in ("COMPONENTS", "NETS"):
                section = keyword
            continue
        if keyword == "END":
            section = None
            net = None
            continue

        if section == "COMPONENTS":
            match = component_line.match(line.strip())
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            continue

        # nets: pins, options, then routing that goes on over NEW lines
        if keyword == "-":
            net = {"pins": [], "clock": False, "wires": [], "open": True}
            nets.append(net)
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        if net is None:
            continue
        if net["open"]:
            pins, plus, line = line.partition("+ ")
            net["pins"] += pin_pair.findall(pins)
            net["open"] = not plus
        if "USE CLOCK" in line:
            net["clock"] = True
        if not net["clock"] or "RECT" in line:
            continue
        points = []
        for x, y in route_point.findall(line):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        net["wires"] += zip(points, points[1:])

if die is None or die.empty():
    fail(f"{def_path} has no die area")
if not components:
    fail(f"{def_path} has no placed components")
dbu = 1.0 / dbu_per_um
print(f"[INFO] {len(components)} components, {len(nets)} nets, die {die.to_dtype(dbu)} um")

# ----------------------------------------------------------------------
#  Instances by role
# ----------------------------------------------------------------------

def outline(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * dbu_per_um), y + round(height * dbu_per_um))

clock_pins  = {}
for item in nets:
    if item["clock"]:
        for instance, pin in item["pins"]:
            clock_pins.setdefault(instance, set()).add(pin)

macros      = []
boxes       = {}
clock_gates = {}
clock_cells = {}
unknown     = set()
# Cells that drive a clock net are clock buffers and inverters. Cells
# with only their input on a clock net are the dummy loads of clock tree
# synthesis and are not drawn.
for name, (master, x, y, orient) in components.items():
    if master in macro_sizes:
        macros.append((name, master, outline(x, y, orient, macro_sizes[master])))
        continue
    if master not in cell_sizes:
        unknown.add(master)
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = outline(x, y, orient, cell_sizes[master])
    if master.startswith("ICG"):
        clock_gates[name] = box
    elif "Y" in clock_pins.get(name, ()):
        clock_cells[name] = box
    elif "A" in clock_pins.get(name, ()):
        continue
    else:
        boxes[name] = box
for master in sorted(unknown):
    print(f"[WARNING] no LEF size for {master}, instances left out")
print(f"[INFO] {len(macros)} macros, {len(boxes)} logic cells, "
      f"{len(clock_cells)} clock buffers and inverters, {len(clock_gates)} clock gates")
if not macros:
    fail(f"{def_path} has no macros")

# ----------------------------------------------------------------------
#  Unit of every logic cell
# ----------------------------------------------------------------------

label = {}
for name in boxes:
    unit = unit_of(name)
    if unit is not None:
        label[name] = unit
named = Counter(label.values())
for index, (text, prefixes, colour) in enumerate(units):
    print(f"[INFO] {text:22s} {named[index]:6d} named cells")
    if named[index] == 0:
        fail(f"no cell matches {', '.join(prefixes)}")

# Gates and buffers have bare names after flattening. Each takes the
# majority unit of its neighbours, spreading out from the named cells
# one net at a time. Clock, reset and scan enable nets reach across
# units and are left out by their fanout.
neighbours = {}
for item in nets:
    members = [instance for instance, pin in item["pins"] if instance in boxes]
    if item["clock"] or len(members) > 32:
        continue
    for instance in members:
        neighbours.setdefault(instance, []).append(members)

front = set(label)
while front:
    candidates = set()
    for instance in front:
        for members in neighbours.get(instance, ()):
            candidates.update(member for member in members if member not in label)
    decided = {}
    for instance in candidates:
        votes = Counter(label[member] for members in neighbours[instance]
                        for member in members if member in label)
        if votes:
            decided[instance] = votes.most_common(1)[0][0]
    label.update(decided)
    front = set(decided)

inferred = len(label) - sum(named.values())
print(f"[INFO] {inferred} cells placed in a unit by connectivity, "
      f"{len(boxes) - len(label)} left without a unit")

# ----------------------------------------------------------------------
#  Pixel grid
# ----------------------------------------------------------------------

# The die is fitted into 1200 x 620 pixels with a margin of 12, on a
# whole number of database units per pixel. The legend goes below.
max_width, max_height, margin, legend_height = 1200, 620, 12, 58
pitch  = math.ceil(max(die.width() / (max_width - 2 * margin),
                       die.height() / (max_height - 2 * margin)))
width  = math.ceil(die.width() / pitch) + 2 * margin
plot   = math.ceil(die.height() / pitch) + 2 * margin
height = plot + legend_height
origin = pya.Point(die.left - (width * pitch - die.width()) // 2,
                   die.bottom - (plot * pitch - die.height()) // 2 - legend_height * pitch)
print(f"[INFO] {width} x {height} pixels, {pitch * dbu:.3f} um per pixel")

pixels = [[0xffffff] * width for row in range(height)]


def blend(colour, over, alpha):
    return sum(int(((over >> shift) & 255) * alpha + ((colour >> shift) & 255) * (1 - alpha)) << shift
               for shift in (16, 8, 0))


def coverage(region, size=1):
    columns, rows = math.ceil(width / size), math.ceil(height / size)
    area = float(pitch * size) ** 2
    values = region.rasterize(origin, pya.Vector(pitch * size, pitch * size), columns, rows)
    return [[value / area for value in row] for row in values]


# Only the pixels under the bounding box of the region are rasterized.
# Row 0 of a raster is at the bottom, row 0 of the picture at the top.
def paint(region, colour, opacity=1.0, solid=False):
    box = region.bbox()
    if box.empty():
        return
    first  = max(0, (box.left - origin.x) // pitch)
    bottom = max(0, (box.bottom - origin.y) // pitch)
    last   = min(width, (box.right - origin.x) // pitch + 1)
    top    = min(height, (box.top - origin.y) // pitch + 1)
    corner = origin + pya.Vector(first * pitch, bottom * pitch)
    values = region.rasterize(corner, pya.Vector(pitch, pitch), last - first, top - bottom)
    area   = float(pitch) ** 2
    for row, cells in enumerate(values):
        line = pixels[height - 1 - bottom - row]
        for column, value in enumerate(cells, first):
            if solid and value > 0.2 * area:
                line[column] = colour
            elif not solid and value > 0.02 * area:
                line[column] = blend(line[column], colour, opacity * min(1.0, value / area))


def pixel_box(column, row, columns, rows):
    left, bottom = origin.x + column * pitch, origin.y + (height - row - rows) * pitch
    return pya.Box(left, bottom, left + columns * pitch, bottom + rows * pitch)

# ----------------------------------------------------------------------
#  Cells by unit
# ----------------------------------------------------------------------

# Each bin of 4 x 4 pixels takes the colour of its main unit, and bins
# with little cell area stay white. Drawing the density as well made the
# PNG twice as large for little gain.
regions = [pya.Region() for unit in units] + [pya.Region()]
for name, box in boxes.items():
    regions[label.get(name, len(units))].insert(box)
colours = [colour for text, prefixes, colour in units] + [other_colour]

size = 4
maps = [coverage(region, size) for region in regions]
for row in range(len(maps[0])):
    for column in range(len(maps[0][0])):
        shares = [values[row][column] for values in maps]
        if sum(shares) < 0.08:
            continue
        colour = colours[max(range(len(shares)), key=shares.__getitem__)]
        for line in range(height - 1 - row * size, height - 1 - row * size - size, -1):
            if 0 <= line < height:
                for pixel in range(column * size, min(width, column * size + size)):
                    pixels[line][pixel] = colour

# ----------------------------------------------------------------------
#  Macros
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


for name, master, box in macros:
    unit = unit_of(name)
    fill = colours[unit] if unit is not None else other_colour
    paint(pya.Region(box), 0xffffff)
    paint(pya.Region(box), fill, 0.22)
    paint(pya.Region(box) - pya.Region(box.enlarged(-2 * pitch, -2 * pitch)), macro_edge_colour)

# ----------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------

# Only the trunk is drawn, that is the nets that feed further buffers or
# gates. The leaf nets to the flops cover the units and are left out.
trunk  = pya.Region()
counts = Counter()
for item in nets:
    if not item["clock"]:
        continue
    feeds = any((instance in clock_cells and pin == "A") or (instance in clock_gates and pin == "CLK")
                for instance, pin in item["pins"])
    counts["trunk" if feeds else "leaf"] += len(item["wires"])
    if feeds:
        for (x1, y1), (x2, y2) in item["wires"]:
            trunk.insert(pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(pitch // 2, pitch // 2))
print(f"[INFO] clock wire segments: {counts['trunk']} on the trunk, {counts['leaf']} on leaf nets")
if counts["trunk"] == 0 and not allow_unrouted:
    fail(f"{def_path} has no routed clock nets")

# Wires are drawn one pixel wide whatever their real width.
paint(trunk.merged(), trunk_wire_colour, solid=True)

# Markers are drawn at a fixed size, as the cells are below a pixel.
# A clock gate is a white square with a black edge.
def marker(centre, colour, radius):
    column = (centre.x - origin.x) // pitch
    row    = height - 1 - (centre.y - origin.y) // pitch
    for line in range(row - radius, row + radius + 1):
        for pixel in range(column - radius, column + radius + 1):
            if 0 <= line < height and 0 <= pixel < width:
                edge = radius > 1 and (abs(line - row) == radius or abs(pixel - column) == radius)
                pixels[line][pixel] = clock_buffer_colour if edge else colour

for box in clock_cells.values():
    marker(box.center(), clock_buffer_colour, 1)
for box in clock_gates.values():
    marker(box.center(), clock_gate_colour, 3)

# the macro labels run along the long side, over the clock wires
for name, master, box in macros:
    text = text_region(macro_kinds[master], 11, box.height() > box.width())
    words = text.moved(box.center() - text.bbox().center())
    paint(pya.Region(words.bbox().enlarged(2 * pitch, 2 * pitch)), 0xffffff)
    paint(words, macro_edge_colour)

# ----------------------------------------------------------------------
#  Die and legend
# ----------------------------------------------------------------------

frame = pya.Region(die.enlarged(pitch, pitch)) - pya.Region(die)
paint(frame, 0x202020)

entries  = [(text, colour, "cell") for text, prefixes, colour in units]
entries += [("no unit", other_colour, "cell"),
            ("macro", macro_edge_colour, "macro"),
            ("clock buffer", clock_buffer_colour, "buffer"),
            ("clock gate", clock_gate_colour, "gate"),
            ("clock trunk wire", trunk_wire_colour, "trunk")]

# entries flow left to right and wrap at the picture edge
column, row = margin, plot + 6
for text, colour, style in entries:
    words = text_region(text, 11)
    span  = 22 + math.ceil(words.bbox().width() / pitch) + 22
    if column + span > width - margin:
        column, row = margin, row + 22
    swatch = pixel_box(column, row, 14, 14)
    if style == "cell":
        paint(pya.Region(swatch), colour)
    elif style == "macro":
        paint(pya.Region(swatch), 0xffffff)
        paint(pya.Region(swatch) - pya.Region(swatch.enlarged(-2 * pitch, -2 * pitch)), colour)
    elif style == "buffer":
        marker(swatch.center(), colour, 1)
    elif style == "gate":
        marker(swatch.center(), colour, 3)
    else:
        paint(pya.Region(pixel_box(column, row + 6, 14, 1)), colour)
    paint(words.moved(pya.Vector(pixel_box(column + 20, row + 1, 1, 12).p1)), 0x202020)
    column += span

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
if size > 250 * 1024:
    os.remove(png_path)
    fail(f"{png_path} is {size // 1024} kB, more than 250 kB, removed")
