#!/usr/bin/env python3
"""Spare-cell pool: group plan, reach check and hand-off list.

  spares.py plan  --def PLACED.def --b-sites N --out flow/spare_pool.tcl LEF...
  spares.py reach --def ROUTED.def [--drop GROUP]... [--used USED.tsv] LEF...
  spares.py list  --def ROUTED.def --stepping NAME --note TEXT [--used USED.tsv] LEF...
  spares.py match A_LIST B_LIST
  spares.py clocks --def ROUTED.def --slow SLOW.tsv --fast FAST.tsv --spares LIST --liberty LIB --note TEXT
                   [--used USED.tsv] LEF...
"""

import argparse
import heapq
import math
import os
import subprocess
import re
import sys

SETTINGS = "flow/settings.tcl"
SPARE_POOL = "flow/spare_pool.tcl"
GRID = 5.0
PLAN_GRID = 10.0
CLOCK_CHOICES = 4


# Settings

def tcl_setting(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(name), text, re.M)
    if not match:
        sys.exit("FAIL %s sets no %s" % (SETTINGS, name))
    return match.group(1).strip("{}").split()


def read_settings(path=SETTINGS):
    text = open(path).read()
    settings = {}
    for name in ("spare_logic_kinds", "spare_clock_kinds"):
        words = tcl_setting(text, name)
        if len(words) % 3:
            sys.exit("FAIL %s: %s is not a list of kind, master, count" % (SETTINGS, name))
        settings[name] = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    for name in ("spare_logic_reach", "spare_clock_reach", "macro_halo", "spare_tie_fanout", "spare_strip_depth"):
        settings[name] = float(tcl_setting(text, name)[0])
    settings["spare_tie"] = tcl_setting(text, "spare_tie")[0]
    settings["spare_pattern"] = tcl_setting(text, "spare_pattern")[0]
    return settings


# LEF sizes and DEF contents

def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            sys.exit("FAIL %s: no units or die area" % path)
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, orient, count, step = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, orient, int(count) * int(step) / self.dbu))
        self.blockages = []
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockages.group(1) if blockages else ""):
            self.blockages.append([int(value) / self.dbu for value in match.groups()])
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit("FAIL %s: no COMPONENTS section" % path)
        self.cells = []
        for statement in section.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                sys.exit("FAIL %s: unparsed component '%s'" % (path, statement[:80]))
            name, master = match.group(1), match.group(2)
            if master not in sizes:
                sys.exit("FAIL %s: no size for master %s of %s" % (path, master, name))
            if not place:
                sys.exit("FAIL %s: %s is not placed" % (path, name))
            width, height = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
            self.cells.append({"name": name.replace("\\", ""), "master": master, "x": x, "y": y,
                               "width": width, "height": height, "status": place.group(1),
                               "orient": place.group(4)})

    def core(self):
        if not self.rows:
            sys.exit("FAIL no rows in the layout")
        return [min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[3] for row in self.rows), max(row[1] for row in self.rows) + 3.78]

    def macros(self, sizes_of_blocks):
        return [cell for cell in self.cells if cell["master"] in sizes_of_blocks]


def is_physical(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))


# Distances along paths that keep off the macros and their halos

class Grid:
    """Nodes on the core, the routes' whole area: the die's margin holds no route past a macro's halo."""

    def __init__(self, core, macros, halo, pitch):
        die = core
        self.pitch = pitch
        self.x0, self.y0 = die[0], die[1]
        self.columns = int((die[2] - die[0]) / pitch) + 1
        self.rows = int((die[3] - die[1]) / pitch) + 1
        self.blocked = bytearray(self.columns * self.rows)
        for macro in macros:
            left, bottom = macro["x"] - halo, macro["y"] - halo
            right, top = macro["x"] + macro["width"] + halo, macro["y"] + macro["height"] + halo
            for i in range(self.columns):
                x = self.x0 + i * pitch
                if not left < x < right:
                    continue
                for j in range(self.rows):
                    y = self.y0 + j * pitch
                    if bottom < y < top:
                        self.blocked[j * self.columns + i] = 1

    def corners(self, x, y):
        """Free grid nodes around a point, with the Manhattan distance to each."""
        i0 = int((x - self.x0) / self.pitch)
        j0 = int((y - self.y0) / self.pitch)
        found = []
        for reach in range(0, 8):
            for i in range(i0 - reach, i0 + 2 + reach):
                for j in range(j0 - reach, j0 + 2 + reach):
                    if not (0 <= i < self.columns and 0 <= j < self.rows):
                        continue
                    if self.blocked[j * self.columns + i]:
                        continue
                    nx, ny = self.x0 + i * self.pitch, self.y0 + j * self.pitch
                    found.append((abs(nx - x) + abs(ny - y), j * self.columns + i))
            if found:
                return found
        return found

    def distances(self, points, limit=float("inf")):
        """Shortest path length from the nearest of the points to every node, up to a limit."""
        distance = {}
        heap = []
        for x, y in points:
            for offset, node in self.corners(x, y):
                if offset < distance.get(node, float("inf")):
                    distance[node] = offset
                    heapq.heappush(heap, (offset, node))
        columns = self.columns
        pitch = self.pitch
        while heap:
            here, node = heapq.heappop(heap)
            if here > distance[node] or here > limit:
                continue
            i, j = node % columns, node // columns
            for step_i, step_j in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                ni, nj = i + step_i, j + step_j
                if not (0 <= ni < columns and 0 <= nj < self.rows):
                    continue
                neighbour = nj * columns + ni
                if self.blocked[neighbour]:
                    continue
                there = here + pitch
                if there < distance.get(neighbour, float("inf")):
                    distance[neighbour] = there
                    heapq.heappush(heap, (there, neighbour))
        return distance

    def reach(self, distance, x, y):
        best = float("inf")
        for offset, node in self.corners(x, y):
            if node in distance:
                best = min(best, distance[node] + offset)
        return best


