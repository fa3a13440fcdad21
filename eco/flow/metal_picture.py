# Picture of the change's part of the strip, the spares that it takes in blue and its new wires in red
#
# Run as: klayout -zz -rd gds=NEW.gds -rd old_gds=OLD.gds -rd lyp=LAYERS.lyp -rd layout_def=NEW.def
#   -rd mapping=MAPPING.txt -rd out=PICTURE.png -rd width=1600 -r flow/metal_picture.py

import re

import pya

# Places of the spares that the mapping names
used = set()
with open(mapping) as table:
    for line in table:
        words = line.split()
        if len(words) > 2 and words[2].startswith("spare_"):
            used.add(words[2])
with open(layout_def) as layout:
    text = layout.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    if match.group(1) in used:
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Find the new wires: the top's own shapes and vias on Metal1 to Metal4 that release 1.1 lacks
old = pya.Layout()
old.read(old_gds)
old_top = old.top_cell()
added = pya.Region()
for number in (8, 19, 10, 29, 30, 49, 50):
    regions = []
    for source, cell in ((layout, top), (old, old_top)):
        region = pya.Region()
        found = source.find_layer(number, 0)
        if found is not None:
            shapes = pya.RecursiveShapeIterator(source, cell, found)
            shapes.max_depth = 1
            shapes.unselect_all_cells()
            shapes.select_cells([c.cell_index() for c in source.each_cell()
                                 if c.cell_index() == cell.cell_index() or c.name.startswith("VIA_")])
            region.insert(shapes)
        regions.append(region.merged())
    added += regions[0] - regions[1]

# Grey out the layout so that the markers stand out
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.fill_color = 0xe0e0e0
    properties.frame_color = 0xd0d0d0
    view.set_layer_properties(node, properties)
    node.next()

wire_layer = layout.layer(1000, 0)
top.shapes(wire_layer).insert(added.sized(int(0.4 / layout.dbu)))
spare_layer = layout.layer(1001, 0)
size = 6.0
for x, y in places.values():
    top.shapes(spare_layer).insert(pya.DBox(x - 1, y - 1, x + size, y + size))
for number, colour in ((1000, 0xe00000), (1001, 0x0050ff)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

# Frame the spares and the new wires
box = added.bbox().to_dtype(layout.dbu)
for x, y in places.values():
    box += pya.DPoint(x, y)
box = box.enlarged(40, 40)
view.max_hier()
view.zoom_box(box)
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}, {len(places)} spares in blue, {added.count()} new wire shapes in red, "
      f"{box.width():.0f} x {box.height():.0f} um from ({box.left:.0f}, {box.bottom:.0f})")
