"""Layout picture of a placed level, cells coloured by their unit."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0,
           0xF032E6, 0xBCF60C, 0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0xAAFFC3]

# Read the DEF with the technology, cell and macro LEFs
def_file, picture, *lef_files = sys.argv[1:]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = 1
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Sort every instance into its unit, macros apart, taps left out
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placed")
layers = {}
boxes = {}
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name.startswith("TAPCELL"):
        continue
    name = str(instance.property(1) or "")
    if cell_name.startswith("VIA"):
        continue
    if "_ASAP7_75t_" not in cell_name:
        unit = "macro"
    elif "/" in name:
        unit = re.sub(r"^g_\w+\[\d+\]\.", "", name.split("/")[0])
    else:
        unit = "top level"
    if unit not in layers:
        layers[unit] = picture_layout.layer(len(layers) + 1, 0, unit)
    box = instance.bbox()
    if box.empty() or box.left < top.bbox().left:
        continue
    canvas.shapes(layers[unit]).insert(box)
    boxes.setdefault(unit, []).append(box)

# Outline the die and mark the signal pins (the supply pins are whole straps)
outline = picture_layout.layer(100, 0, "die")
canvas.shapes(outline).insert(top.bbox())
pin_layer = picture_layout.layer(101, 0, "pins")
for layer_index in placed.layer_indexes():
    if placed.get_info(layer_index).name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            if shape.bbox().width() < 1 / placed.dbu:
                canvas.shapes(pin_layer).insert(shape.bbox().enlarged(100, 800))

# Label each unit at the middle of its cells
labels = picture_layout.layer(102, 0, "labels")
for unit, unit_boxes in boxes.items():
    x = sorted(box.center().x for box in unit_boxes)[len(unit_boxes) // 2]
    y = sorted(box.center().y for box in unit_boxes)[len(unit_boxes) // 2]
    canvas.shapes(labels).insert(db.Text(unit, db.Trans(x, y)))

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
index = view.show_layout(picture_layout, True)
view.clear_layers()
for number, unit in enumerate(sorted(layers)):
    properties = lay.LayerPropertiesNode()
    info = picture_layout.get_info(layers[unit])
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    colour = 0x606060 if unit == "macro" else COLOURS[number % len(COLOURS)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
for source, colour in (("100/0", 0x000000), ("101/0", 0x000000), ("102/0", 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)
print(f"picture: wrote {picture}, units {', '.join(sorted(layers))}")
