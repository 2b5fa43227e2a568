"""Draws the eco slice from its GDS with each spare gate that the change uses marked by a red box."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True, help="the used spares, one a line, the spare's name third")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# used spares, and their places from the DEF's components
with open(args.spares) as handle:
    used = {line.split()[2] for line in handle if line.strip() and not line.startswith("#")}
units = 1000
gates = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match and match.group(1) in used:
            gates.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
if len(gates) != len(used):
    raise SystemExit(f"eco2_picture: {len(gates)} of the {len(used)} used spares found in {args.def_file}")

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# marks 2 um wide around each gate's origin, on a layer of their own
mark_layer = layout.layer(db.LayerInfo(1000, 0, "eco"))
half = 1.0
for name, x, y in gates:
    top.shapes(mark_layer).insert(db.DBox(x - half, y - half, x + half, y + half))
view.add_missing_layers()

# only the upper routing layers, so the marks stand out over the rows
shown = {40: 0x305080, 50: 0x406040, 60: 0x604060}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer == 1000:
        node.fill_color = 0xFF2020
        node.frame_color = 0xFF2020
        node.dither_pattern = 0
        node.width = 2
    elif node.source_layer in shown and node.source_datatype == 0:
        node.fill_color = shown[node.source_layer]
        node.frame_color = shown[node.source_layer]
        node.dither_pattern = 0
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"eco2_picture: {len(gates)} gates marked in {args.out}")
