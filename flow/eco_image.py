"""Picture of the block with the cells of a change, or the spare cells, marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="listing of the cells: name, master, x and y in um")
parser.add_argument("--nets", help="listing of the nets whose wires are drawn, one a line")
parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="area drawn, in um")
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

# wire segments of the listed nets, centre lines from the routing, and in a
# window the other signal wires beside them
segments = []
others = []
if args.nets:
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    block = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in block.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in wanted and args.window is None:
            continue
        found = []
        for match in re.finditer(r"\( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)", entry):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            found.append((x1 / units, y1 / units, x2 / units, y2 / units))
        if name in wanted:
            wanted.discard(name)
            segments += found
        else:
            x1, y1, x2, y2 = args.window
            others += [s for s in found if max(s[0], s[2]) >= x1 and min(s[0], s[2]) <= x2
                       and max(s[1], s[3]) >= y1 and min(s[1], s[3]) <= y2]
    if wanted:
        raise SystemExit(f"eco_image: {len(wanted)} listed nets are not in the layout, such as {sorted(wanted)[0]}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bfe")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker = layout.layer(3, 0)
wire = layout.layer(4, 0)
other = layout.layer(5, 0)
edge = 0.6
for box in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
            (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    top.shapes(outline).insert(db.DBox(*box))
for x, y, orient in macros:
    width, height = (84.0, 33.25) if orient in ("E", "W", "FE", "FW") else (33.25, 84.0)
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
size = 1.5 if args.window is None else 0.3
for name, x, y in cells:
    top.shapes(marker).insert(db.DBox(x - size, y - size, x + size, y + size))
width = 0.6 if args.window is None else 0.08
for x1, y1, x2, y2 in others:
    top.shapes(other).insert(db.DBox(min(x1, x2) - 0.02, min(y1, y2) - 0.02, max(x1, x2) + 0.02, max(y1, y2) + 0.02))
for x1, y1, x2, y2 in segments:
    top.shapes(wire).insert(db.DBox(min(x1, x2) - width, min(y1, y2) - width, max(x1, x2) + width, max(y1, y2) + width))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.cellview(index).cell = top
for layer, colour, pattern in ((outline, 0x000000, 0), (macro_layer, 0x8080a0, 0), (other, 0xc8c8c8, 0),
                               (marker, 0xe00000, 0), (wire, 0x0050e0, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if args.window is None:
    view.zoom_fit()
    view.save_image(args.out, 900, 240)
else:
    view.zoom_box(db.DBox(*args.window))
    width_um, height_um = args.window[2] - args.window[0], args.window[3] - args.window[1]
    view.save_image(args.out, 900, max(100, int(900 * height_um / width_um)))
print(f"eco_image: {len(cells)} cells marked, {len(segments)} wire segments drawn, {len(others)} others beside them")
