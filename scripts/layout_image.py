# ======================================================================
#  layout_image.py           PNG of the routed layout (KLayout)
# ======================================================================
import math
import os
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
    def_path = def_file
    png_path = png_file
except NameError:
    fail("def_file and png_file must be given with -rd")

# A placed DEF has no signal wires and fails below unless this is set.
allow_unrouted = globals().get("allow_unrouted", "0") == "1"

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macro_lefs = [os.path.join(platform, f"{name}.lef") for name in
              ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34")]
cell_lefs  = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in "LR"]
lefs       = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + cell_lefs + macro_lefs

for path in [def_path] + lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------
#  Cell sizes from the LEF files
# ----------------------------------------------------------------------

# Instance outlines come from the SIZE statement of each LEF macro.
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
#  DEF with technology and cell LEFs
# ----------------------------------------------------------------------

# Wires and special wires go to separate datatypes. Without a map the
# reader puts both on one layer, and the power rails on M1 and M2 then
# fill the whole core. Every other purpose is mapped as well, because
# the reader warns about each unmapped one, even when it is switched off.
metals  = [f"M{number}" for number in range(1, 10)]
mapping = ["OUTLINE : 100/0"]
for number, metal in enumerate(metals, 1):
    mapping += [f"{metal} : {number}/0", f"{metal}.SPECIAL : {number}/10",
                f"{metal}.PIN : {number}/11", f"{metal}.LABEL : {number}/12",
                f"{metal}.VIA : {number}/13", f"V{number}.VIA : {number}/14",
                f"V{number} : {number}/15"]

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files              = lefs
config.read_lef_with_def      = False
config.paths_relative_to_cwd  = True
config.layer_map              = pya.LayerMap.from_string("\n".join(mapping))
config.create_other_layers    = False
config.special_routing_suffix = ".SPECIAL"
config.via_geometry_suffix    = ".VIA"
config.produce_cell_outlines  = True

source = pya.Layout()
try:
    source.read(def_path, options)
except RuntimeError as error:
    fail(f"cannot read {def_path}: {error}")
top = source.top_cell()
if top is None:
    fail(f"no top cell in {def_path}")
dbu = source.dbu

outline = source.find_layer(100, 0)
die = top.bbox_per_layer(outline) if outline is not None else pya.Box()
if die.empty():
    die = top.bbox()
if die.empty():
    fail(f"{def_path} has no die area")
print(f"[INFO] {top.name} read from {def_path}, die {die.to_dtype(dbu)}")


def metal_layer(metal, datatype):
    return source.find_layer(metals.index(metal) + 1, datatype)

# ----------------------------------------------------------------------
#  Routing by layer group
# ----------------------------------------------------------------------

# The few wires on M1, M8 and M9 join the nearest group.
groups = [
    ("M2-M3", ["M1", "M2", "M3"],       0x2f6fd0),
    ("M4-M5", ["M4", "M5"],             0x1f9e5a),
    ("M6-M7", ["M6", "M7", "M8", "M9"], 0xd0342c),
]

wires = {}
total = 0
for name, layers, colour in groups:
    wires[name] = pya.Region()
    count = 0
    for metal in layers:
        index = metal_layer(metal, 0)
        if index is not None:
            wires[name].insert(top.shapes(index))
            count += top.shapes(index).size()
    print(f"[INFO] {name}: {count} wire shapes")
    total += count

if total == 0 and not allow_unrouted:
    fail(f"{def_path} has no signal routing")

# The followpin rails on M1 and M2 are left out, as they cover the core.
power = pya.Region()
for metal in ("M5", "M6", "M7", "M8", "M9"):
    index = metal_layer(metal, 10)
    if index is not None:
        power.insert(top.shapes(index))

# ----------------------------------------------------------------------
#  Pixel grid
# ----------------------------------------------------------------------

# The die is fitted into 1200 x 620 pixels with a margin of 12, on a
# whole number of database units per pixel.
max_width, max_height, margin = 1200, 620, 12
pitch  = math.ceil(max(die.width() / (max_width - 2 * margin),
                       die.height() / (max_height - 2 * margin)))