def centre(cell):
    return cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2


def spare_kind(name):
    match = re.fullmatch(r"spare_([a-z]+\d+)_([a-z0-9]+)_(\d+)", name)
    return (match.group(1), match.group(2)) if match else (None, None)


# Region of the floorplan that holds a point, by the macro rows around it

def region(x, y, macros, halo):
    middle = (min(m["y"] for m in macros) + max(m["y"] + m["height"] for m in macros)) / 2
    south = [m for m in macros if m["y"] < middle]
    north = [m for m in macros if m["y"] >= middle]
    beside = [m for m in macros if m["y"] < y < m["y"] + m["height"]]
    if any(m in south for m in beside) or (not beside and y < min(m["y"] for m in south)):
        return "south"
    if not beside:
        return "band" if y < min(m["y"] for m in north) else "channel"
    west = [m for m in beside if m["x"] + m["width"] <= x]
    east = [m for m in beside if m["x"] >= x]
    if west and east:
        return "window"
    return "east" if west else "west"


# Plan: group places that bring every free point of B's core, and A's cells in the strip, within reach

def rows_at(layout, x, y, width, height):
    """The rows that a block of the given size at (x, y) would stand in, or None if any part has no row."""
    found = []
    for row_x, row_y, orient, length in layout.rows:
        if y - 1e-6 <= row_y < y + height - 1e-6:
            if row_x - 1e-6 <= x and x + width <= row_x + length + 1e-6:
                found.append((row_y, orient, row_x))
    count = int(round(height / 3.78))
    if len(found) != count:
        return None
    for left, bottom, right, top in layout.blockages:
        if left < x + width and x < right and bottom < y + height and y < top:
            return None
    return sorted(found)


def group_cells(settings, clock):
    cells = []
    inputs = 0
    kinds = settings["spare_logic_kinds"] + (settings["spare_clock_kinds"] if clock else [])
    for kind, master, count in kinds:
        for index in range(count):
            cells.append((kind, master, index))
    return cells


