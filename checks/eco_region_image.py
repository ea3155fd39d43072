import os
import pya

def_file = os.environ["IMAGE_DEF"]
image_file = os.environ["IMAGE_PNG"]
lef_files = os.environ["IMAGE_LEFS"].split()
boxes_file = os.environ["IMAGE_BOXES"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()

# LAYERS
# Cell outlines, macros and routing in pale colours, so that the new cells stand out
shown = {
    "OUTLINE": ("#a0a0a0", 1),
    "M4.OBS": ("#f0e4c8", 0),
    "M2": ("#dde6f4", 0),
    "M3": ("#dcefdc", 0),
    "M4": ("#f2e6cc", 0),
    "M5": ("#d8d8f4", 0),
    "M6": ("#d4ecd4", 0),
    "M7": ("#f4d4d4", 0),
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

# NEW CELLS
region = None
outlines = {}
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        box = pya.DBox(*[float(value) for value in fields[1:5]])
        if fields[0] == "region":
            region = box
        else:
            outlines.setdefault(fields[0], []).append(box)


def add_layer(number, name, colour):
    index = layout.layer(pya.LayerInfo(1000 + number, 0, name))
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    return top.shapes(index)


# Legend in a white band above the region, its letters as large as the region's width allows
labels = [f"{group} ({len(outlines[group])})" for group in sorted(outlines)]
needed = 1.0 + sum(3.5 + 0.75 * len(label) for label in labels)
letter = min(region.height() / 40.0, region.width() / needed)
band = pya.DBox(region.left, region.top, region.right, region.top + 2.2 * letter)
# Twelve distinct colours, so that no two of the ECO's groups share one
palette = [0xe0301e, 0x1f6fd0, 0x109020, 0xc020b0, 0xf08000, 0x009898, 0x7030e0, 0x909000,
           0x000000, 0x8b4513, 0xff69b4, 0x00c0ff]
for number, group in enumerate(sorted(outlines)):
    shapes = add_layer(number, "new " + group, palette[number % len(palette)])
    for box in outlines[group]:
        shapes.insert(box)

# The band covers whatever lies above the region, and the legend goes over the band
add_layer(100, "legend", 0xffffff).insert(band)
generator = pya.TextGenerator.default_generator()
x = region.left + letter
for number, label in enumerate(labels):
    shapes = add_layer(101 + number, "legend " + label, palette[number % len(palette)])
    shapes.insert(pya.DBox(x, band.bottom + 0.6 * letter, x + letter, band.bottom + 1.6 * letter))
    text = generator.text(label, layout.dbu, letter / 0.8)
    text.move(pya.Point(round((x + 1.5 * letter) / layout.dbu), round((band.bottom + 0.6 * letter) / layout.dbu)))
    shapes.insert(text)
    x += (3.5 + 0.75 * len(label)) * letter

picture = region + band
view.zoom_box(picture)
width = 2000
view.save_image(image_file, width, int(width * picture.height() / picture.width()))
