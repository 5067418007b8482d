import pya

# Run by: klayout -zz -rd gds_file=GDS -rd png_file=PNG -rd lyp=LYP [-rd width=PX -rd height=PX]
#   -r layout_image.py
width = int(globals().get("width", 1000))
height = int(globals().get("height", 1600))

view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_file, width, height)  # noqa: F821
print("wrote %s, %d x %d" % (png_file, width, height))  # noqa: F821