def plan(args):
    settings = read_settings()
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    blocks = {name for name in sizes if name.startswith("RM_")}
    macros = layout.macros(blocks)
    halo = settings["macro_halo"]
    site = 0.48
    row_height = 3.78
    core_left = min(row[0] for row in layout.rows)
    core_right_a = max(row[0] + row[3] for row in layout.rows)
    core_right_b = core_left + args.b_sites * site
    grid = Grid(layout.core(), macros, halo, PLAN_GRID)
    logic_reach = settings["spare_logic_reach"] - args.margin
    clock_reach = settings["spare_clock_reach"] - args.margin

    # Group block sizes: the logic kinds, and with them the clock kinds in a clock group
    def block_size(clock):
        width = sum(sizes[master][0] * count for _, master, count in settings["spare_logic_kinds"])
        inputs = sum(pins_of(master) * count for _, master, count in settings["spare_logic_kinds"])
        if clock:
            width += sum(sizes[master][0] * count for _, master, count in settings["spare_clock_kinds"])
            inputs += sum(pins_of(master) * count for _, master, count in settings["spare_clock_kinds"])
        ties = -(-inputs // int(settings["spare_tie_fanout"]))
        width += ties * sizes[settings["spare_tie"]][0]
        return width, ties

    # Targets: free nodes of B's core near the logic of the given layouts, and A's own cells east of B's edge
    near = args.near
    occupied = set()
    for path in args.logic:
        for cell in Layout(path, sizes).cells:
            if is_physical(cell["master"]) or cell["master"] in blocks or cell["name"].startswith("spare_"):
                continue
            cx, cy = centre(cell)
            i0, j0 = int((cx - grid.x0) / grid.pitch), int((cy - grid.y0) / grid.pitch)
            occupied.add((i0, j0))
    spread = int(near / grid.pitch) + 1
    row_spans = {}
    for row_x, row_y, orient, length in layout.rows:
        row_spans.setdefault(int(row_y / row_height), []).append((row_x, row_x + length))

    def in_row(x, y):
        if any(left < x < right and bottom < y < top for left, bottom, right, top in layout.blockages):
            return False
        return any(left <= x <= right for left, right in row_spans.get(int(y / row_height), []))

    targets = set()
    for i0, j0 in occupied:
        for i in range(i0 - spread, i0 + spread + 2):
            for j in range(j0 - spread, j0 + spread + 2):
                if 0 <= i < grid.columns and 0 <= j < grid.rows and not grid.blocked[j * grid.columns + i]:
                    x, y = grid.x0 + i * grid.pitch, grid.y0 + j * grid.pitch
                    if core_left <= x <= core_right_b and in_row(x, y):
                        targets.add(j * grid.columns + i)
    depth = settings["spare_strip_depth"]
    strip = [(min(centre(cell)[0], core_right_b + depth), centre(cell)[1]) for cell in layout.cells
             if not is_physical(cell["master"]) and cell["master"] not in blocks and centre(cell)[0] > core_right_b]
    print("plan: %d free points near logic in B's core, %d of A's cells in the strip" % (len(targets), len(strip)))

    # Candidate places on a coarse grid, and flush with B's east edge, each a block of rows that fits
    row_ys = sorted(set(row[1] for row in layout.rows))
    places = []
    x = core_left
    while x < core_right_b:
        for index in range(0, len(row_ys), max(1, int(args.step / row_height))):
            places.append((x, row_ys[index]))
        x += args.step
    places += [("east", row_y) for row_y in row_ys]

    def fit(place, rows, width):
        x, y = place
        if x == "east":
            x = core_right_b - width
        x = core_left + site * math.floor((x - core_left) / site + 1e-6)
        if rows_at(layout, x, y, width, rows * row_height) is None:
            return None
        return x, y, width, rows * row_height

    logic_width = site * math.ceil((block_size(False)[0] / args.logic_rows + 2 * site) / site)
    clock_width = site * math.ceil((block_size(True)[0] / args.clock_rows + 5 * site) / site)
    clock_width = max(clock_width, logic_width)
    candidates = [placed for placed in (fit(place, args.clock_rows, clock_width) for place in places) if placed]
    print("plan: %d of %d candidate places fit a group" % (len(candidates), len(places)))

    # Points that a block covers: every cell of the block lies within half its perimeter of the centre.
    def coverage(placed, limit):
        x, y, width, height = placed
        half = (width + height) / 2
        distance = grid.distances([(x + width / 2, y + height / 2)], limit - half)
        covered = {node for node, value in distance.items() if value + half <= limit and node in targets}
        covered |= {("strip", index) for index, point in enumerate(strip) if grid.reach(distance, *point) + half <= limit}
        return covered

    # Few groups that cover every point: the place that covers most of what is left, then each place taken out
    # again if the others cover its points. No two blocks overlap.
    def cover(blocks_, covers, points, name):
        covers = [set(covered) & points for covered in covers]
        open_points = set(points)
        picked = []
        while open_points:
            best = max(range(len(covers)), key=lambda index: (len(covers[index] & open_points), -index))
            if not covers[best] & open_points:
                break
            picked.append(best)
            open_points -= covers[best]
            x, y, width, height = blocks_[best]
            for index, other in enumerate(blocks_):
                ox, oy, ow, oh = other
                if index != best and ox < x + width + 5 and x < ox + ow + 5 and oy < y + height + 4 and y < oy + oh + 4:
                    covers[index] = set()
        for index in reversed(list(picked)):
            others = set().union(*(covers[other] for other in picked if other != index))
            if covers[index] <= others:
                picked.remove(index)
        print("plan: %s cover by %d of %d places" % (name, len(picked), len(blocks_)))
        return picked, open_points

    everything = set(targets) | {("strip", index) for index in range(len(strip))}
    covers = [coverage(placed, logic_reach) for placed in candidates]
    picked, missed = cover(candidates, covers, everything, "logic")
    if missed:
        print("plan: %d points out of the logic kinds' reach of any place" % len(missed))
    groups = [candidates[index] for index in picked]

    # Clock kinds in as few of those groups as cover everything at their reach
    clock_covers = [coverage(placed, clock_reach) for placed in groups]
    clock_picked, missed = cover(groups, clock_covers, everything, "clock")
    if missed:
        print("plan: %d points out of the clock kinds' reach of any group" % len(missed))
    clock_groups = set(clock_picked)

    # Names by region, and cells laid out row by row inside each block
    counts = {}
    lines = []
    total_area = 0.0
    for index, (x, y, width, height) in enumerate(sorted(groups, key=lambda g: (g[1], g[0]))):
        original = groups.index((x, y, width, height))
        clock = original in clock_groups
        name = region(x + width / 2, y + height / 2, macros, halo)
        counts[name] = counts.get(name, 0) + 1
        group = "%s%d" % (name, counts[name])
        _, ties = block_size(clock)
        cells = group_cells(settings, clock) + [("tie", settings["spare_tie"], n) for n in range(ties)]
        rows_here = rows_at(layout, x, y, width, height)
        row = 0
        cursor = x
        for kind, master, number in cells:
            cell_width = sizes[master][0]
            if cursor + cell_width > x + width + 1e-6:
                row += 1
                cursor = x
            if row >= len(rows_here):
                sys.exit("FAIL plan: group %s does not fit its block" % group)
            row_y, orient, _ = rows_here[row]
            lines.append("  spare_%s_%s_%d %s %.2f %.2f %s" % (group, kind, number, master, cursor, row_y, orient))
            total_area += cell_width * sizes[master][1]
            cursor += cell_width
    print("plan: %d groups, %d with the clock kinds, %d cells, %.0f um2" % (
        len(groups), len(clock_groups), len(lines), total_area))
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/spares.py plan (make spare-plan); do not edit. %s\n" % args.note)
        out.write("# Spare cells: instance, master, x and y of the lower left corner (um), row orientation.\n")
        out.write("set spare_strip_edge %.2f\n" % core_right_b)
        out.write("set spare_cells {\n")
        out.write("\n".join(lines))
        out.write("\n}\n")


def pins_of(master):
    known = {
        "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 1, "sg13g2_buf_1": 1, "sg13g2_a21oi_1": 3,
        "sg13g2_o21ai_1": 3, "sg13g2_a22oi_1": 4, "sg13g2_mux2_1": 3, "sg13g2_xnor2_1": 2,
        "sg13g2_dlygate4sd3_1": 1, "sg13g2_antennanp": 0, "sg13g2_sdfrbpq_1": 5, "sg13g2_slgcp_1": 3,
        "sg13g2_buf_4": 1, "sg13g2_buf_8": 1,
    }
    if master not in known:
        sys.exit("FAIL no input count for %s" % master)
    return known[master]


# The planned pool, and the spares that a change took into use

def planned_pool(path):
    if not os.path.exists(path):
        sys.exit("FAIL no spare plan %s" % path)
    body = re.search(r"^set spare_cells \{(.*?)^\}", open(path).read(), re.M | re.S)
    if not body:
        sys.exit("FAIL %s sets no spare_cells" % path)
    planned = {}
    for line in body.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit("FAIL %s: unparsed line '%s'" % (path, line.strip()))
        planned[fields[0]] = (fields[1], "%.2f" % float(fields[2]), "%.2f" % float(fields[3]))
    return planned


def read_used(path, layout):
    """Used spares and their functions. Every one must be a spare of the plan and stand in the layout."""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit("FAIL used list %s can't be read: %s" % (path, getattr(error, "strerror", None) or error))
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1] != "instance\tfunction":
        sys.exit("FAIL used list %s does not begin with a comment and the header 'instance<TAB>function'" % path)
    used = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1].strip():
            sys.exit("FAIL %s:%d: unparsed line '%s'" % (path, number, line.strip()))
        if fields[0] in used:
            sys.exit("FAIL %s:%d: %s is listed twice" % (path, number, fields[0]))
        used[fields[0]] = fields[1].strip()
    planned = planned_pool(SPARE_POOL)
    placed = {cell["name"] for cell in layout.cells}
    unknown = sorted(name for name in used if name not in planned)
    missing = sorted(name for name in used if name in planned and name not in placed)
    for name in unknown:
        print("FAIL %s: %s is no spare of %s" % (path, name, SPARE_POOL), file=sys.stderr)
    for name in missing:
        print("FAIL %s: %s is not in the layout" % (path, name), file=sys.stderr)
    if unknown or missing:
        sys.exit("FAIL used list %s: %d of its %d instances unknown or missing from the layout" % (
            path, len(unknown) + len(missing), len(used)))
    return used


