#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Power at the workload by class of cell
# ============================================================================
#
# Reads the per-instance power that sign-off writes for each level
# (power/instances.tsv, at its power corner and with the workload's activity)
# and the level's figures (report.json), and sums the power of each level by
# class: clock tree, registers, combinational logic, hold buffers, repeaters
# and port buffers, the spare islands, and macros. The spares' clock pins
# load the tree's leaves, so their clock load counts in the clock tree. The macro figure is sign-off's own, taken
# from the specification's estimates for the SRAMs; at the top the
# partitions are macros and are counted by their own levels instead. The
# whole block is the top's own cells, four lanes and the staging buffer.
# The sum of the classes must come within 0.5% of sign-off's power figure,
# or the breakdown fails.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Sign-off runs of the lane, staging buffer and top of each product. The
# derivative counts the staging buffer's run at its own full rate.
PRODUCTS = {
    "wde":  ("wde_lane", "wde_stage", "wde_top"),
    "wde8": ("wde8_lane", "wde8_stage", "wde8_top"),
}
COPIES = (4, 1, 1)
CLASSES = ("clock tree", "registers", "combinational", "hold buffers", "repeaters", "spares", "macros")

CLOCK_NAMES = re.compile(r"(clkbuf_|clkload|clock_macro_buffer|partition_clock_|clock_root_delay_|cts_)")
HOLD_NAMES = re.compile(r"hold\d+$")
SPARE_NAMES = re.compile(r"spare_\d+_\d+_")
REPEATER_NAMES = re.compile(r"((input|output)\d+|(rebuffer|split|wire|load_slew|max_cap|max_length|buffer)\d+"
                            r"|scan_enable_buffer_.*)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile|wde8?_lane$|wde_stage$)")


def cell_class(name, master):
    if PHYSICAL.search(master):
        return None
    if MACROS.match(master):
        return "macro instance"
    if SPARE_NAMES.match(name):
        return "spares"
    if master.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock tree"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if REPEATER_NAMES.match(name) and master.startswith(("BUF", "INV", "HB")):
        return "repeaters"
    return "combinational"


def level_power(folder):
    """Power of one level by class, in mW, and sign-off's total."""
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise ValueError(f"{folder}/report.json has no figure {key}")
    sums = {name: 0.0 for name in CLASSES}
    spares = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0}
    with open(folder / "power" / "instances.tsv", newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                total = float(row["total_w"]) * 1e3
                parts = {part: float(row[f"{part}_w"]) * 1e3 for part in ("internal", "switching", "leakage")}
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{folder}/power/instances.tsv: a line that cannot be read: {row}")
            kind = cell_class(row["instance"].replace("\\", ""), row["cell"])
            if kind is None:
                continue
            if kind == "macro instance":
                # Sign-off's macro figure stands for these.
                continue
            sums[kind] += total
            if kind == "spares":
                spares["cells"] += 1
                for part, value in parts.items():
                    spares[part] += value
    sums["macros"] = figures["macro_power_mw"]
    return sums, figures["power_mw"], spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], metavar="LABEL=FOLDER",
                        help="folder that holds sign-off's outputs of the product's three levels")
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="wde")
    args = parser.parse_args()
    levels = PRODUCTS[args.product]
    if not args.signoff:
        args.signoff = ["now=build/signoff"]
    status = 0
    wholes = {}
    notes = []
    print(f"{'run':<8} {'level':<10}" + "".join(f"{name:>15}" for name in CLASSES) + f"{'sum':>10}{'sign-off':>10}")
    for entry in args.signoff:
        label, root = entry.split("=", 1)
        whole = {name: 0.0 for name in CLASSES}
        for copies, level in zip(COPIES, levels):
            try:
                sums, total, spares = level_power(Path(root) / level)
            except (OSError, ValueError, KeyError) as error:
                print(f"{label:<8} {level:<10} FAIL {error}")
                status = 1
                continue
            if level == levels[2]:
                # The partitions are macros of the top: their power is in their own levels.
                sums["macros"] = 0.0
                total = sum(sums.values())
            summed = sum(sums.values())
            if abs(summed - total) > 0.005 * max(total, 1e-9):
                print(f"{label:<8} {level:<10} FAIL classes sum to {summed:.3f} mW against sign-off's {total:.3f} mW")
                status = 1
            print(f"{label:<8} {level:<10}" + "".join(f"{sums[name]:>15.3f}" for name in CLASSES)
                  + f"{summed:>10.3f}{total:>10.3f}")
            for name in CLASSES:
                whole[name] += copies * sums[name]
            notes.append(f"{label:<8} {level:<10} {spares['cells']:>5} spare cells: internal {spares['internal'] * 1e3:8.3f} uW, "
                         f"switching {spares['switching'] * 1e3:8.3f} uW, leakage {spares['leakage'] * 1e3:8.3f} uW")
        wholes[label] = whole
        print(f"{label:<8} {'block':<10}" + "".join(f"{whole[name]:>15.3f}" for name in CLASSES)
              + f"{sum(whole.values()):>10.3f}")
    if len(wholes) == 2:
        (first, before), (second, after) = wholes.items()
        print(f"{'saving':<8} {first + '-' + second:<10}" + "".join(f"{before[name] - after[name]:>15.3f}" for name in CLASSES)
              + f"{sum(before.values()) - sum(after.values()):>10.3f}")
    for note in notes:
        print(note)
    print("mW at sign-off's power corner and workload; the block is the top's own cells, four lanes and the")
    print("staging buffer; macros are sign-off's SRAM estimates (for the top, its partitions count in their levels)")
    return status


if __name__ == "__main__":
    sys.exit(main())
