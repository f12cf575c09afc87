#!/usr/bin/env python3
"""Port timing of the block's Liberty views against the specification's port budgets."""

import bisect
import fnmatch
import os
import re
import sys
import tomllib

# The views' clock tree delays must match the registers' arrivals in the timer this closely.
TREE_TOLERANCE = 0.02

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def parse(path):
    with open(path) as file:
        text = file.read()
    tokens = [token for token in TOKEN.findall(text) if not token.isspace() and token != "\\\n" and not token.startswith("/*")]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[word] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise SystemExit(f"{path}: cannot read the Liberty near '{word} {tokens[position]}'")
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(word, args)
                statements(child)
                position += 1
                group.groups.append(child)
            else:
                group.attributes.setdefault(word, args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1

    top = Group("file", [])
    statements(top)
    libraries = top.find("library")
    if not libraries:
        raise SystemExit(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(item) for item in ",".join(text if isinstance(text, list) else [text]).replace('"', "").split(",") if item.strip()]


class Table:
    """A lookup table with its axes by variable name."""

    def __init__(self, library, group):
        template = {item.name(): item for item in library.find("lu_table_template")}.get(group.name())
        self.values = numbers(group.attributes["values"])
        self.axes = []
        for index in (1, 2):
            axis = group.attributes.get(f"index_{index}") or (template and template.attributes.get(f"index_{index}"))
            variable = template and template.attributes.get(f"variable_{index}")
            if axis:
                self.axes.append((variable, numbers(axis)))

    def at(self, **point):
        if not self.axes:
            return self.values[0]
        weights = []
        for variable, axis in self.axes:
            x = point[variable]
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            low = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
            share = (x - axis[low]) / (axis[low + 1] - axis[low])
            weights.append([(low, 1 - share), (low + 1, share)])
        total = 0.0
        if len(weights) == 1:
            for i, w in weights[0]:
                total += w * self.values[i]
        else:
            columns = len(self.axes[1][1])
            for i, wi in weights[0]:
                for j, wj in weights[1]:
                    total += wi * wj * self.values[i * columns + j]
        return total


def pins(group):
    found = {}
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                found[name] = child
        elif child.kind == "bus":
            found.update(pins(child))
    return found


def cell_of(library, name):
    cells = [cell for cell in library.find("cell") if cell.name() == name]
    if not cells:
        raise SystemExit(f"library {library.name()} has no cell {name}")
    return cells[0]


def arcs(library, pin, kinds):
    """Timing groups of a pin, by (related pin, timing type), each with its tables and whether it holds early times."""
    found = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type")
        if kind not in kinds:
            continue
        key = (timing.attributes.get("related_pin", ""), kind)
        tables = {table.kind: Table(library, table) for table in timing.groups}
        found.setdefault(key, []).append(("sdf_cond" in timing.attributes, tables))
    return found


def value(library, entries, names, early, point):
    """Worst value of the named tables: the largest late one, or the smallest early one where the view has early groups."""
    chosen = [tables for is_early, tables in entries if is_early == early] or [tables for _, tables in entries]
    values = [tables[name].at(**point) for tables in chosen for name in names if name in tables]
    if not values:
        raise ValueError("no table")
    return min(values) if early else max(values)


def netlist_ports(path, design):
    """Ports of the netlist's module, bit by bit, with their direction."""
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no module {design}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    limits = tomllib.load(open(os.environ["CHECK_LIMITS"], "rb"))
    views = {corner: parse(os.environ[f"CHECK_{corner.upper()}_LIB"]) for corner in ("slow", "typical", "fast")}
    design = os.environ["CHECK_DESIGN"]
    mode = "func"

    # Input slews, and the mean and range of the registers' clock arrivals, from the timer at both corners
    slews = {}
    measured = {}
    for path in os.environ["CHECK_ARRIVALS"].split():
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["slew"]:
                slews[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[:1] == ["clock"]:
                measured[(fields[1], fields[2])] = tuple(float(field) for field in fields[3:6])

    held = set()
    for line in open(os.environ["CHECK_MODE_SDC"]):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    asynchronous = set()
    for line in open(os.environ["CHECK_MODE_SDC"]):
        match = re.match(r"\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            asynchronous.update(match.group(1).split())

    def applies(entry):
        return mode in entry.get("modes", [mode])

    clocks = {}
    for entry in limits["timing"].get("clock", []):
        for name in entry["name"]:
            if applies(entry) and name not in clocks:
                clocks[name] = entry

    ports = [entry for entry in limits["timing"].get("port", []) if applies(entry)]
    defaults = next(entry for entry in ports if entry["name"] == ["*"])
    load = defaults["load_ff"] / 1000.0

    def budget(port, direction, clock):
        base = re.sub(r"\[\d+\]$", "", port)
        for entry in ports:
            if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
                if f"{direction}_ns" in entry:
                    return entry[f"{direction}_ns"]
                if f"{direction}_pct" in entry:
                    return [share / 100.0 * clocks[clock]["period_ns"] for share in entry[f"{direction}_pct"]]
        raise SystemExit(f"no port budget matches {port}")

    faults = []
    worst = {}

    def fail(text):
        faults.append(text)
        print(f"FAIL {text}")

    def record(check, margin, port, clock):
        if check not in worst or margin < worst[check][0]:
            worst[check] = (margin, port, clock)

    def slew(corner, port):
        if (corner, port) not in slews:
            raise SystemExit(f"the timer gave no slew of {port} at the {corner} corner")
        return max(slews[(corner, port)])

    def clock_slew(corner, clock):
        if (corner, clock) not in slews:
            raise SystemExit(f"the timer gave no slew of {clock} at the {corner} corner")
        return slews[(corner, clock)][0]

    def mean_arrival(clock, corner):
        if (clock, corner) not in measured:
            raise SystemExit(f"the timer gave no arrival of {clock} at the {corner} corner")
        return measured[(clock, corner)][0]

    cells = {corner: cell_of(library, design) for corner, library in views.items()}
    for corner, library in views.items():
        print(f"view {corner}: library {library.name()}, cell {design}, {len(pins(cells[corner]))} pins, "
              f"{library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C")

    # Pins of every view against the netlist's ports
    netlist = netlist_ports(os.environ["CHECK_NETLIST"], design)
    for corner in views:
        view_pins = {name: pin.attributes.get("direction") for name, pin in pins(cells[corner]).items()}
        missing = sorted(set(netlist) - set(view_pins))
        extra = sorted(set(view_pins) - set(netlist))
        turned = sorted(name for name in set(netlist) & set(view_pins) if netlist[name] != view_pins[name])
        text = f"{corner} view: {len(view_pins)} pins against {len(netlist)} ports of the netlist"
        if missing or extra or turned:
            fail(f"{text}, missing {missing[:4]}, extra {extra[:4]}, other direction {turned[:4]}")
        else:
            print(f"pass {text}, same names and directions")

    # Budgets at the slow corner for setup and the fast corner for hold
    # Both count from the registers' mean clock arrival. The port drivers are taken as equal on clock and
    # data, so their delay cancels, and only their slews enter the tables.
    for corner in ("slow", "fast"):
        library = views[corner]
        for port, pin in sorted(pins(cells[corner]).items()):
            direction = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true" or direction not in ("input", "output"):
                continue
            if direction == "input":
                checks = arcs(library, pin, {"setup_rising", "hold_rising"})
                if not checks:
                    if port in held:
                        continue
                    fail(f"{corner} view: input {port} has no setup or hold arc")
                    continue
                if port in asynchronous:
                    continue
                for (clock, kind), entries in checks.items():
                    if clock not in clocks:
                        fail(f"{corner} view: input {port} is timed against {clock}, which the limits do not give")
                        continue
                    period = clocks[clock]["period_ns"]
                    hold_uncertainty, setup_uncertainty = clocks[clock]["uncertainty_ns"]
                    point = {"related_pin_transition": clock_slew(corner, clock), "constrained_pin_transition": slew(corner, port)}
                    low, high = budget(port, "input", clock)
                    arrival = mean_arrival(clock, corner)
                    if kind == "setup_rising" and corner == "slow":
                        setup = value(library, entries, ("rise_constraint", "fall_constraint"), False, point)
                        margin = period - setup_uncertainty - high - arrival - setup
                        record("input setup, slow", margin, port, clock)
                        if margin < 0:
                            fail(f"input {port}: setup {setup:.3f} ns + budget {high:.3f} + arrival {arrival:.3f} + uncertainty {setup_uncertainty:.2f} exceeds the {period} ns period of {clock} by {-margin:.3f} ns")
                    if kind == "hold_rising" and corner == "fast":
                        hold = value(library, entries, ("rise_constraint", "fall_constraint"), False, point)
                        margin = arrival + low - hold - hold_uncertainty
                        record("input hold, fast", margin, port, clock)
                        if margin < 0:
                            fail(f"input {port}: hold {hold:.3f} ns + uncertainty {hold_uncertainty:.2f} exceeds arrival {arrival:.3f} + minimum delay {low:.3f} by {-margin:.3f} ns")
            else:
                checks = arcs(library, pin, {"rising_edge"})
                if not checks:
                    fail(f"{corner} view: output {port} has no clock-to-output arc")
                    continue
                for (clock, kind), entries in checks.items():
                    if clock not in clocks:
                        fail(f"{corner} view: output {port} is timed from {clock}, which the limits do not give")
                        continue
                    period = clocks[clock]["period_ns"]
                    hold_uncertainty, setup_uncertainty = clocks[clock]["uncertainty_ns"]
                    point = {"input_net_transition": clock_slew(corner, clock), "total_output_net_capacitance": load}
                    low, high = budget(port, "output", clock)
                    arrival = mean_arrival(clock, corner)
                    if corner == "slow":
                        delay = value(library, entries, ("cell_rise", "cell_fall"), False, point)
                        margin = period - setup_uncertainty - high - (delay - arrival)
                        record("output clock to output, slow", margin, port, clock)
                        if margin < 0:
                            fail(f"output {port}: clock to output {delay:.3f} ns - arrival {arrival:.3f} + budget {high:.3f} + uncertainty {setup_uncertainty:.2f} exceeds the {period} ns period of {clock} by {-margin:.3f} ns")
                    else:
                        delay = value(library, entries, ("cell_rise", "cell_fall"), True, point)
                        margin = delay - arrival + low - hold_uncertainty
                        record("output hold, fast", margin, port, clock)
                        if margin < 0:
                            fail(f"output {port}: early clock to output {delay:.3f} ns is {-margin:.3f} ns short of arrival {arrival:.3f} + uncertainty {hold_uncertainty:.2f}")

    for check, (margin, port, clock) in sorted(worst.items()):
        print(f"{'pass' if margin >= 0 else 'FAIL'} {check}: least margin {margin:.3f} ns, at {port} ({clock})")
    for check in ("input setup, slow", "input hold, fast", "output clock to output, slow", "output hold, fast"):
        if check not in worst:
            fail(f"no port was judged for {check}")
    skipped = sorted(set(pins(cells["slow"])) & (held | asynchronous))
    print(f"note: no port budget for {', '.join(skipped)} (held by case analysis, or asynchronous with a bound inside the block)")

    # Corners apart: each output and clock tree is faster at typical than at slow, and at fast than at typical
    order = ("slow", "typical", "fast")
    compared = 0
    for port, pin in sorted(pins(cells["slow"]).items()):
        kinds = {"rising_edge", "max_clock_tree_path", "min_clock_tree_path"}
        for key in arcs(views["slow"], pin, kinds):
            point = {"input_net_transition": clock_slew("slow", key[0] or port), "total_output_net_capacitance": load}
            delays = []
            for corner in order:
                corner_pin = pins(cells[corner]).get(port)
                entries = corner_pin and arcs(views[corner], corner_pin, kinds).get(key)
                if not entries:
                    fail(f"{corner} view: {port} lacks the arc {key[1]} from {key[0] or port} of the slow view")
                    break
                delays.append(value(views[corner], entries, ("cell_rise", "cell_fall"), False, point))
            else:
                compared += 1
                if not delays[0] > delays[1] > delays[2]:
                    fail(f"{port}: {key[1]} from {key[0] or port} is {delays[0]:.3f}, {delays[1]:.3f} and {delays[2]:.3f} ns at slow, typical and fast, not falling")
    if compared:
        print(f"pass {compared} delay arcs compared across the corners" if not any("not falling" in fault for fault in faults)
              else f"FAIL delay arcs compared across the corners")
    else:
        fail("no delay arc to compare across the corners")

    # Clock tree of each view against the registers' clock arrivals in the timer
    for corner in ("slow", "fast"):
        for clock in clocks:
            pin = pins(cells[corner]).get(clock)
            if pin is None:
                fail(f"{corner} view: no clock pin {clock}")
                continue
            trees = arcs(views[corner], pin, {"min_clock_tree_path", "max_clock_tree_path"})
            if ("", "min_clock_tree_path") not in trees or ("", "max_clock_tree_path") not in trees:
                fail(f"{corner} view: {clock} has no clock tree delays")
                continue
            point = {"input_net_transition": clock_slew(corner, clock)}
            early = value(views[corner], trees[("", "min_clock_tree_path")], ("cell_rise",), False, point)
            late = value(views[corner], trees[("", "max_clock_tree_path")], ("cell_rise",), False, point)
            mean = mean_arrival(clock, corner)
            first, last = measured[(clock, corner)][1:]
            text = (f"{corner} view: {clock} tree {early:.3f} to {late:.3f} ns, registers in the timer {first:.3f} to "
                    f"{last:.3f} ns, mean {mean:.3f} ns")
            if abs(early - first) <= TREE_TOLERANCE and abs(late - last) <= TREE_TOLERANCE and early <= mean <= late:
                print(f"pass {text}")
            else:
                fail(f"{text}, more than {TREE_TOLERANCE} ns apart or the mean outside")

    print(f"Liberty check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
