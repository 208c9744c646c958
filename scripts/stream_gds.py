# ======================================================================
#  stream_gds.py             GDS stream of the final DEF (KLayout)
# ======================================================================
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
    def_path = in_def
    gds_path = out_file
except NameError:
    fail("in_def and out_file must be given with -rd")
design = globals().get("design_name", "dwm_top")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros   = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34"]
lefs     = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs    += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs    += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
gds      = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
gds     += [os.path.join(platform, "gds", f"{macro}.gds") for macro in macros
            if os.path.exists(os.path.join(platform, "gds", f"{macro}.gds"))]

# The fake memories carry no layout in the platform and stay empty.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

for path in [def_path] + lefs + gds:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------
#  DEF with technology and cell LEFs
# ----------------------------------------------------------------------

# The platform .lyt names its LEF files relative to the DEF folder, and
# a LEF that is not found there is skipped without an error, which
# drops every LEF via from the stream. The LEF list is therefore set
# here with absolute paths and nothing is picked up beside the DEF.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config  = options.lefdef_config
config.lef_files             = lefs
config.read_lef_with_def     = False
config.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(design):
    fail(f"no cell {design} in {def_path}")
top_index = layout.cell(design).cell_index()
print(f"[INFO] DEF {def_path} read, dbu {layout.dbu}")

# ----------------------------------------------------------------------
#  Cell layouts
# ----------------------------------------------------------------------

# Only the via cells and DEF fill keep their DEF geometry. Every other
# cell is cleared so that the GDS below replaces its LEF abstract.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for path in gds:
    print(f"[INFO] merging {path}")
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------

errors = 0
for cell in stream.each_cell():
    if not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"[WARNING] macro {cell.name} has no layout and is left empty")
    else:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    fail(f"{errors} cells without layout or orphaned, no stream written")

# ----------------------------------------------------------------------
#  Stream
# ----------------------------------------------------------------------

stream.write(gds_path)
print(f"[INFO] {gds_path} written")

# ----------------------------------------------------------------------
#  Vias in the stream
# ----------------------------------------------------------------------

# A via the reader cannot resolve is dropped with no more than a
# warning. Every via named in the DEF routing must therefore have its
# cell in the stream, and the via layers V1 to V9 must hold shapes
# above the cell level.
with open(lefs[0]) as stream_file:
    via_names = {line.split()[1] for line in stream_file if line.startswith("VIA ")}
with open(def_path) as stream_file:
    def_text = stream_file.read()
vias_section = re.search(r"^VIAS .*?^END VIAS", def_text, re.M | re.S)
if vias_section:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", vias_section.group(0), re.M))
used = set(re.findall(r"\)\s+(" + "|".join(map(re.escape, via_names)) + r")(?=[\s;])", def_text))
del def_text

check = pya.Layout()
check.read(gds_path)
check_top = check.cell(design)
missing = sorted(name for name in used if not check.has_cell(f"VIA_{name}"))
for name in missing:
    print(f"[ERROR] via {name} of the DEF is missing from the stream")
print(f"[INFO] {len(used) - len(missing)} of {len(used)} vias of the DEF routing in the stream")

total = 0
for number in (21, 25, 35, 45, 55, 65, 75, 85, 95):
    index = check.find_layer(number, 0)
    if index is None:
        continue
    shapes = check_top.begin_shapes_rec(index)
    shapes.unselect_cells("*_ASAP7_75t_*")
    shapes.unselect_cells("fake*")
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    print(f"[INFO] via layer {number}/0: {count} shapes")
    total += count

if missing or total == 0:
    os.remove(gds_path)
    fail(f"vias lost in {gds_path}, stream removed")
print(f"[INFO] {total} via shapes in the routing")
