# ======================================================================
#  floorplan_image.py        PNG of the placed floorplan (KLayout)
# ======================================================================
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x34.lef",
)]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = True
# Cell sizes from the LEF files, since the abstracts carry no outline
sizes = {}
for lef in lefs[1:]:
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------
#  Boxes by kind
# ----------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("floorplan")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(
    ("die", "cell", "flop", "macro", "pin"))}

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "VIA")):
        continue
    if name not in sizes:
        continue
    kind = "macro" if name.startswith("fake") else "flop" if name.startswith(("SDFH", "DFFH")) else "cell"
    width, height = sizes[name]
    outline = pya.DBox(0, 0, width, height).to_itype(source.dbu)
    canvas.shapes(layers[kind]).insert(outline.transformed(instance.cplx_trans))

die = top.bbox()
corners = [pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom),
           pya.Point(die.right, die.top), pya.Point(die.left, die.top), pya.Point(die.left, die.bottom)]
canvas.shapes(layers["die"]).insert(pya.Path(corners, int(0.4 / source.dbu)))
for index in source.layer_indexes():
    if source.get_info(index).name == "M5.PIN":
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(0, int(1.2 / source.dbu)))

# ----------------------------------------------------------------------
#  Rendering
# ----------------------------------------------------------------------

styles = {
    "die":   (0x000000, 0x000000, 0),
    "cell":  (0x9db4d6, 0x9db4d6, 0),
    "flop":  (0x3a6fb0, 0x3a6fb0, 0),
    "macro": (0xe8c170, 0x8a6420, 0),
    "pin":   (0xd03030, 0xd03030, 0),
}
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, index in layers.items():
    fill, frame, pattern = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 470)