width  = math.ceil(die.width() / pitch) + 2 * margin
height = math.ceil(die.height() / pitch) + 2 * margin
origin = pya.Point(die.left - (width * pitch - die.width()) // 2,
                   die.bottom - (height * pitch - die.height()) // 2)
frame  = pya.Box(origin, origin + pya.Vector(width * pitch, height * pitch))
print(f"[INFO] {width} x {height} pixels, {pitch * dbu:.3f} um per pixel")

# ----------------------------------------------------------------------
#  Cells and macros
# ----------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("layout")
kinds  = ("power", "macro", "macro_edge", "die")
shapes = {kind: canvas.shapes(picture.layer(number, 0)) for number, kind in enumerate(kinds)}
cells  = pya.Region()

unknown = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name in macro_sizes:
        box = pya.DBox(0, 0, *macro_sizes[name]).to_itype(dbu).transformed(instance.cplx_trans)
        shapes["macro"].insert(box)
        shapes["macro_edge"].insert(box)
    elif name in cell_sizes:
        cells.insert(pya.DBox(0, 0, *cell_sizes[name]).to_itype(dbu).transformed(instance.cplx_trans))
    elif not name.startswith("VIA"):
        unknown.add(name)
for name in sorted(unknown):
    print(f"[WARNING] no LEF size for {name}, instances left out")
print(f"[INFO] {shapes['macro'].size()} macros, {cells.count()} standard cells")

shapes["power"].insert(power)
shapes["die"].insert(die)

# ----------------------------------------------------------------------
#  Straps, macros and edges (LayoutView)
# ----------------------------------------------------------------------

# fill, frame, dither pattern (0 solid, 1 hollow), line width
styles = {
    "power":      (0xebebeb, 0xebebeb, 0, 1),
    "macro":      (0xf2d7a0, 0xf2d7a0, 0, 1),
    "macro_edge": (0x8a5a12, 0x8a5a12, 1, 2),
    "die":        (0x202020, 0x202020, 1, 2),
}
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, kind in enumerate(kinds):
    fill, edge, pattern, line = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source         = f"{number}/0"
    properties.fill_color     = fill
    properties.frame_color    = edge
    properties.dither_pattern = pattern
    properties.width          = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()


def render(visible):
    node = view.begin_layers()
    while not node.at_end():
        node.current().visible = kinds[node.current().source_layer] in visible
        node.next()
    return view.get_pixels_with_options(width, height, 1, 1, 0, frame.to_dtype(dbu))

# Edges are drawn in a second pass and patched over the routing, so
# that dense wiring never hides a macro or the die boundary.
image = render({"power", "macro"})
edges = render({"macro_edge", "die"})
blank = pya.PixelBuffer(width, height)
blank.fill(0xffffffff)
edges = blank.diff(edges)

# ----------------------------------------------------------------------
#  Cell and wire density
# ----------------------------------------------------------------------

# LayoutView has no blending between layers, and at this scale every
# pixel holds several tracks. The covered area is therefore rasterized
# here on bins of a few pixels and blended over the picture, in steps
# of 1/8 to keep the PNG small. Each routing group has two main layers,
# and at full track use each is about half covered, so full use is
# close to the bin area.
# region, colour, opacity, bin size in pixels
overlays = [(cells, 0x8ea3c2, 0.35, 4)]
overlays += [(wires[name], colour, 0.85, 3) for name, layers, colour in groups]
levels = 8

rasters = []
for region, colour, opacity, size in overlays:
    if region.is_empty():
        continue
    columns, rows = math.ceil(width / size), math.ceil(height / size)
    coverage = region.rasterize(origin, pya.Vector(pitch * size, pitch * size), columns, rows)
    area = float(pitch * size) ** 2
    alphas = [[opacity * math.ceil(levels * math.sqrt(min(1.0, value / area))) / levels
               for value in values] for values in coverage]
    rgb = ((colour >> 16) & 255, (colour >> 8) & 255, colour & 255)
    rasters.append((alphas, size, rgb))

for row in range(height):
    line = height - 1 - row
    for column in range(width):
        pixel = image.pixel(column, line)
        red, green, blue = (pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255
        changed = False
        for alphas, size, (layer_red, layer_green, layer_blue) in rasters:
            alpha = alphas[row // size][column // size]
            if alpha == 0.0:
                continue
            red   += (layer_red   - red)   * alpha
            green += (layer_green - green) * alpha
            blue  += (layer_blue  - blue)  * alpha
            changed = True
        if changed:
            image.set_pixel(column, line, 0xff000000 | int(red) << 16 | int(green) << 8 | int(blue))

image.patch(edges)

# ----------------------------------------------------------------------
#  PNG
# ----------------------------------------------------------------------

image.write_png(png_path)
if not os.path.isfile(png_path) or os.path.getsize(png_path) == 0:
    fail(f"{png_path} not written")
size = os.path.getsize(png_path)
print(f"[INFO] {png_path} written, {width} x {height} pixels, {size // 1024} kB")
if size > 400 * 1024:
    os.remove(png_path)
    fail(f"{png_path} is {size // 1024} kB, more than 400 kB, removed")