# Reach: the worst distance from a logic cell to the nearest spare of each kind

def reach(args):
    settings = read_settings()
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    blocks = {name for name in sizes if name.startswith("RM_")}
    macros = layout.macros(blocks)
    grid = Grid(layout.core(), macros, settings["macro_halo"], GRID)
    spares = {}
    logic = []
    dropped = 0
    used = read_used(args.used, layout) if args.used else {}
    taken = {}
    for cell in layout.cells:
        if cell["master"] in blocks:
            continue
        group, kind = spare_kind(cell["name"])
        if cell["name"].startswith("spare_"):
            if group is None:
                sys.exit("FAIL spare %s does not follow spare_<group>_<kind>_<n>" % cell["name"])
            # A spare in use is logic now, and needs spares within reach like any other cell.
            if cell["name"] in used:
                taken.setdefault(kind, []).append(cell)
                logic.append(cell)
                continue
            if group in args.drop:
                dropped += 1
                continue
            spares.setdefault(kind, []).append(cell)
        elif not is_physical(cell["master"]) and not cell["master"].startswith("sg13g2_tie"):
            logic.append(cell)
    # Every planned spare stands at its planned place with its planned master, and nothing else is a spare.
    if args.pool:
        planned = planned_pool(args.pool)
        placed = {cell["name"]: (cell["master"], "%.2f" % cell["x"], "%.2f" % cell["y"]) for cell in layout.cells
                  if cell["name"].startswith("spare_")}
        changed = [name for name in planned if placed.get(name) != planned[name]] + \
                  [name for name in placed if name not in planned]
        for name in changed[:5]:
            print("FAIL %s planned as %s, found as %s" % (name, planned.get(name), placed.get(name)))
        if changed:
            print("Reach check: %d of %d spares differ from the plan" % (len(changed), len(planned)))
            sys.exit(1)
        print("pool: %d spares at their planned places with their planned cells" % len(planned))
    print("reach: %d logic cells, %d spares in %d kinds%s%s" % (
        len(logic), sum(len(cells) for cells in spares.values()), len(spares),
        ", %d spares of groups %s taken out" % (dropped, " ".join(args.drop)) if args.drop else "",
        ", %d used spares left out of the pool and counted as logic" % len(used) if args.used else ""))
    if not logic:
        sys.exit("FAIL reach: no logic cells in %s" % args.def_file)
    faults = 0
    bounds = [(kind, master, settings["spare_logic_reach"]) for kind, master, _ in settings["spare_logic_kinds"]]
    bounds += [(kind, master, settings["spare_clock_reach"]) for kind, master, _ in settings["spare_clock_kinds"]]
    if args.used:
        remaining_reach(grid, spares, taken, logic, bounds)
        return
    for kind, master, bound in bounds:
        cells = spares.get(kind, [])
        wrong = [cell["name"] for cell in cells if cell["master"] != master]
        if wrong:
            print("FAIL %s spares of the wrong master: %s" % (kind, " ".join(wrong[:3])))
            faults += 1
        if not cells:
            print("FAIL no %s spares" % kind)
            faults += 1
            continue
        distance = grid.distances([centre(cell) for cell in cells])
        worst, worst_cell = -1.0, None
        for cell in logic:
            here = grid.reach(distance, *centre(cell))
            if here > worst:
                worst, worst_cell = here, cell
        x, y = centre(worst_cell)
        text = "%-6s %3d spares, worst %7.1f um, bound %.0f um, at %s (%s, %.1f %.1f)" % (
            kind, len(cells), worst, bound, worst_cell["name"], worst_cell["master"], x, y)
        if worst > bound:
            print("FAIL " + text)
            faults += 1
        else:
            print("pass " + text)
    if faults:
        print("Reach check: %d faults" % faults)
        sys.exit(1)
    print("Reach check: every logic cell has a spare of each kind within reach")


