#!/usr/bin/env python3
# ============================================================================
# check_spares.py   Spare islands, their area and reach at every level
# ============================================================================

import argparse
import os
import re
import statistics
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_common import PRODUCTS  # noqa: E402

AREA_LIMIT_PCT = 2.0

# Cells further than this from a spare gate of some kind are counted, with
# the box that holds them (um).
FAR_UM = 40.0

# Every island holds each of these kinds; the flop only where a register's
# clock leaf lies within reach.
KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22",
         "xor2", "xnor2", "mux2", "flop", "tie")

# Die of each level as frozen at RTL freeze (DEF units, 1000 a um)
FROZEN_DIE = {
    "wde_lane":  (0, 0, 66366, 128520),
    "wde_stage": (0, 0, 124146, 188460),
    "wde_top":   (0, 0, 469044, 193050),
    "wde8_lane": (0, 0, 71604, 140400),
    "wde8_top":  (0, 0, 490590, 204930),
}

# Farthest cell from a spare gate of each kind and from a spare flop (um),
# where a level is held to a reach. Release 2.0's top is not (row C10).
REACH_LIMITS = {
    "wde8_top": (40.0, 60.0),
}

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
KIT_LEFS = [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [KIT / "fakeregfile_128x64.lef", KIT / "fakeram_256x64.lef",
              Path("build/layout/wde_lane/wde_lane.lef"), Path("build/layout/wde_stage/wde_stage.lef"),
              Path("build/layout/wde8_lane/wde8_lane.lef")]


class Miss(Exception):
    pass


def lef_sizes(files):
    """Width and height of every macro of the LEF files, in um."""
    sizes = {}
    for path in files:
        master = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    """Units, die, core (the rows' extent) and placed components of a DEF file."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise Miss(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    units = int(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Miss(f"{path}: no ROW")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Miss(f"{path}: COMPONENTS gives {section.group(1)}, {len(components)} placed ones were read")
    # A spare whose output is on a net has been taken into use
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Miss(f"{path}: no NETS")
    used = set(re.findall(r"\(\s*(spare_\d+_\d+_[a-z0-9]+_\d+)\s+(?:Y|QN)\s*\)", nets.group(2)))
    return units, tuple(int(value) for value in die.groups()), rows, components, used


def core_box(rows, units):
    """Extent of the rows in um; a row's height is taken as its step in y or the kit's 0.27 um."""
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows)
    y1 = max(int(row[1]) for row in rows) + round(0.27 * units)
    return x0 / units, y0 / units, x1 / units, y1 / units


def judge(level, def_path, sizes, reach_limits=None):
    """Figures of one level, and the misses that fail it."""
    if reach_limits is None:
        reach_limits = REACH_LIMITS.get(level)
    units, die, rows, components, used = read_def(def_path)
    misses = []
    if level in FROZEN_DIE and die != FROZEN_DIE[level]:
        misses.append(f"die {die} differs from the frozen {FROZEN_DIE[level]}")
    cx0, cy0, cx1, cy1 = core_box(rows, units)
    core_area = (cx1 - cx0) * (cy1 - cy0)

    spares = {kind: [] for kind in KINDS}
    taken = {}
    islands = {}
    cells = []
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for name, master, x, y in components:
        name = name.replace("\\", "")
        if master not in sizes:
            raise Miss(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        area = width * height
        center = (int(x) / units + width / 2, int(y) / units + height / 2)
        found = SPARE.match(name)
        if found:
            kind = found.group(3)
            if kind not in spares:
                misses.append(f"spare {name} of unknown kind {kind}")
                continue
            if name in used:
                taken[kind] = taken.get(kind, 0) + 1
            else:
                spares[kind].append(center)
            islands.setdefault(found.group(1, 2), set()).add(kind)
            spare_area += area
        elif TAP.match(master):
            tap_area += area
        elif PHYSICAL.match(master):
            continue
        elif height > 0.27 + 1e-6:
            macro_area += area
        else:
            cells.append(center + (bool(PORT_BUFFER.match(name)),))
            cell_area += area

    if not islands:
        misses.append("no spare island")
    flopless = 0
    for island, kinds in sorted(islands.items()):
        lacking = [kind for kind in KINDS if kind not in kinds and kind != "flop"]
        if lacking:
            misses.append(f"island {island[0]}_{island[1]} lacks {', '.join(lacking)}")
        flopless += "flop" not in kinds
    if islands and flopless == len(islands):
        misses.append("no island has a spare flop")
    if not cells:
        misses.append("no standard cell")

    reach = {}
    far = set()
    for kind, places in spares.items():
        if not places or not cells:
            continue
        distances = []
        inner = [0.0]
        worst = (0.0, None)
        for cell in cells:
            distance = min(abs(cell[0] - place[0]) + abs(cell[1] - place[1]) for place in places)
            distances.append(distance)
            if not cell[2]:
                inner.append(distance)
            if distance > worst[0]:
                worst = (distance, cell)
        reach[kind] = (len(places) + taken.get(kind, 0), taken.get(kind, 0), max(distances), max(inner),
                       statistics.median(distances), worst[1])
        if kind != "flop":
            for cell, distance in zip(cells, distances):
                if distance > FAR_UM:
                    far.add(cell[:2])

    if reach_limits:
        gate_limit, flop_limit = reach_limits
        for kind, figures in reach.items():
            limit = flop_limit if kind == "flop" else gate_limit
            if figures[2] > limit:
                misses.append(f"a cell lies {figures[2]:.1f} um from a spare {kind}, over {limit:g} um")
        for kind in KINDS:
            if kind not in reach and cells:
                misses.append(f"no spare {kind} left to reach")

    share = 100.0 * spare_area / core_area
    if share > AREA_LIMIT_PCT:
        misses.append(f"spares take {share:.2f} % of the core, over {AREA_LIMIT_PCT:g} %")
    figures = {
        "die": None if level in FROZEN_DIE else die,
        "islands": len(islands),
        "islands without flops": flopless,
        "spare cells": sum(len(places) for places in spares.values()) + sum(taken.values()),
        "used": sum(taken.values()),
        "spare area": spare_area,
        "core area": core_area,
        "share": share,
        "utilization": 100.0 * (cell_area + spare_area + tap_area + macro_area) / core_area,
        "utilization without spares": 100.0 * (cell_area + tap_area + macro_area) / core_area,
        "reach": reach,
        "far": far,
    }
    return figures, misses


def report(level, path, figures, misses):
    print(f"{level}: {figures['islands']} islands ({figures['islands without flops']} without flops, out of the "
          f"clock's reach), {figures['spare cells']} spare cells, "
          f"{figures['spare area']:.1f} um2 of {figures['core area']:.1f} um2 core ({figures['share']:.2f} %), "
          f"utilization {figures['utilization']:.2f} % with spares and {figures['utilization without spares']:.2f} % "
          f"without  ({path})")
    print(f"  {figures['used']} spares in use; distances are to the nearest spare left free")
    print(f"  {'kind':<6} {'spares':>6} {'used':>5} {'farthest cell':>14} {'port buffers aside':>19} {'median':>8}"
          f"   farthest at")
    for kind, (count, used, farthest, inner, median, cell) in figures["reach"].items():
        print(f"  {kind:<6} {count:>6} {used:>5} {farthest:>11.1f} um {inner:>16.1f} um {median:>5.1f} um   "
              f"({cell[0]:.1f}, {cell[1]:.1f})")
    far = figures["far"]
    if far:
        xs = [cell[0] for cell in far]
        ys = [cell[1] for cell in far]
        print(f"  {len(far)} cells lie over {FAR_UM:g} um from a spare gate of some kind, all within x {min(xs):.1f} to "
              f"{max(xs):.1f} um and y {min(ys):.1f} to {max(ys):.1f} um")
    else:
        print(f"  every cell lies within {FAR_UM:g} um of a spare gate of each kind")
    if figures["die"]:
        print(f"  die {figures['die']} not compared, since the level has no frozen die")
    for miss in misses:
        print(f"  FAIL {miss}")


def check(defs):
    sizes = lef_sizes([path for path in KIT_LEFS + MACRO_LEFS if Path(path).is_file()])
    status = 0
    for level, path in defs.items():
        try:
            figures, misses = judge(level, path, sizes)
        except (OSError, Miss) as error:
            print(f"FAIL {level}: {error}")
            status = 1
            continue
        report(level, path, figures, misses)
        status |= bool(misses)
    print("distances are Manhattan, from each standard cell's centre to the nearest spare's; "
          f"spare area at most {AREA_LIMIT_PCT:g} % of each core")
    print(f"spare islands at every level: {'FAIL' if status else 'PASS'}")
    return status


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def synthetic_def(islands, lacking="", spare_width=0.0, used=()):
    """A 100 by 100 um block with standard cells on a 10 um grid and islands at the given places."""
    lines = ["UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    for row in range(370):
        lines.append(f"ROW row{row} site 0 {row * 270} N DO 1851 BY 1 STEP 54 0 ;")
    components = []
    for i in range(10):
        for j in range(10):
            components.append(f"- cell_{i}_{j} INVx1_ASAP7_75t_R + PLACED ( {i * 10000 + 5000} {j * 10000 + 5000} ) N ;")
    for index, (x, y) in enumerate(islands):
        for kind in KINDS:
            if kind == lacking:
                continue
            master = "SDFHx1_ASAP7_75t_R" if kind == "flop" else "INVx1_ASAP7_75t_R"
            components.append(f"- spare_{index:02d}_00_{kind}_0 {master} + FIXED ( {x} {y} ) N ;")
    if spare_width:
        components.append(f"- spare_00_00_buf_9 WIDE + FIXED ( 0 0 ) N ;")
    nets = [f"- net_{name} ( {name} Y ) ;" for name in used]
    return "\n".join(lines + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"NETS {len(nets)} ;"]
                     + nets + ["END NETS", "END DESIGN"]) + "\n"


def self_test():
    sizes = {"INVx1_ASAP7_75t_R": (0.162, 0.27), "SDFHx1_ASAP7_75t_R": (1.35, 0.27), "WIDE": (900.0, 0.27)}
    grid = [(x, y) for x in (25000, 75000) for y in (25000, 75000)]
    cases = {
        "good": (synthetic_def(grid), True),
        "within reach": (synthetic_def(grid), True),
        "out of reach": (synthetic_def(grid[:1]), False),
        "one in use": (synthetic_def(grid, used=["spare_00_00_inv_0"]), True),
        "kind missing": (synthetic_def(grid, lacking="xor2"), False),
        "area over": (synthetic_def(grid, spare_width=900.0), False),
        "no island": (synthetic_def([]), False),
        "cut": ("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 2 ;\n- a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n", False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory(prefix="spares_") as folder:
        for name, (text, expected) in cases.items():
            path = Path(folder) / f"{name.replace(' ', '_')}.def"
            path.write_text(text)
            try:
                limits = (41.0, 60.0) if "reach" in name else None
                figures, misses = judge("test", path, sizes, limits)
                passed = not misses
                if name == "good" and passed:
                    farthest = figures["reach"]["inv"][2]
                    passed = abs(farthest - 40.0) < 1.0 and figures["used"] == 0
                if name == "one in use" and passed:
                    count, used, farthest = figures["reach"]["inv"][:3]
                    passed = (count, used) == (4, 1) and figures["used"] == 1 and farthest > 41.0
            except Miss:
                passed = False
            wrong += passed != expected
            print(f"self-test {'ok' if passed == expected else 'WRONG'}: {name} {'passed' if passed else 'failed'}")
    return 1 if wrong else 0


def spares_near(def_path, box, margin):
    """Spares of each kind within the margin (um) round a box, as an ECO there would find them."""
    units, _, _, components, used = read_def(def_path)
    x0, y0, x1, y1 = box
    members = {}
    for name, _, x, y in components:
        found = SPARE.match(name.replace("\\", ""))
        if found:
            free = name.replace("\\", "") not in used
            members.setdefault(found.group(1, 2), []).append((found.group(3), int(x) / units, int(y) / units, free))
    counts = {kind: 0 for kind in KINDS}
    islands = set()
    for island, cells in members.items():
        x = statistics.mean(cell[1] for cell in cells)
        y = statistics.mean(cell[2] for cell in cells)
        if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
            islands.add(island)
            for kind, _, _, free in cells:
                counts[kind] += free
    print(f"{def_path}: {len(islands)} islands centred within {margin:g} um of x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um,"
          " free spares")
    print("  " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="wde")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--stage", default="final")
    parser.add_argument("files", nargs="*", metavar="LEVEL=PATH", help="a level's DEF in place of its final one")
    parser.add_argument("--near", metavar="LEVEL:X0,Y0,X1,Y1",
                        help="count the spares of a level within --margin um of a box, and check nothing")
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.near:
        level, box = args.near.split(":")
        return spares_near(Path(f"build/layout/{level}/{args.stage}.def"), [float(value) for value in box.split(",")],
                           args.margin)
    chosen = dict(entry.split("=", 1) for entry in args.files)
    defs = {level: Path(chosen.get(level, f"build/layout/{level}/{args.stage}.def")) for level in PRODUCTS[args.product].levels}
    return check(defs)


if __name__ == "__main__":
    sys.exit(main())
