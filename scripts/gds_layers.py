#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: which drawn layers changed, and by what area.

  gds_layers.py --layers KIT.lyp BASE.gds CHANGED.gds

A metal-only change may change the metal stack alone, so every other layer that changed fails.
"""

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Layers of the kit's layer table by name. The front end is every layer that is drawn or implanted before
# Metal1, Cont included. The metal stack is Metal1 and all above it. A layer in neither, such as a marker
# or a boundary, changes only with a cell, so it fails as well.
FRONT_END = [
    "Substrate", "Activ", "GatPoly", "PolyRes", "Cont", "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut",
    "RedBuLay", "pSD", "nSD", "SalBlock", "ThickGateOx", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV",
    "PExtHV", "INLDPWL", "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo",
    "ColOpen", "ColWind", "Varicap",
]
METAL_STACK = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim", "TopVia1",
    "TopMetal1", "TopVia2", "TopMetal2", "Passiv",
]


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


# Layer names and classes from the kit's layer properties (name 'Activ.drawing', source '1/0@1')

def layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("layer table %s can't be read: %s" % (path, error))
    names = {}
    numbers = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names[(int(layer), int(datatype))] = name
        numbers.setdefault(name.split(".")[0], int(layer))
    classes = {}
    for group, members in (("front end", FRONT_END), ("metal", METAL_STACK)):
        for member in members:
            if member not in numbers:
                fail("layer table %s has no layer %s" % (path, member))
            classes[numbers[member]] = group
    return names, classes


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail("%s can't be read: %s" % (path, str(error).splitlines()[0]))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


# Structural differences: cells whose own content differs, and the places in the top cell where the two
# differ. Everything outside those places is the same in both.

class Differences:
    def __init__(self, base, changed):
        self.base, self.changed = base, changed
        self.top = None
        self.cell = None
        self.cells = set()
        self.boxes = []

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def mark(self, box):
        if self.cell == self.top:
            self.boxes.append(box)
        else:
            self.cells.add(self.cell)

    def instance(self, layout):
        def record(instance, property_id):
            if self.cell == self.top:
                self.boxes.append(instance.bbox(layout))
            else:
                self.cells.add(self.cell)
        return record

    def whole_cell(self, cell):
        self.cells.add(cell.name)

    def compare(self, top_base, top_changed):
        self.top = top_base.name
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_cell_in_a_only(self.whole_cell)
        diff.on_cell_in_b_only(self.whole_cell)
        diff.on_polygon_in_a_only(lambda polygon, property_id: self.mark(polygon.bbox()))
        diff.on_polygon_in_b_only(lambda polygon, property_id: self.mark(polygon.bbox()))
        diff.on_text_in_a_only(lambda text, property_id: self.mark(text.bbox().enlarged(1, 1)))
        diff.on_text_in_b_only(lambda text, property_id: self.mark(text.bbox().enlarged(1, 1)))
        diff.on_edge_in_a_only(lambda edge, property_id: self.mark(edge.bbox().enlarged(1, 1)))
        diff.on_edge_in_b_only(lambda edge, property_id: self.mark(edge.bbox().enlarged(1, 1)))
        diff.on_instance_in_a_only(self.instance(self.base))
        diff.on_instance_in_b_only(self.instance(self.changed))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.NoLayerNames | db.LayoutDiff.SmartCellMapping)
        # Verbose makes the comparison go on past the first difference; its own log is not read.
        return diff.compare(top_base, top_changed, flags)


def affected(layout, names):
    """Cells that hold a changed cell anywhere below them."""
    found = set()
    pending = [layout.cell(name) for name in names if layout.cell(name) is not None]
    while pending:
        cell = pending.pop()
        if cell.cell_index() in found:
            continue
        found.add(cell.cell_index())
        pending.extend(layout.cell(index) for index in cell.each_parent_cell())
    return found


# Drawn shapes and texts of one layer inside the places where the two files differ

def drawn(layout, top, info, window):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), set()
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
    texts = set()
    found = db.RecursiveShapeIterator(layout, top, index, window, False)
    found.shape_flags = db.Shapes.STexts
    while not found.at_end():
        text = found.shape().text.transformed(found.trans())
        texts.add((text.string, text.x, text.y))
        found.next()
    return shapes, texts


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    start = time.time()

    names, classes = layer_table(args.layers)
    base, base_top = read_gds(args.base)
    changed, changed_top = read_gds(args.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail("database units differ: %g um against %g um" % (base.dbu, changed.dbu))
    if base_top.name != changed_top.name:
        fail("top cells differ: %s against %s" % (base_top.name, changed_top.name))
    print("gds layers: %s and %s, top cell %s, read in %.1f s" % (args.base, args.changed, base_top.name,
                                                                time.time() - start))

    differences = Differences(base, changed)
    same = differences.compare(base_top, changed_top)
    boxes = list(differences.boxes)
    cells = differences.cells - {base_top.name}
    for layout, top in ((base, base_top), (changed, changed_top)):
        below = affected(layout, cells) - {top.cell_index()}
        if below:
            for instance in top.each_inst():
                if instance.cell_index in below:
                    boxes.append(instance.bbox())
    print("gds layers: %d differences in the top cell, %d cells of their own differ%s, compared in %.1f s" % (
        len(differences.boxes), len(cells), " (%s)" % " ".join(sorted(cells)[:5]) if cells else "",
        time.time() - start))
    if same or not boxes:
        print("Layer comparison: the two files draw the same on every layer")
        return

    # Exact difference per layer inside the places found above
    window = db.Region([box for box in boxes if not box.empty()])
    window.merge()
    infos = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    rows = []
    for key in sorted(infos):
        shapes_base, texts_base = drawn(base, base_top, infos[key], window)
        shapes_changed, texts_changed = drawn(changed, changed_top, infos[key], window)
        area = (shapes_base ^ shapes_changed).area() * base.dbu * base.dbu
        texts = len(texts_base ^ texts_changed)
        if area > 0 or texts:
            rows.append((key, names.get(key, "unnamed"), classes.get(key[0], "other"), area, texts))

    if not rows:
        print("Layer comparison: the two files differ in structure and draw the same on every layer, in %.1f s" % (
            time.time() - start))
        return
    print("layer\tname\tclass\tdifference_um2\ttexts")
    for (layer, datatype), name, group, area, texts in rows:
        print("%d/%d\t%s\t%s\t%.4f\t%d" % (layer, datatype, name, group, area, texts))
    wrong = [row for row in rows if row[2] != "metal"]
    for (layer, datatype), name, group, area, texts in wrong:
        print("FAIL %s (%d/%d), %s, changed by %.4f um2 and %d texts" % (name, layer, datatype, group, area, texts))
    print("Layer comparison: %d layers changed, %d of them outside the metal stack, in %.1f s" % (
        len(rows), len(wrong), time.time() - start))
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
