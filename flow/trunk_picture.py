# Picture of a routed layout with clk's trunk marked: cells and SRAMs as outlines, each trunk cell as a box,
# and each trunk and branch net as flight lines from its driver to its loads (not its routed wires)
# klayout -zz -r flow/trunk_picture.py with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG, PICTURE_WIDTH

import os
import re
import pya

TRUNK_CELL = re.compile(r"^(clktrunk|clktap)_")
TRUNK_NET = re.compile(r"^(clk_trunk|clk_spine|clkbranch_\w+)$")

# Cell sizes from the LEFs, in um
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Placed cells and trunk nets from the DEF: cell centres, and each trunk net's pins
centre = {}
nets = {}
with open(os.environ["PICTURE_DEF"]) as def_file:
    section = None
    current = None
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            unit = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed and words[2] in sizes:
                width, height = sizes[words[2]]
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centre[words[1]] = pya.DPoint(int(placed.group(1)) / unit + width / 2, int(placed.group(2)) / unit + height / 2)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if TRUNK_NET.match(words[1]) else None
                if current:
                    nets[current] = []
            if current:
                nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
if not nets:
    raise SystemExit("no trunk nets in " + os.environ["PICTURE_DEF"])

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

cell_layer = layout.layer(1000, 0)
net_layer = layout.layer(1001, 0)
cells = 0
for name, point in centre.items():
    if TRUNK_CELL.match(name):
        top.shapes(cell_layer).insert(pya.DBox(point.x - 12, point.y - 12, point.x + 12, point.y + 12))
        cells += 1
lines = 0
for net, pins in nets.items():
    drivers = [inst for inst, pin in pins if TRUNK_CELL.match(inst) and pin == "X"]
    if len(drivers) != 1:
        raise SystemExit("net %s has %d trunk drivers" % (net, len(drivers)))
    start = centre[drivers[0]]
    for inst, pin in pins:
        if inst == drivers[0] or inst not in centre:
            continue
        top.shapes(net_layer).insert(pya.DPath([start, centre[inst]], 3.0))
        lines += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current().dup()
    source = layer.source.split("@")[0]
    if source in ("1000/0", "1001/0"):
        layer.fill_color = 0xffd000 if source == "1000/0" else 0x30c0ff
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
view.zoom_fit()
view.max_hier()
width = int(os.environ["PICTURE_WIDTH"])
box = top.dbbox()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
print("picture: %d trunk cells and %d nets marked, %d flight lines" % (cells, len(nets), lines))
