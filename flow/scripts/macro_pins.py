"""Pin layout of a macro that ships no GDS."""

import sys

import klayout.db as db

lyt, macro_lef, out_gds = sys.argv[1:4]

# Read the macro's LEF through the kit's layer map
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = []
source = db.Layout()
source.read(macro_lef, options)

# Draw every pin shape on its metal. The map puts pins on datatype 251 and
# the metal itself on datatype 0, which is what the DRC deck reads.
layout = db.Layout()
layout.dbu = source.dbu
for macro in source.each_cell():
    cell = layout.create_cell(macro.name)
    pins = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        metal = layout.layer(db.LayerInfo(info.layer, 0))
        cell.shapes(metal).insert(macro.shapes(index))
        pins += macro.shapes(index).size()
    print(f"macro_pins: {macro.name}, {pins} pin shapes")
    if pins == 0:
        sys.exit(f"macro_pins: {macro.name} has no pin shapes in {macro_lef}")
if layout.cells() == 0:
    sys.exit(f"macro_pins: no macro in {macro_lef}")
layout.write(out_gds)
print(f"macro_pins: wrote {out_gds}")
