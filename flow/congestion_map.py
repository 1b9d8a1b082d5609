"""Map of the gcell edges that the global routes fill past their adjusted capacity."""

import argparse
import re
from collections import Counter

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--congestion", required=True, help="congestion report of the global routes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for match in re.finditer(r"- \S+ fakeram7_256x256 \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    macros.append((int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
if not macros:
    raise SystemExit("congestion_map: no macro in the layout")

# each violation gives its kind, its usage over capacity and its box
report = open(args.congestion).read()
edges = []
for block in report.split("violation type:")[1:]:
    kind = block.split()[0]
    usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not (usage and box):
        raise SystemExit(f"congestion_map: cannot read a violation: {block[:80]!r}")
    edges.append((kind, int(usage.group(2)) - int(usage.group(1)), [float(value) for value in box.groups()]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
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

# a gcell is half a micron, so each is drawn 3 um wide to show at this scale
for kind, over, (x0, y0, x1, y1) in edges:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    top.shapes(marker).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.cellview(index).cell = top
for layer, colour in ((outline, 0x000000), (macro_layer, 0x8080a0), (marker, 0xe00000)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 900, 240)

kinds = Counter(kind for kind, _, _ in edges)
bands = Counter("south band" if box[1] < macros[0][1] else "north band" if box[1] > macros[0][1] + 84.0
                else "macro row" for _, _, box in edges)
print(f"congestion_map: {len(edges)} gcell edges over their adjusted capacity, by at most "
      f"{max((over for _, over, _ in edges), default=0)} tracks; {dict(kinds)}; {dict(bands)}")
