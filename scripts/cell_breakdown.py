#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py   Placed cells of each level by kind
# ============================================================================

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# Levels of each product, lane, staging buffer and top; both share the
# staging buffer
PRODUCTS = {
    "wde":  ("wde_lane", "wde_stage", "wde_top"),
    "wde8": ("wde8_lane", "wde_stage", "wde8_top"),
}
LEVELS = PRODUCTS["wde"]

# Instance names that the layout steps give the cells they insert
KINDS = (
    ("spares",              re.compile(r"spare_\d+_\d+_")),
    ("hold buffers",        re.compile(r"hold\d+$")),
    ("clock buffers",       re.compile(r"(clkbuf_|clkload|clock_macro_buffer|cts_|partition_clock_|clock_root_delay_)")),
    ("port buffers",        re.compile(r"(input|output)\d+$")),
    ("repeaters",           re.compile(r"(rebuffer|split|wire|load_slew|max_cap|max_length|buffer)\d+$")),
)
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def components(def_file):
    """Instance name and master of every component of a DEF file."""
    inside = False
    found = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{def_file}: a component line that cannot be read: {line.strip()}")
                found.append((fields[1].replace("\\", ""), fields[2]))
    if not inside:
        raise ValueError(f"{def_file}: no COMPONENTS section")
    return found


def breakdown(def_file, macros):
    counts = {kind: 0 for kind, _ in KINDS}
    counts.update({"logic": 0, "macros": 0, "taps and fill": 0})
    for name, master in components(def_file):
        if PHYSICAL.search(master):
            counts["taps and fill"] += 1
        elif master in macros:
            counts["macros"] += 1
        else:
            kind = next((kind for kind, pattern in KINDS if pattern.match(name)), "logic")
            counts[kind] += 1
    counts["placed cells"] = sum(counts[kind] for kind, _ in KINDS) + counts["logic"]
    return counts


# ----------------------------------------------------------------------------
# Hold buffers by the class of endpoint that they serve
# ----------------------------------------------------------------------------

PARTITION = re.compile(r"^(u_lane[0-3]|u_stage)/")


def bus(name):
    """Port or pin name without its bit index, and without an instance."""
    return re.sub(r"\[\d+\]$", "", name.split("/")[-1])


def hold_class(level, row):
    """Class of endpoint that a hold buffer serves, from its worst path."""
    start, end = row["start"], row["end"]
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    shift = "scan shift (SI)" if end.endswith("/SI") else "register to register"
    if level == LEVELS[2]:
        start_part = start_kind == "macro" and PARTITION.match(start)
        end_part = end_kind == "macro" and PARTITION.match(end)
        if start_kind == "port":
            return f"top port in: {bus(start)}"
        if end_kind == "port":
            return f"top port out: {bus(end)}"
        if start_part and end_part:
            return f"between partitions: {bus(start)}"
        if start_part:
            return f"partition to top: {bus(start)}"
        if end_part:
            return f"top to partition: {bus(end)}"
        return shift
    if start_kind == "port":
        return f"port in: {bus(start)}"
    if end_kind == "port":
        return f"port out: {bus(end)}"
    if end_kind == "macro":
        return "SRAM macro pins"
    return shift


def read_hold_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if row["slack"] == "untimed":
            raise ValueError(f"{path}: {row['buffer']} has no timed hold path")
        row["slack"] = float(row["slack"])
        row["hold_delay"] = float(row["hold_delay"])
    return rows


def level_of(flat_name):
    match = PARTITION.match(flat_name)
    if not match:
        return LEVELS[2], flat_name
    return (LEVELS[1] if match.group(1) == "u_stage" else LEVELS[0]), flat_name[match.end():]


def spread(values):
    if not values:
        return "-"
    return f"{min(values):7.1f} {statistics.median(values):7.1f}"


def hold_report(level_files, flat_file):
    """Print hold buffers, endpoints and hold slack before repair by class."""
    classes = {}
    status = 0
    for level, path in level_files.items():
        for row in read_hold_rows(path):
            classes[(level, row["buffer"])] = (hold_class(level, row), row)
    flat = defaultdict(list)
    unmatched = 0
    if flat_file:
        for row in read_hold_rows(flat_file):
            key = level_of(row["buffer"])
            if key not in classes:
                unmatched += 1
                continue
            flat[key].append(row)
    print(f"{'level':<10} {'class':<34} {'buffers':>8} {'ends':>6}   {'before repair':>15}   {'after':>7}   "
          f"{'flat before':>15}   {'flat after':>10}")
    print(f"{'':<10} {'':<34} {'':>8} {'':>6}   {'min':>7} {'median':>7}   {'min':>7}   {'min':>7} {'median':>7}   {'min':>10}")
    for level in LEVELS:
        rows_by_class = defaultdict(list)
        for (row_level, _), (name, row) in classes.items():
            if row_level == level:
                rows_by_class[name].append(row)
        for name, rows in sorted(rows_by_class.items(), key=lambda item: -len(item[1])):
            ends = {}
            for row in rows:
                ends[row["end"]] = row["slack"] - row["hold_delay"]
            flat_rows = [flat_row for row in rows for flat_row in flat.get((level, row["buffer"]), [])]
            flat_ends = {}
            for row in flat_rows:
                flat_ends[row["end"]] = row["slack"] - row["hold_delay"]
            after = min(row["slack"] for row in rows)
            flat_after = f"{min(row['slack'] for row in flat_rows):10.1f}" if flat_rows else f"{'-':>10}"
            print(f"{level:<10} {name:<34} {len(rows):>8,} {len(ends):>6}   {spread(list(ends.values()))}   {after:7.1f}   "
                  f"{spread(list(flat_ends.values())):>15}   {flat_after}")
    print("slack in ps at FF; before repair is the worst path's slack less the delay of the hold buffers on it;")
    print("flat columns time each buffer's worst path in the flat netlist, over all copies of a level")
    if unmatched:
        print(f"FAIL {unmatched} hold buffers of the flat netlist have no row in the level files")
        status = 1
    return status


def main():
    global LEVELS
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="wde")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--hold", action="append", default=[], metavar="LEVEL=CSV",
                        help="hold paths of a level (scripts/hold_level.tcl); gives the hold report instead")
    parser.add_argument("--flat-hold", metavar="CSV", help="hold paths of the flat netlist (scripts/flat_timing.tcl)")
    args = parser.parse_args()
    LEVELS = PRODUCTS[args.product]
    if args.hold:
        try:
            return hold_report(dict(entry.split("=", 1) for entry in args.hold), args.flat_hold)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {error}")
            return 1
    chosen = dict(entry.split("=", 1) for entry in args.defs)
    macros = {"fakeram_256x64", "fakeregfile_128x64", LEVELS[0], LEVELS[1]}
    columns = ["logic", "repeaters", "port buffers", "hold buffers", "clock buffers", "spares", "placed cells", "macros"]
    print(f"{'level':<10}" + "".join(f"{column:>14}" for column in columns))
    status = 0
    for level in LEVELS:
        path = Path(chosen.get(level, f"build/layout/{level}/{args.stage}.def"))
        try:
            counts = breakdown(path, macros)
        except (OSError, ValueError) as error:
            print(f"{level:<10} FAIL {error}")
            status = 1
            continue
        print(f"{level:<10}" + "".join(f"{counts[column]:>14,}" for column in columns))
    print("placed cells leave out taps and fill, and take in the spares; macros are SRAMs and partitions")
    return status


if __name__ == "__main__":
    sys.exit(main())
