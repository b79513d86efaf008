# Baguio-PC layout picture
#
# Run as: klayout -zz -r flow/picture.py -rd gds=... -rd layers=... -rd output=...
# pylint: disable=undefined-variable,import-error

import pya

# Draw the chip with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Mark the spare clusters
# The cells are a few microns wide, so each cluster is drawn as a box with a
# 15 um border on a layer of its own.
try:
    marks
except NameError:
    marks = ""
if marks:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    clusters = {}
    with open(marks) as table:
        next(table)
        for line in table:
            name, master, x, y = line.split("\t")[:4]
            prefix = "_".join(name.split("_")[:3])
            box = clusters.setdefault(prefix, [int(x), int(y), int(x), int(y)])
            box[0] = min(box[0], int(x))
            box[1] = min(box[1], int(y))
            box[2] = max(box[2], int(x))
            box[3] = max(box[3], int(y))
    border = int(round(15.0 / layout.dbu))
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "spare"))
    for x0, y0, x1, y1 in clusters.values():
        top.shapes(mark_layer).insert(pya.Box(x0 - border, y0 - border, x1 + 2 * border, y1 + 2 * border))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xff2020
    node.frame_color = 0xff2020
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"picture: marked {len(clusters)} spare clusters")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1000, 1000)
print(f"picture: wrote {output}")