# The bound was set for the whole pool, so the reach of what a change leaves is a measurement. Places beyond
# a bound are listed, each as the cells that had one of the used spares as their nearest, and only a spare of
# the wrong master fails.
def remaining_reach(grid, spares, taken, logic, bounds):
    faults = 0
    short = 0
    for kind, master, bound in bounds:
        cells = spares.get(kind, [])
        wrong = [cell["name"] for cell in cells if cell["master"] != master]
        if wrong:
            print("FAIL %s spares of the wrong master: %s" % (kind, " ".join(wrong[:3])))
            faults += 1
        if not cells:
            print("reach  %-6s none free, %d used, bound %.0f um" % (kind, len(taken.get(kind, [])), bound))
            print("beyond %-6s everywhere: no free spare of the kind, bound %.0f um" % (kind, bound))
            short += 1
            continue
        distance = grid.distances([centre(cell) for cell in cells])
        reaches = [(grid.reach(distance, *centre(cell)), cell) for cell in logic]
        worst, worst_cell = max(reaches, key=lambda item: item[0])
        x, y = centre(worst_cell)
        print("reach  %-6s %3d free, %2d used, worst %7.1f um, bound %.0f um, at %s (%s, %.1f %.1f)" % (
            kind, len(cells), len(taken.get(kind, [])), worst, bound, worst_cell["name"], worst_cell["master"], x, y))
        far = [(here, cell) for here, cell in reaches if here > bound]
        if not far:
            continue
        short += 1

        # Places by the used spare that was nearest with the whole pool
        used_distances = [(spare, grid.distances([centre(spare)])) for spare in taken.get(kind, [])]
        places = {}
        for here, cell in far:
            nearest = min([(grid.reach(found, *centre(cell)), spare["name"]) for spare, found in used_distances],
                          default=(float("inf"), None))
            place = "around group %s" % spare_kind(nearest[1])[0] if nearest[0] < here else "beyond the whole pool"
            places.setdefault(place, []).append((here, cell))
        for place, members in sorted(places.items()):
            xs = [centre(cell)[0] for _, cell in members]
            ys = [centre(cell)[1] for _, cell in members]
            here, cell = max(members, key=lambda item: item[0])
            print("beyond %-6s %s: %d logic cells in x %.0f to %.0f um, y %.0f to %.0f um, up to %.1f um from a free "
                  "%s (at %s), bound %.0f um" % (kind, place, len(members), min(xs), max(xs), min(ys), max(ys), here,
                                                  kind, cell["name"], bound))
    if faults:
        print("Reach of the remaining pool: %d faults" % faults)
        sys.exit(1)
    if short:
        print("Reach of the remaining pool: %d of %d kinds have places beyond their bound" % (short, len(bounds)))
    else:
        print("Reach of the remaining pool: every logic cell has a free spare of each kind within reach")


