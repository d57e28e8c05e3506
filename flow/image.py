import re

import klayout.db as db
import klayout.lay as lay

# KLAYOUT BATCH VARIABLES
def_file = globals()["def_file"]
image_file = globals()["image_file"]
lef_files = globals()["lef_files"].split()

# SIZES AND PLACEMENTS
# The picture is drawn from the LEF sizes and the DEF placements alone, since
# the DEF's own layers are mostly rails and supply mesh. A DEF point is the
# lower left corner of the placed box in every orientation.
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        pattern = r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for macro, width, height in re.findall(pattern, handle.read(), re.S | re.M):
            sizes[macro] = (float(width), float(height))

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]
blockages = text[text.index("BLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = {kind: picture.layer(number, 0) for number, kind in
          enumerate(("die", "cells", "taps", "macros", "blockages", "pins"), start=1)}


def add(kind, x0, y0, x1, y1):
    canvas.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))


add("die", *die)
placement = r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)"
for master, x, y in re.findall(placement, components, re.M):
    width, height = sizes[master]
    x0, y0 = float(x) / units, float(y) / units
    kind = "macros" if master.startswith("fake") else "taps" if master.startswith("TAPCELL") else "cells"
    add(kind, x0, y0, x0 + width, y0 + height)

for x0, y0, x1, y1 in re.findall(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
    add("blockages", *(float(value) / units for value in (x0, y0, x1, y1)))

# Pins are drawn larger than they are, so they show at this scale.
for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
    x, y = float(x) / units, float(y) / units
    add("pins", x - 0.6, y - 0.6, x + 0.6, y + 0.6)

# STYLE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": (0x000000, 1),
    "taps": (0xc0c0c0, 0),
    "cells": (0x4a90d9, 0),
    "macros": (0x6a3d9a, 0),
    "blockages": (0x33a02c, 5),
    "pins": (0xe31a1c, 0),
}
for kind, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 3000, 700)
