import pya

# A window of two layouts on the same layers: the second layout's shapes in grey, the shapes that it
# adds in red and those that it removes in blue. For pictures of a metal-only change.
# Run by: klayout -zz -rd base_gds=GDS -rd gds_file=GDS -rd png_file=PNG -rd box="X1 Y1 X2 Y2" (um)
#   -rd layers="L/D L/D ..." [-rd width=PX -rd height=PX] -r layout_zoom.py
width = int(globals().get("width", 1200))
height = int(globals().get("height", 600))
x1, y1, x2, y2 = (float(value) for value in box.split())  # noqa: F821
window = pya.DBox(x1, y1, x2, y2)


def shapes(path, layer, datatype):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region(), layout.dbu
    clip = pya.Region(window.to_itype(layout.dbu))
    region = pya.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
    return region & clip, layout.dbu


picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("window")
grey = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
counts = []
for spec in layers.split():  # noqa: F821
    layer, datatype = (int(value) for value in spec.split("/"))
    before, _ = shapes(base_gds, layer, datatype)  # noqa: F821
    after, _ = shapes(gds_file, layer, datatype)  # noqa: F821
    cell.shapes(grey).insert(after)
    cell.shapes(added).insert(after - before)
    cell.shapes(removed).insert(before - after)
    counts.append("%s +%d -%d" % (spec, (after - before).count(), (before - after).count()))
path = png_file + ".gds"  # noqa: F821
picture.write(path)

view = pya.LayoutView()
view.load_layout(path, True)
view.clear_layers()
for index, (colour, dither) in enumerate([(0xC8C8C8, 0), (0xE00000, 0), (0x0040E0, 0)]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
view.set_config("background-color", "#ffffff")
view.save_image(png_file, width, height)  # noqa: F821
print("wrote %s, %d x %d, window %s um; shapes added and removed: %s" % (png_file, width, height, box, ", ".join(counts)))  # noqa: F821
