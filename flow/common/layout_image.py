import pya

# Run by: klayout -zz -rd gds_file=GDS -rd png_file=PNG -rd lyp=LYP -r layout_image.py
view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_file, 1000, 1600)  # noqa: F821
print("wrote %s" % png_file)  # noqa: F821
