#!/usr/bin/env python3
# ============================================================================
# check_slvt.py   SLVT share of the cells at every level
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_common import PRODUCTS  # noqa: E402

LIMIT_PCT = 25.0

# Cells that count: the kit's logic cells, without taps, fill and decaps
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def layout_source(level):
    """The newest placed DEF of the level, else its newest layout netlist, else the synthesized netlist."""
    folder = Path(f"build/layout/{level}")
    for pattern in ("*.def", "*.v"):
        found = [path for path in folder.glob(pattern) if path.stem in ("place", "clock", "route", "final")]
        if found:
            return max(found, key=lambda path: path.stat().st_mtime)
    synthesized = Path(f"build/synth/{level}/{level}.v")
    return synthesized if synthesized.is_file() else None


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS gives {section.group(1)} and {len(masters)} were read")
    return masters


def masters_in_netlist(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters.append(match.group(1))
    return masters


def count(path):
    """(cells, SLVT cells, other masters) of a DEF or netlist."""
    text = path.read_text()
    masters = masters_in_def(text) if path.suffix == ".def" else masters_in_netlist(text)
    cells = [master for master in masters if KIT_CELL.search(master) and not PHYSICAL.match(master)]
    others = sorted({master for master in masters if not KIT_CELL.search(master)})
    slvt = sum(master.endswith("_SL") for master in cells)
    return len(cells), slvt, others


def judge(level, path):
    if path is None:
        print(f"FAIL {level:<10} no placed DEF or netlist under build/layout/{level} or build/synth/{level}")
        return False
    try:
        cells, slvt, others = count(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {level:<10} {path}: {error}")
        return False
    if cells == 0:
        print(f"FAIL {level:<10} {path}: no kit cell found")
        return False
    share = 100.0 * slvt / cells
    passed = share <= LIMIT_PCT
    print(f"{'ok  ' if passed else 'FAIL'} {level:<10} {share:6.2f} % SLVT  {slvt:>6} of {cells:>6} cells  {path}")
    if others:
        print(f"     {'':<10} not counted: {', '.join(others)}")
    return passed


def self_test():
    """Small DEF files that must pass, fail and fail to be read."""
    with tempfile.TemporaryDirectory(prefix="slvt_") as folder:
        return _self_test(Path(folder))


def _self_test(folder):
    rows = {
        "within": ["INVx1_ASAP7_75t_SL"] * 2 + ["INVx1_ASAP7_75t_R"] * 8 + ["TAPCELL_ASAP7_75t_R"] * 4,
        "over": ["INVx1_ASAP7_75t_SL"] * 3 + ["INVx1_ASAP7_75t_L"] * 7 + ["fakeram_256x64"],
        "empty": ["TAPCELL_ASAP7_75t_R"] * 4,
    }
    for name, masters in rows.items():
        lines = [f"    - cell{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
        (folder / f"{name}.def").write_text(f"COMPONENTS {len(masters)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n")
    (folder / "cut.def").write_text("COMPONENTS 3 ;\n    - cell0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    expected = {"within": True, "over": False, "empty": False, "cut": False}
    wrong = 0
    for name, outcome in expected.items():
        result = judge(f"test_{name}", folder / f"{name}.def")
        wrong += result != outcome
        print(f"self-test {'ok' if result == outcome else 'WRONG'}: {name} {'passed' if result else 'failed'}")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="wde")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("files", nargs="*", metavar="LEVEL=PATH", help="a level's DEF or netlist in place of the newest")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    chosen = dict(entry.split("=", 1) for entry in args.files)
    results = [judge(level, Path(chosen[level]) if level in chosen else layout_source(level)) for level in PRODUCTS[args.product].levels]
    print(f"SLVT at most {LIMIT_PCT:g} % of the cells at every level: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
