# Picture of a routed layout with the spare pool marked: cells and SRAMs as outlines, each spare group as a
# box, logic groups in red and groups with the clock kinds in yellow
# klayout -zz -r flow/spare_picture.py with PICTURE_DEF, PICTURE_LEFS, PICTURE_SPARES, PICTURE_PNG, PICTURE_WIDTH

import os
import sys
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for name in ("routing", "special_routing", "pins", "obstructions", "via_geometry", "labels", "blockages"):
    setattr(config, "produce_" + name, False)
layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()

# Group boxes from the spare list: the extent of each group's cells, grown by 8 um
groups = {}
for line in open(os.environ["PICTURE_SPARES"]):
    if line.startswith(("#", "instance\t")):
        continue
    name, kind, master, x, y = line.split("\t")[:5]
    group = name.split("_")[1]
    box = groups.setdefault(group, [1e9, 1e9, -1e9, -1e9, False])
    box[0] = min(box[0], float(x))
    box[1] = min(box[1], float(y))
    box[2] = max(box[2], float(x) + 4.8)
    box[3] = max(box[3], float(y) + 3.78)
    box[4] = box[4] or kind == "flop"
if not groups:
    # KLayout ends with status 0 on SystemExit with a message.
    sys.stderr.write("no spares in " + os.environ["PICTURE_SPARES"] + "\n")
    raise SystemExit(1)
logic_layer = layout.layer(1000, 0)
clock_layer = layout.layer(1001, 0)
for left, bottom, right, top_edge, clock in groups.values():
    box = pya.DBox(left - 8, bottom - 8, right + 8, top_edge + 8)
    top.shapes(clock_layer if clock else logic_layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current().dup()
    marker = layer.source.split("@")[0] in ("1000/0", "1001/0")
    if marker:
        layer.fill_color = 0xff3030 if layer.source.startswith("1000/0") else 0xffd000
        layer.frame_color = layer.fill_color
        layer.dither_pattern = 0
        layer.width = 2
    else:
        layer.fill_color = 0x3a4654
        layer.frame_color = 0x3a4654
        layer.dither_pattern = 1
    view.set_layer_properties(layers, layer)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-color", "#000000")
view.zoom_fit()
view.max_hier()
width = int(os.environ["PICTURE_WIDTH"])
box = top.dbbox()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
print("picture: %d spare groups marked, %d with the clock kinds" % (len(groups), sum(1 for g in groups.values() if g[4])))
