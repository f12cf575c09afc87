# Picture of a routed layout with clk's trunk marked: the core and its SRAMs, each trunk cell as a box, each
# trunk and branch net as flight lines from its driver to its loads (not its routed wires), and names set
# where they cover the fewest lines
# klayout -zz -r flow/trunk_picture.py with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG, PICTURE_WIDTH

import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Labels, cell_sizes, fail, placed_box, save_picture

TRUNK_CELL = re.compile(r"^(clktrunk|clktap)_")
TRUNK_NET = re.compile(r"^(clk_trunk|clk_spine|clkbranch_\w+)$")
sizes = cell_sizes(os.environ["PICTURE_LEFS"].split())

# Die, rows, placed cells and trunk nets from the DEF
boxes = {}
masters = {}
nets = {}
rows = []
with open(os.environ["PICTURE_DEF"]) as def_file:
    section = None
    current = None
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) / unit for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]) / unit, int(words[4]) / unit, int(words[7]), int(words[11]) / unit
            rows.append(pya.DBox(x, y, x + count * step, y + 3.78))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            if words[2] in sizes and (TRUNK_CELL.match(words[1]) or words[2].startswith("RM_")):
                box = placed_box(line, sizes[words[2]], unit)
                if box:
                    boxes[words[1]] = box
                    masters[words[1]] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if TRUNK_NET.match(words[1]) else None
                if current:
                    nets[current] = []
            if current:
                nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
if not nets:
    fail("no trunk nets in " + os.environ["PICTURE_DEF"])
if not rows:
    fail("no rows in " + os.environ["PICTURE_DEF"])

# Loads of a trunk net that are no trunk cell or SRAM, by their centres from a second pass over the DEF
loads = {inst for pins in nets.values() for inst, pin in pins} - set(boxes)
with open(os.environ["PICTURE_DEF"]) as def_file:
    section = None
    for line in def_file:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["END"]):
            section = words[0]
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in loads:
            boxes[words[1]] = placed_box(line, sizes.get(words[2], (0.0, 0.0)), unit)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["core", "sram", "net", "leader", "cell", "label_back", "label"], 1)}
colours = {"core": 0x1c2530, "sram": 0x56606c, "net": 0x30c0ff, "leader": 0xffffff, "cell": 0xffd000,
           "label_back": 0x000000, "label": 0xffffff}

core = pya.DBox()
for row in rows:
    core += row
top.shapes(layers["core"]).insert(core)
srams = [name for name in boxes if masters.get(name, "").startswith("RM_")]
for name in srams:
    top.shapes(layers["sram"]).insert(boxes[name])

# The picture has a border, so that a cell at the die's edge can have its name beside it.
width = int(os.environ["PICTURE_WIDTH"])
height = 10 * die.width() / width
frame = die.enlarged(2 * height, 2 * height)
labels = Labels(top, layers, frame, width, height, 0.2 * height, 12)

# Trunk cells and flight lines
cells = 0
for name, box in boxes.items():
    if TRUNK_CELL.match(name):
        mark = pya.DBox(box.center().x - 12, box.center().y - 12, box.center().x + 12, box.center().y + 12)
        top.shapes(layers["cell"]).insert(mark)
        labels.marks.insert(mark.to_itype(layout.dbu))
        cells += 1
count = 0
for net, pins in nets.items():
    drivers = [inst for inst, pin in pins if TRUNK_CELL.match(inst) and pin == "X"]
    if len(drivers) != 1:
        fail("net %s has %d trunk drivers" % (net, len(drivers)))
    start = boxes[drivers[0]].center()
    for inst, pin in pins:
        if inst == drivers[0] or inst not in boxes:
            continue
        path = pya.DPath([start, boxes[inst].center()], 3.0)
        top.shapes(layers["net"]).insert(path)
        labels.lines.insert(path.to_itype(layout.dbu))
        count += 1
labels.lines.merge()

labels.place_srams(boxes, srams)

# Trunk cell names beside their boxes. A tap stands next to its branch buffer, so the two share one name.
groups = []
for name in sorted(name for name in boxes if TRUNK_CELL.match(name)):
    centre = boxes[name].center()
    for group in groups:
        if group[0].distance(centre) < 30:
            group[1].append(name)
            break
    else:
        groups.append((centre, [name]))
for centre, names in groups:
    stems = sorted({TRUNK_CELL.sub("", name) for name in names})
    text = " ".join(stems) + (" and tap" if any(name.startswith("clktap_") for name in names) else "")
    labels.place(text.upper(), labels.around(centre, (4, 28, 68)), centre)

styles = {name: (colour, 0, 1) for name, colour in colours.items()}
save_picture(layout, layers, styles, frame, width, os.environ["PICTURE_PNG"])
print("picture: %d trunk cells and %d nets marked, %d flight lines, %d names" % (
    cells, len(nets), count, labels.count))
