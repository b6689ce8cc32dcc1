import pya

# DESIGN
# def_file, lef_files (colon separated) and image come from -rd.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split(":")
options.lefdef_config.read_lef_with_def = False
# The lane abstract names a foreign cell that has no GDS here, so its
# outline comes from the LEF.
options.lefdef_config.macro_resolution_mode = 1
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# PICTURE LAYERS
# Die outline, lanes, standard cells and the M8/M9 mesh, drawn as boxes.
picture = pya.Layout()
picture.dbu = design.dbu
cell = picture.create_cell(top.name)
styles = [
    ("outline", 0x000000, 0x000000, 1),
    ("lane", 0x9ab8d8, 0x2a4a78, 0),
    ("cell", 0xd87a3a, 0xd87a3a, 0),
    ("M8", 0x6aa84f, 0x6aa84f, 9),
    ("M9", 0x8e5aa8, 0x8e5aa8, 9),
]
layers = {}
for number, (name, fill, frame, dither) in enumerate(styles):
    layers[name] = picture.layer(number, 0, name)

cell.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name == "ufr_lane":
        cell.shapes(layers["lane"]).insert(instance.bbox())
    elif "_ASAP7_75t_" in name:
        cell.shapes(layers["cell"]).insert(instance.bbox())
for metal in ("M8", "M9"):
    source = design.find_layer(pya.LayerInfo(metal))
    if source is not None:
        cell.shapes(layers[metal]).insert(top.shapes(source))

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, (name, fill, frame, dither) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.transparent = name in ("M8", "M9")
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1000)
