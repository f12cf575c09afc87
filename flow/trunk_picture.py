# Picture of a routed layout with clk's trunk marked: the core and its SRAMs, each trunk cell as a box, each
# trunk and branch net as flight lines from its driver to its loads (not its routed wires), and names set
# where they cover the fewest lines
# klayout -zz -r flow/trunk_picture.py with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG, PICTURE_WIDTH

import os
import re
import pya

TRUNK_CELL = re.compile(r"^(clktrunk|clktap)_")
TRUNK_NET = re.compile(r"^(clk_trunk|clk_spine|clkbranch_\w+)$")
MACRO_NAMES = [(re.compile(r"g_seed\\\[(\d)\\\]"), "seed %s"), (re.compile(r"g_schedule\\\[(\d)\\\]"), "schedule %s"),
               (re.compile(r"g_ring\\\[(\d)\\\]"), "observability %s"), (re.compile(r"^u_log_fifo\."), "log")]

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
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed and words[2] in sizes and (TRUNK_CELL.match(words[1]) or words[2].startswith("RM_")):
                width, height = sizes[words[2]]
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placed.group(1)) / unit, int(placed.group(2)) / unit
                boxes[words[1]] = pya.DBox(x, y, x + width, y + height)
                masters[words[1]] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if TRUNK_NET.match(words[1]) else None
                if current:
                    nets[current] = []
            if current:
                nets[current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
if not nets:
    raise SystemExit("no trunk nets in " + os.environ["PICTURE_DEF"])
if not rows:
    raise SystemExit("no rows in " + os.environ["PICTURE_DEF"])

# Loads of a trunk net that are no trunk cell or SRAM, by their centres from a second pass over the DEF
loads = {inst for pins in nets.values() for inst, pin in pins} - set(boxes)
with open(os.environ["PICTURE_DEF"]) as def_file:
    section = None
    for line in def_file:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["END"]):
            section = words[0]
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in loads:
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            width, height = sizes.get(words[2], (0.0, 0.0))
            x, y = int(placed.group(1)) / unit, int(placed.group(2)) / unit
            boxes[words[1]] = pya.DBox(x, y, x + width, y + height)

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

# Trunk cells and flight lines
cells = 0
marks = pya.Region()
for name, box in boxes.items():
    if TRUNK_CELL.match(name):
        mark = pya.DBox(box.center().x - 12, box.center().y - 12, box.center().x + 12, box.center().y + 12)
        top.shapes(layers["cell"]).insert(mark)
        marks.insert(mark.to_itype(layout.dbu))
        cells += 1
lines = pya.Region()
count = 0
for net, pins in nets.items():
    drivers = [inst for inst, pin in pins if TRUNK_CELL.match(inst) and pin == "X"]
    if len(drivers) != 1:
        raise SystemExit("net %s has %d trunk drivers" % (net, len(drivers)))
    start = boxes[drivers[0]].center()
    for inst, pin in pins:
        if inst == drivers[0] or inst not in boxes:
            continue
        path = pya.DPath([start, boxes[inst].center()], 3.0)
        top.shapes(layers["net"]).insert(path)
        lines.insert(path.to_itype(layout.dbu))
        count += 1
lines.merge()

# Names: text about 10 pixels high, each on a dark box, at the nearest candidate place that covers the least
# of the lines, trunk cells and names already set. The picture has a border, so that a cell at the die's
# edge can have its name beside it.
width = int(os.environ["PICTURE_WIDTH"])
scale = die.width() / width
height = 10 * scale
margin = 2 * scale
frame = die.enlarged(2 * height, 2 * height)
scale = frame.width() / width
generator = pya.TextGenerator.default_generator()
taken = pya.Region()


def text_region(text):
    return generator.text(text, layout.dbu, height / 0.7)


def place_label(text, candidates, leader=None):
    glyphs = text_region(text)
    size = glyphs.bbox()
    best = None
    for x, y, anchor in candidates:
        left = x - (size.width() * layout.dbu if anchor in ("right",) else
                    size.width() * layout.dbu / 2 if anchor == "centre" else 0)
        back = pya.DBox(left - margin, y - margin, left + size.width() * layout.dbu + margin,
                        y + size.height() * layout.dbu + margin)
        shape = pya.Region(back.to_itype(layout.dbu))
        cost = (shape & lines).area() + 50 * (shape & marks).area() + 100 * (shape & taken).area()
        if not frame.contains(back.p1) or not frame.contains(back.p2):
            cost += 1e15
        if best is None or cost < best[0]:
            best = (cost, back, left, y)
    cost, back, left, y = best
    # A name set away from its cell gets a line to it.
    if leader is not None:
        nearest = pya.DPoint(min(max(leader.x, back.left), back.right), min(max(leader.y, back.bottom), back.top))
        if nearest.distance(leader) > 12 + 8 * margin:
            top.shapes(layers["leader"]).insert(pya.DPath([nearest, leader], 1.5 * scale))
    top.shapes(layers["label_back"]).insert(back)
    top.shapes(layers["label"]).insert(glyphs.moved(round(left / layout.dbu), round(y / layout.dbu)))
    taken.insert(back.enlarged(margin, margin).to_itype(layout.dbu))


def macro_label(name):
    for pattern, text in MACRO_NAMES:
        match = pattern.search(name)
        if match:
            return text % match.groups()
    return name


# SRAM names inside their SRAMs, anywhere along the middle line
for name in sorted(srams):
    box = boxes[name]
    y = box.center().y - height / 2
    candidates = [(box.left + box.width() * step / 12, y, "centre") for step in range(2, 11)]
    place_label(macro_label(name).upper(), candidates)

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
    candidates = []
    for gap in (4, 28, 68):
        offset = 12 + gap + margin
        candidates += [(centre.x + offset, centre.y - height / 2, "left"),
                       (centre.x - offset, centre.y - height / 2, "right"),
                       (centre.x, centre.y + offset, "centre"),
                       (centre.x, centre.y - offset - height, "centre"),
                       (centre.x + offset, centre.y + offset, "left"),
                       (centre.x - offset, centre.y + offset, "right"),
                       (centre.x + offset, centre.y - offset - height, "left"),
                       (centre.x - offset, centre.y - offset - height, "right")]
    place_label(text.upper(), candidates, centre)

view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
properties = view.begin_layers()
names = {index: name for name, index in layers.items()}
while not properties.at_end():
    layer = properties.current().dup()
    name = names[properties.current().layer_index()]
    layer.fill_color = colours[name]
    layer.frame_color = colours[name]
    layer.dither_pattern = 0
    layer.width = 1
    view.set_layer_properties(properties, layer)
    properties.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(frame)
view.save_image(os.environ["PICTURE_PNG"], width, int(width * frame.height() / frame.width()))
print("picture: %d trunk cells and %d nets marked, %d flight lines, %d names" % (
    cells, len(nets), count, len(srams) + len(groups)))
