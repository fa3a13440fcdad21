# Picture of a GDS in the kit's layer colours
#
# Run as: klayout -zz -rd gds=LAYOUT.gds -rd lyp=LAYERS.lyp -rd out=PICTURE.png -rd width=1000 -r flow/top_gds_picture.py

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Keep the proportions of the die
box = view.active_cellview().cell.dbbox()
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}")
