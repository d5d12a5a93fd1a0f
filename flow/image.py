import os
import klayout.db as db
import klayout.lay as lay

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()
top.shapes(layout.find_layer(db.LayerInfo(31, 0, "OUTLINE"))).clear()
top.flatten(-1, True)
for layer in layout.layer_indexes():
    if layout.get_info(layer).name.endswith("LABEL"):
        layout.clear_layer(layer)

# VIEW
# Cells are grey, the SRAMs show as their blue M4 obstruction, and the M5 and
# M6 straps are drawn as thin frames so that the placement stays visible.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
styles = {"OUTLINE": ("#b0b0b0", "#606060", 0), "M4": ("#4070d0", "#2040a0", 0),
          "M5": ("#ffffff", "#70a070", 1), "M6": ("#ffffff", "#c09060", 1)}
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in styles
    if name in styles:
        fill, frame, pattern = styles[name]
        layer.fill_color = int(fill[1:], 16)
        layer.frame_color = int(frame[1:], 16)
        layer.dither_pattern = pattern
        layer.width = 1

view.zoom_fit()
box = top.bbox()
width = 1600
view.save_image(os.environ["PNG_FILE"], width, int(width * box.height() / box.width()) + 40)
