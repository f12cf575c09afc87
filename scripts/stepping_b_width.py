#!/usr/bin/env python3
"""Core width of stepping B, in whole sites, for a placed utilization of 48%."""

import argparse
import re


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body)
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), bool(block))
    return sizes


def def_areas(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        y_values = [int(row[1]) for row in rows]
        core = (min(y_values), max(y_values))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = 0.0
    macros = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if master not in sizes:
            raise SystemExit(f"{path}: no LEF size for {master}")
        area, block = sizes[master]
        if block:
            macros += area
        else:
            cells += area
    return cells, macros, units, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="B's outline stage: A's routed netlist without buffers")
    parser.add_argument("--placed", required=True, help="B's detailed placement")
    parser.add_argument("--core-height", type=float, required=True)
    parser.add_argument("--site", type=float, required=True)
    parser.add_argument("--a-sites", type=int, required=True, help="A's core width in sites")
    parser.add_argument("--target", type=float, default=0.48)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start_cells, macros, _, _ = def_areas(args.start, sizes)
    placed_cells, placed_macros, _, _ = def_areas(args.placed, sizes)
    if abs(placed_macros - macros) > 1.0:
        raise SystemExit("macro area differs between the two layouts")
    growth = placed_cells / start_cells - 1.0

    # Width for the target, and the whole number of sites nearest to it
    width = (placed_cells + macros) / (args.target * args.core_height)
    low = int(width / args.site)
    best = min((low, low + 1), key=lambda sites: abs((placed_cells + macros) / (sites * args.site * args.core_height) - args.target))
    utilization = (placed_cells + macros) / (best * args.site * args.core_height)

    print(f"starting netlist cells {start_cells:.0f} um2, macros {macros:.0f} um2")
    print(f"placed cells {placed_cells:.0f} um2 ({100 * growth:+.2f}% over the starting netlist)")
    print(f"core height {args.core_height:.2f} um, site {args.site:.2f} um")
    print(f"width for {100 * args.target:.1f}%: {width:.2f} um")
    print(f"core width {best} sites ({best * args.site:.2f} um), utilization {100 * utilization:.3f}%")
    print(f"strip {args.a_sites - best} sites ({(args.a_sites - best) * args.site:.2f} um) of A's {args.a_sites}")


if __name__ == "__main__":
    main()
