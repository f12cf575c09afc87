#!/usr/bin/env python3
"""Wiring of a metal-only ECO in DEF: splice the rerouted nets into the patched layout, and compare with the base.

  def_splice.py splice PATCHED.def ROUTED.def NETS.tsv DIODES.tsv OUT.def
  def_splice.py compare BASE.def FINAL.def NETS.tsv
"""

import argparse
import collections
import re
import sys

HELD_LAYERS = ("TopMetal1", "TopVia1")


def fail(message):
    sys.exit("FAIL " + message)


def read_sections(path):
    """The file as text before NETS, the NETS entries by name in order, and text after END NETS."""
    with open(path) as file:
        text = file.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("%s has no NETS section" % path)
    nets = collections.OrderedDict()
    for entry in re.findall(r"^    - .*?;\n", text[start.end():end.start()], re.M | re.S):
        name = entry.split(None, 2)[1]
        if name in nets:
            fail("%s holds net %s twice" % (path, name))
        nets[name] = entry
    body = "".join(nets.values())
    if body != text[start.end():end.start()]:
        fail("%s: NETS section read incompletely" % path)
    return text[:start.start()], nets, text[end.end():]


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        fail("%s has no %s section" % (path, name))
    return match.group(0)


def read_table(path, first):
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t")[0] != first:
        fail("%s has no header starting with '%s'" % (path, first))
    return [line.split("\t") for line in lines[1:]]


def read_nets(path):
    return [fields[0] for fields in read_table(path, "net")]


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def routing(entry):
    return entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""


def held_layer_lines(text):
    return sorted(line.strip() for line in text.splitlines() if any(layer in line for layer in HELD_LAYERS))


def splice(arguments):
    head, patched, tail = read_sections(arguments.patched)
    routed_head, routed, _ = read_sections(arguments.routed)
    touched = read_nets(arguments.nets)
    diodes = collections.defaultdict(list)
    for instance, pin, net in read_table(arguments.diodes, "instance"):
        diodes[net].append((instance, pin))

    # The scratch design may add no cell, and each rerouted net keeps its pins, with any diode of the pool
    # that the antenna repair connected.
    if section(head, "COMPONENTS", arguments.patched) != section(routed_head, "COMPONENTS", arguments.routed):
        fail("the router changed the cells of the scratch design")
    for name in touched:
        if name not in patched or name not in routed:
            fail("net %s is missing from the patched or the routed design" % name)
        if sorted(connections(patched[name]) + diodes[name]) != connections(routed[name]):
            fail("net %s has other pins after routing" % name)
        if not routing(routed[name]) and len(connections(routed[name])) > 1:
            fail("net %s was not routed" % name)
        patched[name] = routed[name]

    with open(arguments.out, "w") as file:
        file.write(head + "NETS %d ;\n" % len(patched) + "".join(patched.values()) + "END NETS\n" + tail)
    print("Splice: %d rerouted nets into %s" % (len(touched), arguments.out))


def compare(arguments):
    base_head, base, base_tail = read_sections(arguments.base)
    final_head, final, final_tail = read_sections(arguments.final)
    touched = set(read_nets(arguments.nets))
    faults = []

    # Cells, pins, rows, grid and every special wire stay as they were
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = section(base_head, name, arguments.base) == section(final_head, name, arguments.final)
        print("%s: %s" % (name.capitalize(), "unchanged" if same else "CHANGED"))
        if not same:
            faults.append("%s differ from the base" % name)
    if base_head != final_head or base_tail != final_tail:
        faults.append("the sections around the nets differ from the base")

    # Nets whose wiring differs
    rewired = sorted(name for name in set(base) | set(final) if base.get(name) != final.get(name))
    new = sorted(name for name in final if name not in base)
    removed = sorted(name for name in base if name not in final)
    others = [name for name in rewired if name not in touched]
    print("Nets whose wiring differs from the base: %d (%d of them new), of %d touched nets"
          % (len([name for name in rewired if routing(base.get(name, "")) != routing(final.get(name, ""))]),
             len(new), len(touched)))
    print("Nets whose entry differs from the base: %d" % len(rewired))
    if removed:
        faults.append("%d nets of the base are gone: %s" % (len(removed), " ".join(removed[:10])))
    if others:
        faults.append("%d untouched nets differ from the base: %s" % (len(others), " ".join(others[:10])))

    held = held_layer_lines(section(base_head + base_tail, "SPECIALNETS", arguments.base) + "".join(base.values()))
    now = held_layer_lines(section(final_head + final_tail, "SPECIALNETS", arguments.final) + "".join(final.values()))
    if held != now:
        faults.append("wiring on %s changed" % " and ".join(HELD_LAYERS))
    print("%s wiring: %d shapes, %s" % (HELD_LAYERS[0], len(held), "unchanged" if held == now else "CHANGED"))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("diodes")
    command.add_argument("out")
    command.set_defaults(run=splice)
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("final")
    command.add_argument("nets")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