# Hand-off list

def listing(args):
    settings = read_settings()
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    used = read_used(args.used, layout) if args.used else None
    rows = []
    area = 0.0
    for cell in layout.cells:
        if not cell["name"].startswith("spare_"):
            continue
        group, kind = spare_kind(cell["name"])
        if group is None:
            sys.exit("FAIL spare %s does not follow spare_<group>_<kind>_<n>" % cell["name"])
        if cell["status"] != "FIXED":
            sys.exit("FAIL spare %s is %s, not FIXED" % (cell["name"], cell["status"]))
        rows.append((cell["name"], kind, cell["master"], cell["x"], cell["y"], cell["orient"]))
        area += cell["width"] * cell["height"]
    if not rows:
        sys.exit("FAIL no spares in %s" % args.def_file)
    print("# %s (scripts/spares.py list)" % args.note)
    if used is None:
        print("# Spare cells of %s: %d cells, %.1f um2, tie cells included." % (args.stepping, len(rows), area))
        print("instance\tkind\tmaster\tx_um\ty_um\torientation\tstepping")
        for name, kind, master, x, y, orient in sorted(rows):
            print("%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" % (name, kind, master, x, y, orient, args.stepping))
        return
    print("# Spare cells of %s: %d cells, %.1f um2, tie cells included, %d of them in use with the function "
          "given." % (args.stepping, len(rows), area, len(used)))
    print("instance\tkind\tmaster\tx_um\ty_um\torientation\tstepping\tused")
    for name, kind, master, x, y, orient in sorted(rows):
        print("%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" % (name, kind, master, x, y, orient, args.stepping,
                                                   used.get(name, "-")))


# B's pool against A's: the same names, kinds, masters and places

LIST_COLUMNS = ["instance", "kind", "master", "x_um", "y_um", "orientation", "stepping"]


def read_list(path):
    """A spare list by instance, and whether it has the used column of a change's own list."""
    if not os.path.exists(path):
        sys.exit("FAIL no spare list %s" % path)
    columns = None
    found = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance" and columns is None:
            if fields not in (LIST_COLUMNS, LIST_COLUMNS + ["used"]):
                sys.exit("FAIL %s: unknown header '%s'" % (path, line.strip()))
            columns = len(fields)
            continue
        if len(fields) != (columns or len(LIST_COLUMNS)):
            sys.exit("FAIL %s: unparsed line '%s'" % (path, line.strip()))
        found[fields[0]] = fields[1:]
    return found, columns == len(LIST_COLUMNS) + 1


