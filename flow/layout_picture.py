# Pieces shared by the KLayout pictures of a routed layout: cell sizes, SRAM names, name placing and drawing

import re
import sys
import pya

PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
MACRO_NAMES = [(re.compile(r"g_seed\\\[(\d)\\\]"), "seed %s"), (re.compile(r"g_schedule\\\[(\d)\\\]"), "schedule %s"),
               (re.compile(r"g_ring\\\[(\d)\\\]"), "observability %s"), (re.compile(r"^u_log_fifo\."), "log")]


# KLayout ends with status 0 on SystemExit with a message, so a failure is written out and exits with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    raise SystemExit(1)


# Cell sizes from the LEFs, in um
def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Box of a placed component from its DEF line, or None when it is not placed
def placed_box(line, size, unit):
    placed = PLACED.search(line)
    if not placed:
        return None
    width, height = size
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(placed.group(1)) / unit, int(placed.group(2)) / unit
    return pya.DBox(x, y, x + width, y + height)


def macro_label(name):
    for pattern, text in MACRO_NAMES:
        match = pattern.search(name)
        if match:
            return text % match.groups()
    return name


# Names: text about 10 pixels high, each on a dark box, at the nearest candidate place that covers the least of
# the lines, marks and names already set. Marks are the squares of half size mark_size around the marked cells.
class Labels:
    def __init__(self, top, layers, frame, width, height, margin, mark_size):
        self.top = top
        self.layers = layers
        self.frame = frame
        self.dbu = top.layout().dbu
        self.scale = frame.width() / width
        self.height = height
        self.margin = margin
        self.mark_size = mark_size
        self.lines = pya.Region()
        self.marks = pya.Region()
        self.taken = pya.Region()
        self.generator = pya.TextGenerator.default_generator()
        self.count = 0

    def place(self, text, candidates, leader=None):
        glyphs = self.generator.text(text, self.dbu, self.height / 0.7)
        size = glyphs.bbox()
        margin = self.margin
        best = None
        for x, y, anchor in candidates:
            left = x - (size.width() * self.dbu if anchor == "right" else
                        size.width() * self.dbu / 2 if anchor == "centre" else 0)
            back = pya.DBox(left - margin, y - margin, left + size.width() * self.dbu + margin,
                            y + size.height() * self.dbu + margin)
            shape = pya.Region(back.to_itype(self.dbu))
            cost = (shape & self.lines).area() + 50 * (shape & self.marks).area() + 100 * (shape & self.taken).area()
            if not self.frame.contains(back.p1) or not self.frame.contains(back.p2):
                cost += 1e15
            if best is None or cost < best[0]:
                best = (cost, back, left, y)
        cost, back, left, y = best
        # A name set away from its cell gets a line to it.
        if leader is not None:
            nearest = pya.DPoint(min(max(leader.x, back.left), back.right), min(max(leader.y, back.bottom), back.top))
            if nearest.distance(leader) > self.mark_size + 8 * margin:
                self.top.shapes(self.layers["leader"]).insert(pya.DPath([nearest, leader], 1.5 * self.scale))
        self.top.shapes(self.layers["label_back"]).insert(back)
        self.top.shapes(self.layers["label"]).insert(glyphs.moved(round(left / self.dbu), round(y / self.dbu)))
        self.taken.insert(back.enlarged(margin, margin).to_itype(self.dbu))
        self.count += 1
        return back

    # SRAM names inside their SRAMs, anywhere along the middle line
    def place_srams(self, boxes, names):
        for name in sorted(names):
            box = boxes[name]
            y = box.center().y - self.height / 2
            candidates = [(box.left + box.width() * step / 12, y, "centre") for step in range(2, 11)]
            self.place(macro_label(name).upper(), candidates)

    # Eight places around a point at each gap, beside, above, below and on the diagonals
    def around(self, centre, gaps):
        candidates = []
        height = self.height
        for gap in gaps:
            offset = self.mark_size + gap + self.margin
            candidates += [(centre.x + offset, centre.y - height / 2, "left"),
                           (centre.x - offset, centre.y - height / 2, "right"),
                           (centre.x, centre.y + offset, "centre"),
                           (centre.x, centre.y - offset - height, "centre"),
                           (centre.x + offset, centre.y + offset, "left"),
                           (centre.x - offset, centre.y + offset, "right"),
                           (centre.x + offset, centre.y - offset - height, "left"),
                           (centre.x - offset, centre.y - offset - height, "right")]
        return candidates


# Each layer in its own colour. A style is the colour, the dither pattern (0 solid, 1 hollow) and the frame width.
def save_picture(layout, layers, styles, frame, width, png):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    properties = view.begin_layers()
    names = {index: name for name, index in layers.items()}
    while not properties.at_end():
        layer = properties.current().dup()
        colour, pattern, line_width = styles[names[properties.current().layer_index()]]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.width = line_width
        view.set_layer_properties(properties, layer)
        properties.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_box(frame)
    view.save_image(png, width, int(width * frame.height() / frame.width()))
