#!/usr/bin/env python3
# ============================================================================
# layout_bumps.py   Bump feed points on the top's M9 straps
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
POINT_STEP = 4.0

STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path, layer):
    """Centre lines of the supply straps on one layer, by net, in um."""
    units = 1000.0
    straps = defaultdict(list)
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and match.group(1) == layer:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    straps[net].append(tuple(value / units for value in (x0, y0, x1, y1)))
    return straps


def bump_centres(start, end):
    """Bumps every pitch along a strap, centred on it, each pad on the strap."""
    count = int((end - start - BUMP_SIZE) // BUMP_PITCH) + 1
    middle = (start + end) / 2
    return [middle + (index - (count - 1) / 2) * BUMP_PITCH for index in range(count)]


def feed_points(strap, layer):
    """Points along the strap under each pad, its edges included."""
    x0, y0, x1, y1 = strap
    vertical = x0 == x1
    start, end = sorted((y0, y1) if vertical else (x0, x1))
    steps = int(BUMP_SIZE / POINT_STEP)
    points = []
    for centre in bump_centres(start, end):
        for step in range(steps + 1):
            along = round(centre - BUMP_SIZE / 2 + step * POINT_STEP, 3)
            points.append([layer, x0, along] if vertical else [layer, along, y0])
    return points


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of the supply nets as TOML.")
    parser.add_argument("def_file", nargs="?", default="build/layout/wde_top/final.def")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--update", metavar="TOML", help="replace the sources lines of this sign-off file")
    options = parser.parse_args()

    straps = read_straps(options.def_file, options.layer)
    lines = {}
    for net in options.nets:
        if not straps[net]:
            sys.exit(f"layout_bumps: no {options.layer} straps of {net} in {options.def_file}")
        points = [point for strap in sorted(straps[net]) for point in feed_points(strap, options.layer)]
        text = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        lines[net] = f"sources.{net} = [{text}]"
        print(lines[net])
        # Straps closer than a pad's width share its pads.
        columns = []
        for strap in sorted(straps[net]):
            if columns and strap[0] - columns[-1][-1][0] < BUMP_SIZE:
                columns[-1].append(strap)
            else:
                columns.append([strap])
        pads = sum(len(bump_centres(*sorted((column[0][1], column[0][3])))) for column in columns)
        print(f"# {net}: {len(straps[net])} straps in {len(columns)} columns, {pads} pads, {len(points)} points",
              file=sys.stderr)

    if options.update:
        with open(options.update) as handle:
            old = handle.read().splitlines()
        new = [lines[line.split(".")[1].split()[0]] if line.startswith("sources.") and line.split(".")[1].split()[0] in lines
               else line for line in old]
        if sum(line.startswith("sources.") for line in old) != len(lines):
            sys.exit(f"layout_bumps: {options.update} has not one sources line for each of {' '.join(lines)}")
        with open(options.update, "w") as handle:
            handle.write("\n".join(new) + "\n")


if __name__ == "__main__":
    main()
