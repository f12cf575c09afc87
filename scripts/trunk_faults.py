#!/usr/bin/env python3
"""Faulty copies of a routed DEF for the trunk check: a moved branch buffer and two swapped branches."""

import argparse
import re
import sys

MOVED_CELL = "clktrunk_seed"
MOVE_UM = 10.0
SWAPPED = ("band_west", "band_east")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"trunk_faults: no {name} section")
    return start.end(), end.start()


def entry(text, name, bounds):
    """Span of the entry '- name ... ;' within a section."""
    first, last = bounds
    match = re.compile(rf"^\s*- {re.escape(name)}\s", re.M).search(text, first, last)
    if not match:
        sys.exit(f"trunk_faults: no entry {name}")
    end = text.find(";", match.end(), last)
    if end < 0:
        sys.exit(f"trunk_faults: entry {name} has no end")
    return match.start(), end + 1


def moved(text, dbu):
    begin, end = entry(text, MOVED_CELL, section(text, "COMPONENTS"))
    component = text[begin:end]
    place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", component)
    if not place:
        sys.exit(f"trunk_faults: {MOVED_CELL} has no place")
    x = int(place.group(2))
    shifted = x + round(MOVE_UM * dbu)
    component = component[:place.start(2)] + str(shifted) + component[place.end(2):]
    print(f"trunk_faults: {MOVED_CELL} moved from x {x} to {shifted} dbu")
    return text[:begin] + component + text[end:]


def swapped(text):
    bounds = section(text, "NETS")
    west, east = SWAPPED
    pins = {region: f"( clktrunk_{region} X )" for region in SWAPPED}
    spans = sorted((entry(text, f"clkbranch_{region}", bounds), region) for region in SWAPPED)
    pieces = []
    cursor = 0
    for (begin, end), region in spans:
        other = east if region == west else west
        net = text[begin:end]
        if net.count(pins[region]) != 1:
            sys.exit(f"trunk_faults: clkbranch_{region} is not driven by clktrunk_{region}")
        pieces += [text[cursor:begin], net.replace(pins[region], pins[other])]
        cursor = end
        print(f"trunk_faults: clkbranch_{region} now driven by clktrunk_{other}")
    pieces.append(text[cursor:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF with the trunk")
    parser.add_argument("prefix", help="output prefix; writes PREFIX_moved.def and PREFIX_swapped.def")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("trunk_faults: no UNITS DISTANCE MICRONS line")

    for case, faulty in (("moved", moved(text, int(units.group(1)))), ("swapped", swapped(text))):
        with open(f"{args.prefix}_{case}.def", "w") as output:
            output.write(faulty)


if __name__ == "__main__":
    main()
