# Picture of the top after the ECO, with the new cells and the spares marked
#
# Run as: klayout -zz -rd gds=LAYOUT.gds -rd lyp=LAYERS.lyp -rd layout_def=LAYOUT.def -rd cells=CELLS.txt
#   -rd spares=PREFIX -rd out=PICTURE.png -rd width=1600 -r flow/eco_picture.py

import re

import pya

# Find the places of the added cells in the DEF
added = set()
with open(cells) as listing:
    for line in listing:
        words = line.split()
        if len(words) >= 2 and words[0] == "added":
            added.add(words[1])
places = {}
with open(layout_def) as layout:
    text = layout.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    name = match.group(1).replace("\\", "")
    if name in added:
        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)

# Draw a square marker on a layer of its own for each kind
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)

# Grey out the layout so that the markers stand out
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.fill_color = 0xd8d8d8
    properties.frame_color = 0xc8c8c8
    view.set_layer_properties(node, properties)
    node.next()

layout = view.cellview(index).layout()
top = view.cellview(index).cell
size = 24.0
kinds = {"new": (1000, "#e00000"), "spare": (1001, "#0050ff")}
counts = {}
for kind, (number, colour) in kinds.items():
    layer = layout.layer(number, 0)
    counts[kind] = 0
    for name, (x, y) in places.items():
        if (kind == "spare") != name.startswith(spares):
            continue
        top.shapes(layer).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        counts[kind] += 1
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}, {counts['new']} new cells in red, {counts['spare']} spares in blue")