def match(args):
    def rows(path):
        found, marked = read_list(path)
        if not found:
            sys.exit("FAIL %s lists no spares" % path)
        return {name: tuple(fields[:5] + fields[6:]) for name, fields in found.items()}, marked
    (first, first_marked), (second, second_marked) = rows(args.first), rows(args.second)
    if first_marked != second_marked:
        sys.exit("FAIL only %s marks the spares in use" % (args.first if first_marked else args.second))
    faults = 0
    for name in sorted(set(first) | set(second)):
        if name not in second or name not in first:
            print("FAIL %s is only in %s" % (name, args.first if name in first else args.second))
            faults += 1
        elif first[name] != second[name]:
            print("FAIL %s: %s against %s" % (name, " ".join(first[name]), " ".join(second[name])))
            faults += 1
    if faults:
        print("Spare match: %d of %d spares differ" % (faults, len(set(first) | set(second))))
        sys.exit(1)
    print("Spare match: the %d spares agree in name, kind, master and place%s" % (
        len(first), " and in use" if first_marked else ""))


# Clock nets with room: for each clock group, the gated clock nets of clk nearest its leaf buffer that can
# take one more load

def clock_table(path, corner):
    if not os.path.exists(path):
        sys.exit("FAIL no table of clock nets %s" % path)
    nets = {}
    found_corner = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# corner "):
            found_corner = line.split()[2]
            continue
        if line.startswith("#") or fields[0] == "net":
            continue
        try:
            if len(fields) != 7:
                raise ValueError
            net, driver, master = fields[:3]
            nets[net] = (driver, master, int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6]))
        except ValueError:
            sys.exit("FAIL %s:%d: unparsed line '%s'" % (path, number, line.strip()))
    if found_corner != corner:
        sys.exit("FAIL %s is a table of the %s corner, not the %s corner" % (path, found_corner, corner))
    if not nets:
        sys.exit("FAIL %s lists no clock nets" % path)
    return nets


# The kit's cells set no fanout limit of their own, so the library's default holds for every net.
def liberty_fanout(path):
    if not os.path.exists(path):
        sys.exit("FAIL no Liberty file %s" % path)
    match = re.search(r"^\s*default_max_fanout\s*:\s*([0-9.]+)\s*;", open(path).read(), re.M)
    if not match:
        sys.exit("FAIL %s gives no default_max_fanout" % path)
    return int(float(match.group(1)))


