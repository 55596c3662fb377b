"""Layout picture of a level's final GDS, metal layers only."""

import sys

import klayout.db as db
import klayout.lay as lay

# Metal layers of the kit's GDS map, lowest first, with their colours
METALS = [
    ("M1", 19, 0x0000FF),
    ("M2", 20, 0xFF00FF),
    ("M3", 30, 0x00C000),
    ("M4", 40, 0xFF8000),
    ("M5", 50, 0x00C0C0),
    ("M6", 60, 0xC00000),
    ("M7", 70, 0x8000FF),
    ("M8", 80, 0x808000),
    ("M9", 90, 0x404040),
]

gds_file, picture, top_layer = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_file)
print(f"gds_picture: read {gds_file}, top cell {layout.top_cells()[0].name}")

# Show the metals up to the given one, the higher ones fainter
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.show_layout(layout, True)
view.clear_layers()
names = [name for name, _, _ in METALS]
last = names.index(top_layer)
for position, (name, number, colour) in enumerate(METALS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2 if position <= last else 5
    properties.visible = position <= last + 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"gds_picture: wrote {picture}")
