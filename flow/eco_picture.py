# Picture of a metal ECO's layout: die, core and SRAMs as outlines, the spares that the ECO took into use as
# squares named by group, and the routed wires of the nets it made or changed
# klayout -zz -r flow/eco_picture.py with PICTURE_DEF, PICTURE_LEFS, PICTURE_SPARES, PICTURE_NETS, PICTURE_PNG,
# PICTURE_WIDTH

import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Labels, cell_sizes, fail, placed_box, save_picture

TIE_NET = re.compile(r"^spare_\w+_tie_\d+_(low|high)$")
WIRE_START = ("ROUTED", "FIXED", "COVER", "NEW")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def table(path, columns):
    rows = []
    header = False
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if not header:
            if fields[:len(columns)] != columns:
                fail("%s: header %s, expected %s" % (path, fields, columns))
            header = True
            continue
        if len(fields) < len(columns):
            fail("%s: short line %r" % (path, line))
        rows.append(fields)
    if not rows:
        fail("nothing listed in " + path)
    return rows


spares = {fields[0] for fields in table(os.environ["PICTURE_SPARES"], ["instance", "function"])}

# Nets by kind. A tie net that only lost pins keeps its old wires, so it is left out.
kinds = {}
ties = 0
for net, use, change in table(os.environ["PICTURE_NETS"], ["net", "type", "change"]):
    if change == "new":
        kinds[net] = "new"
    elif change == "lost" and TIE_NET.match(net):
        ties += 1
    elif change in ("gained", "lost", "both"):
        kinds[net] = "changed"
    else:
        fail("net %s: unknown change %r" % (net, change))

sizes = cell_sizes(os.environ["PICTURE_LEFS"].split())

# Die, rows, SRAMs, used spares and the listed nets' wires from the DEF
boxes = {}
srams = []
wires = {net: [] for net in kinds}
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
            if words[1] in spares or words[2].startswith("RM_"):
                box = placed_box(line, sizes[words[2]], unit)
                if box is None:
                    fail("%s is not placed" % words[1])
                boxes[words[1]] = box
                if words[2].startswith("RM_"):
                    srams.append(words[1])
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if words[1] in kinds else None
            if current:
                # One wire a line: its points up to any RECT, with a star for the coordinate kept
                starts = [index for index, word in enumerate(words) if word in WIRE_START]
                if not starts:
                    continue
                points = []
                text = " ".join(words[starts[0] + 2:]).split(" RECT ")[0].split(" VIRTUAL ")[0]
                for x, y in POINT.findall(text):
                    x = points[-1].x if x == "*" else int(x) / unit
                    y = points[-1].y if y == "*" else int(y) / unit
                    points.append(pya.DPoint(x, y))
                if len(points) > 1:
                    wires[current].append(points)
missing = sorted(spares - set(boxes))
if missing:
    fail("spares not in the DEF: " + " ".join(missing))
unrouted = sorted(net for net, paths in wires.items() if not paths)
if unrouted:
    fail("nets without wires in the DEF: " + " ".join(unrouted))
if not rows:
    fail("no rows in " + os.environ["PICTURE_DEF"])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "core", "sram", "changed", "new", "spare", "leader", "label_back", "label"], 1)}
styles = {"die": (0x3a4654, 1, 1), "core": (0x56606c, 1, 1), "sram": (0x8a96a4, 1, 1),
          "changed": (0xff8c1a, 0, 1), "new": (0x30c0ff, 0, 1), "spare": (0xffd000, 0, 1),
          "leader": (0xffffff, 0, 1), "label_back": (0x000000, 0, 1), "label": (0xffffff, 0, 1)}

# A strip below the die holds the legend.
width = int(os.environ["PICTURE_WIDTH"])
height = 10 * die.width() / width
frame = die.enlarged(2 * height, 2 * height)
frame.bottom -= 2 * height
mark_size = 1.2 * height
labels = Labels(top, layers, frame, width, height, 0.2 * height, mark_size)
scale = frame.width() / width

top.shapes(layers["die"]).insert(die)
# Core as the outline of its rows, which go around the SRAMs
core = pya.Region()
for row in rows:
    core.insert(row.to_itype(layout.dbu))
top.shapes(layers["core"]).insert(core.merged())
for name in srams:
    top.shapes(layers["sram"]).insert(boxes[name])

# Wires at 2 pixels, so that each can be seen
for net, paths in wires.items():
    for points in paths:
        path = pya.DPath(points, 2 * scale)
        top.shapes(layers[kinds[net]]).insert(path)
        labels.lines.insert(path.to_itype(layout.dbu))
labels.lines.merge()

# Used spares and their groups
groups = {}
for name in spares:
    centre = boxes[name].center()
    mark = pya.DBox(centre.x - mark_size / 2, centre.y - mark_size / 2, centre.x + mark_size / 2, centre.y + mark_size / 2)
    top.shapes(layers["spare"]).insert(mark)
    labels.marks.insert(mark.to_itype(layout.dbu))
    groups.setdefault(name.split("_")[1], []).append(centre)

labels.place_srams(boxes, srams)

# Legend in the strip
x = frame.left + 2 * height
y = die.bottom - 3.2 * height
for kind, text in (("spare", "used spare"), ("new", "new net"), ("changed", "net with pins changed")):
    if kind == "spare":
        top.shapes(layers[kind]).insert(pya.DBox(x, y, x + height, y + height))
    else:
        top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x, y + height / 2), pya.DPoint(x + 2 * height, y + height / 2)], 2 * scale))
    x += 2.6 * height
    x = labels.place(text.upper(), [(x, y, "left")]).right + 2 * height

for group, centres in sorted(groups.items()):
    centre = pya.DPoint(sum(point.x for point in centres) / len(centres), sum(point.y for point in centres) / len(centres))
    labels.place("%s (%d)" % (group.upper(), len(centres)), labels.around(centre, (4, 28, 68)), centre)

save_picture(layout, layers, styles, frame, width, os.environ["PICTURE_PNG"])
print("picture: %d used spares in %d groups, %d new and %d changed nets drawn, %d tie nets left out" % (
    len(spares), len(groups), sum(1 for kind in kinds.values() if kind == "new"),
    sum(1 for kind in kinds.values() if kind == "changed"), ties))
