# Picture of the routed layout: klayout -zz -rd def_file=DEF -rd png_file=PNG -r flow/picture.py
# The top's reserved M7 bands (green) are drawn under the block's own M7
# wires (orange), so a wire in a band would show. Lower metals are grey and
# the memories are framed in blue.

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["R", "L", "SL"]
# The design's own SRAMs, as make passes them, else the block's
memories = os.environ.get("MEMORY_MASTERS", "").split() or ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
lef_files += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_blockages = True
options.lefdef_config.blockages_suffix = ".BLK"
options.lefdef_config.blockages_datatype = 4

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Flat copy of what is drawn
# Layers are drawn in the order of their numbers, the highest on top, so the
# cell outlines go to layer 1 and the M7 keep-outs to 69, just below M7.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
for number in [20, 30, 40, 50, 60, 70]:
    canvas.shapes(picture.layer(number, 0)).insert(top.shapes(layout.find_layer(number, 0)))
keepouts = layout.find_layer(70, 4)
if keepouts is None or top.shapes(keepouts).is_empty():
    raise SystemExit(f"{def_file}: no M7 keep-outs to draw")
canvas.shapes(picture.layer(69, 0)).insert(top.shapes(keepouts))
cells = picture.layer(1, 0)
macros = picture.layer(237, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in memories:
        canvas.shapes(macros).insert(instance.bbox())
    elif not name.startswith(("VIA", "FILLER", "TAPCELL")):
        canvas.shapes(cells).insert(instance.bbox())
canvas.shapes(picture.layer(235, 0)).insert(top.bbox())

# Colours: fill, frame, dither pattern (0 solid, 1 hollow), frame width
styles = {
    (1, 0): (0xe4e4e4, 0xe4e4e4, 0, 1),
    (20, 0): (0xe8e8e8, 0xe8e8e8, 0, 1),
    (30, 0): (0xe8e8e8, 0xe8e8e8, 0, 1),
    (40, 0): (0xe0e0e0, 0xe0e0e0, 0, 1),
    (50, 0): (0xe0e0e0, 0xe0e0e0, 0, 1),
    (60, 0): (0xd8d0e0, 0xd8d0e0, 0, 1),
    (69, 0): (0x30b050, 0x30b050, 0, 1),
    (70, 0): (0xd05000, 0xd05000, 0, 1),
    (235, 0): (0xffffff, 0x000000, 1, 2),
    (237, 0): (0x1030a0, 0x1030a0, 1, 3),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(picture, True)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame, dither, width = styles[(properties.source_layer, properties.source_datatype)]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1080)
print(f"wrote {png_file}")
