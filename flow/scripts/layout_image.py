# Layout picture of a GDS
#
# Run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r layout_image.py

import pya

WIDTH = 3000

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 - given by klayout -rd
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()

# Fill the picture with the die and keep its aspect
box = view.active_cellview().cell.dbbox()
height = int(WIDTH * box.height() / box.width()) if box.width() > 0 else WIDTH
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
view.save_image(png, WIDTH, height)  # noqa: F821
print("layout_image: wrote {} ({} x {})".format(png, WIDTH, height))
