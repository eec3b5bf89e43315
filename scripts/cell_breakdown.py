#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py   Placed cells of each level by kind
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("wde_lane", "wde_stage", "wde_top")

# Instance names that the layout steps give the cells they insert
KINDS = (
    ("hold buffers",        re.compile(r"hold\d+$")),
    ("clock buffers",       re.compile(r"(clkbuf_|clkload|clock_macro_buffer|cts_)")),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--stage", default="final")
    args = parser.parse_args()
    chosen = dict(entry.split("=", 1) for entry in args.defs)
    macros = {"fakeram_256x64", "fakeregfile_128x64", "wde_lane", "wde_stage"}
    columns = ["logic", "repeaters", "port buffers", "hold buffers", "clock buffers", "placed cells", "macros"]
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
    print("placed cells leave out taps and fill; macros are SRAMs and partitions")
    return status


if __name__ == "__main__":
    sys.exit(main())
