"""Picture of the block with the cells of a change, or the spare cells, marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="listing of the cells: name, master, x and y in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# the macros from the components, with the outline of their view (33.25 by 84 um)
macros = []
for match in re.finditer(r"- \S+ fakeram7_256x256 \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    x, y, orient = int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)
    macros.append((x, y, orient))
if not macros:
    raise SystemExit("eco_image: no macro in the layout")

cells = []
for line in open(args.cells):
    name, master, x, y = line.split()
    cells.append((name, float(x), float(y)))
if not cells:
    raise SystemExit("eco_image: the listing of cells is empty")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bfe")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker = layout.layer(3, 0)
edge = 0.6
for box in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
            (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    top.shapes(outline).insert(db.DBox(*box))
for x, y, orient in macros:
    width, height = (84.0, 33.25) if orient in ("E", "W", "FE", "FW") else (33.25, 84.0)
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
for name, x, y in cells:
    top.shapes(marker).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.cellview(index).cell = top
for layer, colour, pattern in ((outline, 0x000000, 0), (macro_layer, 0x8080a0, 0), (marker, 0xe00000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 900, 240)
print(f"eco_image: {len(cells)} cells marked")
