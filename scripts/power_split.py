#!/usr/bin/env python3
"""Group the instance power table of power_split.tcl by unit, register group and clock branch."""

import collections
import fnmatch
import re
import sys

WINDOWS = ("full", "idle")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def register_group(name):
    group = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", group)


def unit_of(name):
    if name.startswith("g_slice["):
        return "u_slice (6)"
    if "." in name:
        return name.split(".")[0]
    return "-"


# Ungated sinks by what they serve, from their register names
SINK_KINDS = [
    ("synchronizers", re.compile(r"sync|_meta|_gray_s|_ack_s|_req_s")),
    ("reset logic", re.compile(r"u_\w*reset")),
    ("ingress and admission", re.compile(r"^u_ingress\.")),
    ("command port", re.compile(r"^u_cmd\.")),
    ("log domain", re.compile(r"^u_log_fifo\.")),
    ("record and tags", re.compile(r"^u_record\.")),
    ("sequencer", re.compile(r"^u_sequencer\.")),
    ("map store", re.compile(r"^u_obs_store\.")),
]


def sink_kind(name, master):
    if master.startswith("RM_"):
        return "SRAM clock pins"
    if master.startswith("sg13g2_dllrq"):
        return "scan lockup latch"
    for kind, pattern in SINK_KINDS:
        if pattern.search(name):
            return kind
    return "other ungated flops"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_split.py TABLE")
    power = {window: {} for window in WINDOWS}
    master = {}
    children = collections.defaultdict(list)
    load_pin = {}
    arrivals = {}
    roots = []
    spare_pattern = None
    with open(sys.argv[1]) as table:
        for number, line in enumerate(table, 1):
            # The database escapes brackets in names, and the timer does not
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "load" and len(fields) == 7:
                _, driver, _, load, cell, pin, arrival = fields
                arrivals[load] = float(arrival) if re.match(r"^[0-9.eE+-]+$", arrival) else None
                master[load] = cell
                load_pin[load] = pin
                if driver == "-":
                    roots.append(load)
                else:
                    children[driver].append(load)
            elif fields[0] == "spare" and len(fields) == 2 and fields[1]:
                spare_pattern = fields[1]
            elif fields[0] == "power" and len(fields) == 7 and fields[1] in WINDOWS:
                _, window, name, cell, internal, switching, leakage = fields
                master[name] = cell
                power[window][name] = (float(internal), float(switching), float(leakage))
            else:
                fail(f"line {number} of the table is not understood: {line[:80]!r}")
    for window in WINDOWS:
        if not power[window]:
            fail(f"no power lines for the {window} window")
    if not roots:
        fail("no clock network in the table")
    if spare_pattern is None:
        fail("the table names no pattern of spare cells")

    def total(window, name):
        return sum(power[window].get(name, (0.0, 0.0, 0.0)))

    # Clock network classes: a buffer above a clock gate, in a branch with no gate below it, or behind a gate
    is_gate = lambda name: master[name].startswith("sg13g2_slgcp")
    is_buffer = lambda name: name in children and not is_gate(name)
    branch = {}
    has_gate_below = {}

    def gate_below(name):
        if name not in has_gate_below:
            has_gate_below[name] = any(is_gate(c) or (is_buffer(c) and gate_below(c)) for c in children[name])
        return has_gate_below[name]

    def ungated_sinks(name):
        sinks = []
        for child in children[name]:
            if is_buffer(child):
                sinks.extend(ungated_sinks(child))
            elif not is_gate(child):
                sinks.append(child)
        return sinks

    depth = {}

    def walk(name, behind_gate, gates=0):
        depth[name] = gates
        if is_gate(name):
            branch[name] = "clock gates"
            for child in children[name]:
                walk(child, True, gates + 1)
            return
        if not is_buffer(name):
            return
        if behind_gate:
            branch[name] = "buffers behind gates"
        elif gate_below(name):
            branch[name] = "buffers above gates"
        else:
            kinds = collections.Counter(sink_kind(s, master[s]) for s in ungated_sinks(name))
            branch[name] = "buffers to ungated sinks: " + kinds.most_common(1)[0][0]
        for child in children[name]:
            walk(child, behind_gate, gates)

    for root in roots:
        walk(root, False)

    # Flops and latches clocked straight from the ungated tree
    ungated = set()
    for name, kind in branch.items():
        if kind.startswith("buffers above") or kind.startswith("buffers to"):
            for child in children[name]:
                if not is_buffer(child) and not is_gate(child):
                    ungated.add(child)

    def report(title, rows):
        print(f"\n{title}")
        print(f"{'':56s} {'full mW':>9s} {'idle mW':>9s} {'count':>6s}")
        for label, names in rows:
            full = 1e3 * sum(total("full", n) for n in names)
            idle = 1e3 * sum(total("idle", n) for n in names)
            print(f"{label:56.56s} {full:9.3f} {idle:9.3f} {len(names):6d}")

    # The spare pool is a class of its own, its flops, gates and ties too, and stays out of the flop tables.
    cells = [n for n in power["full"] if not master[n].startswith("RM_")]
    spares = {n for n in cells if fnmatch.fnmatchcase(n, spare_pattern)}
    flops = [n for n in cells if re.match(r"sg13g2_(sdf|df|dlh|dll)", master[n]) and n not in spares]
    classes = collections.defaultdict(list)
    for name in cells:
        if name in spares:
            classes["spare cells"].append(name)
        elif name in branch:
            classes["clock network: " + branch[name].split(":")[0]].append(name)
        elif name in flops:
            classes["flops and latches" + (", ungated" if name in ungated else ", gated")].append(name)
        elif total("full", name) == 0.0 and total("idle", name) == 0.0:
            classes["cells without power (fill, taps, ties)"].append(name)
        else:
            classes["logic and repair buffers"].append(name)
    report("Standard cells by class", sorted(classes.items()) + [("all standard cells", cells)])
    spare_flops = sum(1 for n in spares if re.match(r"sg13g2_s?df", master[n]))
    print(f"{len(spares)} spare cells ({spare_pattern}) in a class of their own, {spare_flops} of them flops, left out of the flop tables")

    units = collections.defaultdict(list)
    for name in flops:
        units[unit_of(name)].append(name)
    report("Flops by unit", sorted(units.items()))

    groups = collections.defaultdict(list)
    for name in flops:
        groups[re.sub(r"^g_slice\[\d+\]", "g_slice[*]", register_group(name))].append(name)
    ranked = sorted(groups.items(), key=lambda item: -sum(total("full", n) for n in item[1]))
    report("Flops by register group, the 40 largest at full load", ranked[:40])

    gates = collections.defaultdict(list)
    for name in cells:
        if name in branch and branch[name] == "clock gates":
            gates[re.sub(r"\[\d+\]", "[*]", name.replace(".u_cell", ""))].append(name)
    report("Clock gates", sorted(gates.items()))

    kinds = collections.defaultdict(list)
    for name in cells:
        if name in branch:
            kinds[branch[name]].append(name)
    report("Clock network by branch", sorted(kinds.items()))

    ungated_kinds = collections.defaultdict(list)
    for name in ungated:
        ungated_kinds[sink_kind(name, master[name])].append(name)
    report("Ungated sinks by kind (their own clock-pin power)", sorted(ungated_kinds.items()))
    for kind, names in sorted(ungated_kinds.items()):
        groups = collections.Counter(register_group(n) for n in names)
        print(f"  {kind}: " + ", ".join(f"{g} ({c})" for g, c in sorted(groups.items())))

    sizes = collections.defaultdict(list)
    for name in cells:
        if name in branch and branch[name] != "clock gates":
            sizes[f"{branch[name].split(':')[0]}, {master[name]}"].append(name)
    report("Clock buffers by branch and size", sorted(sizes.items()))

    print("\nClock arrival at the sinks (slow corner not loaded: typical, ns), by gates in series")
    print(f"{'':56s} {'min':>7s} {'mean':>7s} {'max':>7s} {'count':>6s}")
    latency = collections.defaultdict(list)
    for name, gates in depth.items():
        if is_buffer(name) or arrivals.get(name) is None:
            continue
        kind = "clock gates" if is_gate(name) else ("SRAM clock pins" if master[name].startswith("RM_") else "flops and latches")
        latency[f"{kind}, {gates} gates above"].append(arrivals[name])
    for label, values in sorted(latency.items()):
        print(f"{label:56.56s} {min(values):7.3f} {sum(values) / len(values):7.3f} {max(values):7.3f} {len(values):6d}")

    single = [n for n in cells if is_buffer(n) and len(children[n]) == 1 and is_buffer(children[n][0])]
    report("Clock buffers driving one buffer alone", [("in a chain", single)])


main()
