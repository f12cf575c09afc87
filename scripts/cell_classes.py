#!/usr/bin/env python3
"""Standard cells that each layout stage adds, removes and resizes, by class.

Usage: cell_classes.py SYNTH_NETLIST STAGE.def [STAGE.def ...]
"""

import fnmatch
import os
import re
import sys


def spare_pattern():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
    with open(path) as settings:
        match = re.search(r"^set spare_pattern (\S+)$", settings.read(), re.M)
    if not match:
        sys.exit(f"{path} sets no spare_pattern")
    return match.group(1)


# The spare pool goes first, so that its ties and diodes are not taken for the flow's own.
SPARE_PATTERN = spare_pattern()
CLASSES = [
    ("spare cells", lambda name, master: fnmatch.fnmatchcase(name, SPARE_PATTERN)),
    ("clock tree", lambda name, master: re.match(r"clk(buf|load)|cts", name)),
    ("port buffers", lambda name, master: re.fullmatch(r"(input|output)\d+", name)),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("setup: rebuffering", lambda name, master: name.startswith(("rebuffer", "split", "clone"))),
    ("setup: restructured gates", lambda name, master: name.startswith("remap")),
    ("slew, load and fanout", lambda name, master: name.startswith(("load_slew", "fanout", "wire", "max_cap", "max_length"))),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("lockup latches", lambda name, master: master.startswith("sg13g2_dl") and name.startswith("scan_lockup")),
]
OTHER = "other"
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")


def classify(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label
    return OTHER


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2).startswith("sg13g2_") and not match.group(2).startswith(PHYSICAL):
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    previous = synth_cells(sys.argv[1])
    if not previous:
        sys.exit(f"no standard cells read from {sys.argv[1]}")
    labels = [label for label, _ in CLASSES] + [OTHER]
    totals = {label: 0 for label in labels}
    print(f"{'stage':14} {'cells':>7} {'added':>6} {'removed':>7} {'resized':>7}  added by class")
    print(f"{'synthesis':14} {len(previous):7d}")
    for path in sys.argv[2:]:
        stage = re.sub(r"\.def$", "", path.split("/")[-1])
        cells = def_cells(path)
        if not cells:
            sys.exit(f"no standard cells read from {path}")
        added = [name for name in cells if name not in previous]
        removed = [name for name in previous if name not in cells]
        resized = sum(1 for name in cells if name in previous and cells[name] != previous[name])
        by_class = {label: 0 for label in labels}
        for name in added:
            by_class[classify(name, cells[name])] += 1
        for name in removed:
            by_class[classify(name, previous[name])] -= 1
        for label in labels:
            totals[label] += by_class[label]
        detail = ", ".join(f"{label} {count:+d}" for label, count in by_class.items() if count)
        print(f"{stage:14} {len(cells):7d} {len(added):6d} {len(removed):7d} {resized:7d}  {detail}")
        previous = cells
    print()
    print("Net change from synthesis, by class")
    for label in labels:
        print(f"  {label:26} {totals[label]:+7d}")
    print(f"  {'total':26} {sum(totals.values()):+7d}")


if __name__ == "__main__":
    main()