def clocks(args):
    settings = read_settings()
    reach = settings["spare_clock_reach"] if args.reach is None else args.reach
    limit = liberty_fanout(args.liberty) if args.fanout_limit is None else args.fanout_limit
    slow = clock_table(args.slow, "slow")
    fast = clock_table(args.fast, "fast")
    for net in sorted(set(slow) | set(fast)):
        if net not in slow or net not in fast or slow[net][:5] != fast[net][:5]:
            sys.exit("FAIL the slow and fast tables differ on net %s" % net)

    # Clock groups: every group with a spare flop, and its leaf buffer
    flop_kind, leaf_kind = "flop", "leaf"
    if not {flop_kind, leaf_kind} <= {kind for kind, _, _ in settings["spare_clock_kinds"]}:
        sys.exit("FAIL %s: spare_clock_kinds has no kinds %s and %s" % (SETTINGS, flop_kind, leaf_kind))
    listed, marked = read_list(args.spares)
    kinds = {}
    places = {}
    for name, fields in listed.items():
        group, kind = spare_kind(name)
        if group is None or kind != fields[0]:
            sys.exit("FAIL %s: %s does not follow spare_<group>_<kind>_<n>" % (args.spares, name))
        kinds.setdefault(group, {}).setdefault(kind, []).append(name)
        places[name] = (float(fields[2]), float(fields[3]))
    groups = sorted(group for group in kinds if flop_kind in kinds[group])
    if not groups:
        sys.exit("FAIL %s lists no spare of kind %s" % (args.spares, flop_kind))

    # Distances along paths around the SRAMs and their halos, as the reach check measures them
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    macros = layout.macros({name for name in sizes if name.startswith("RM_")})
    grid = Grid(layout.core(), macros, settings["macro_halo"], GRID)

    # A group whose flop or leaf buffer is in use has no free flop to clock, so it is left out.
    in_use = {name: fields[6] for name, fields in listed.items() if marked and fields[6] != "-"}
    if args.used:
        used = read_used(args.used, layout)
        if marked and in_use != used:
            differ = sorted(name for name in set(in_use) | set(used) if in_use.get(name) != used.get(name))
            sys.exit("FAIL %s and %s differ on the spares in use, such as %s" % (
                args.spares, args.used, " ".join(differ[:3])))
    elif in_use:
        sys.exit("FAIL %s marks %d spares in use, and no used list was given" % (args.spares, len(in_use)))
    else:
        used = {}
    left_out = {}
    for group in groups:
        taken = [kind for kind in (flop_kind, leaf_kind) if any(name in used for name in kinds[group].get(kind, []))]
        if taken:
            left_out[group] = " and ".join(taken)
    groups = [group for group in groups if group not in left_out]
    room = {net: row for net, row in slow.items() if row[2] < limit}
    rows = []
    faults = 0
    for group in groups:
        leaves = kinds[group].get(leaf_kind, [])
        if len(leaves) != 1:
            print("FAIL group %s has %d spares of kind %s, not one" % (group, len(leaves), leaf_kind), file=sys.stderr)
            faults += 1
            continue
        leaf = leaves[0]
        distance = grid.distances([places[leaf]])
        nearest = sorted((grid.reach(distance, row[3], row[4]), net) for net, row in room.items())
        picked = [(length, net) for length, net in nearest[:CLOCK_CHOICES] if length <= reach]
        if not picked:
            closest = "%.1f um to %s" % nearest[0] if nearest else "none on the layout"
            print("FAIL group %s: no gated clock net with fewer than %d loads within %.0f um of %s (nearest %s)" % (
                group, limit, reach, leaf, closest), file=sys.stderr)
            faults += 1
            continue
        for length, net in picked:
            driver, master, loads, x, y, arrival = slow[net]
            rows.append((group, leaf, net, driver, loads, length, arrival, fast[net][5]))
    if faults:
        print("Clock room: %d of %d clock groups without a clock net with room" % (faults, len(groups)), file=sys.stderr)
        sys.exit(1)

    print("# %s (scripts/spares.py clocks)" % args.note)
    print("# Gated clock nets of clk with fewer than %d loads, up to %d for each of %d clock groups within %.0f um of its "
          "leaf buffer, nearest first (%d of %d nets have room). The distance runs from the leaf buffer to the net's "
          "driver around the SRAMs and their halos, and the arrivals are the latest rise at the driver's output.%s" % (
              limit, CLOCK_CHOICES, len(groups), reach, len(room), len(slow),
              " Groups left out, with their spares in use: %s." % (
                  ", ".join("%s (%s)" % item for item in sorted(left_out.items())) or "none") if args.used else ""))
    print("group\tleaf_buffer\tnet\tdriver\tloads\tdistance_um\tarrival_slow_ns\tarrival_fast_ns")
    for row in rows:
        print("%s\t%s\t%s\t%s\t%d\t%.1f\t%.3f\t%.3f" % row)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell pool: plan, reach and list")
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "reach", "list", "clocks"):
        command = sub.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("lef", nargs="+")
    sub.choices["plan"].add_argument("--b-sites", type=int, required=True)
    sub.choices["plan"].add_argument("--out", required=True)
    sub.choices["plan"].add_argument("--margin", type=float, default=15.0)
    sub.choices["plan"].add_argument("--step", type=float, default=20.0)
    sub.choices["plan"].add_argument("--logic-rows", type=int, default=3)
    sub.choices["plan"].add_argument("--clock-rows", type=int, default=5)
    sub.choices["plan"].add_argument("--near", type=float, default=30.0)
    sub.choices["plan"].add_argument("--note", default="")
    sub.choices["plan"].add_argument("--logic", nargs="+", required=True)
    sub.choices["reach"].add_argument("--drop", action="append", default=[])
    sub.choices["reach"].add_argument("--pool")
    for name in ("reach", "list", "clocks"):
        sub.choices[name].add_argument("--used")
    sub.choices["list"].add_argument("--stepping", required=True)
    sub.choices["list"].add_argument("--note", required=True)
    sub.choices["clocks"].add_argument("--slow", required=True)
    sub.choices["clocks"].add_argument("--fast", required=True)
    sub.choices["clocks"].add_argument("--spares", required=True)
    sub.choices["clocks"].add_argument("--liberty", required=True)
    sub.choices["clocks"].add_argument("--note", required=True)
    sub.choices["clocks"].add_argument("--fanout-limit", type=int)
    sub.choices["clocks"].add_argument("--reach", type=float)
    command = sub.add_parser("match")
    command.add_argument("first")
    command.add_argument("second")
    args = parser.parse_args()
    {"plan": plan, "reach": reach, "list": listing, "match": match, "clocks": clocks}[args.command](args)


if __name__ == "__main__":
    main()
