import os
import pya

def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_PNG"]
lef_files = os.environ["IMAGE_LEFS"].split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines, macro bodies and the supply straps; signal wires come later with routing
shown = {
    "OUTLINE": ("#505050", 1),
    "M4.OBS": ("#d8b070", 0),
    "M5": ("#5070c0", 1),
    "M6": ("#40a040", 1),
    "M7": ("#c04040", 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    style = shown.get(properties.source_name)
    properties.visible = style is not None
    if style:
        colour = int(style[0][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = style[1]
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
view.save_image(image_file, width, int(width * box.height() / box.width()))
