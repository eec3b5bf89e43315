#!/usr/bin/env python3
# ============================================================================
# run_xcheck.py   Four-state reset check of the RTL and netlists
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_common as common  # noqa: E402

DEFINES = {"lane": "WDE_XCHECK_LANE", "stage": "WDE_XCHECK_STAGE", "top": "WDE_XCHECK_TOP"}


def newest_netlist(level):
    """The layout's newest netlist, else the synthesized one."""
    return common.layout_netlist(level) or common.synthesized_netlist(level)


def rtl_sources(folder, description):
    design = common.design_description(description)
    models = [common.MACRO_MODELS[name] for name in design.get("macros") or [] if name in common.MACRO_MODELS]
    # Kit cells that the RTL instantiates, such as the clock gate
    cells = common.read_cells({"ICGx1_ASAP7_75t_R"})
    common.write_cell_models({"ICGx1_ASAP7_75t_R"}, Path(folder) / "cells.v", cells)
    return [str(Path(folder) / "cells.v"), *models, *design["files"]]


def run(product, level, sources, folder, simulator, seed, plant):
    folder.mkdir(parents=True, exist_ok=True)
    bench, bench_top = product.bench("xcheck")
    role = product.role(level)
    file_list = folder / "sources.f"
    common.write_file_list(file_list, sources + [bench])
    plusargs = [f"+seed={seed}"] + (["+plant_skip_reset"] if plant else [])
    code, lines = common.simulate(simulator, bench_top, file_list, folder / "sim.log",
                                  defines=[DEFINES[role]], plusargs=plusargs, seed=seed)
    for line in lines:
        if line.startswith("XCHECK") or "BENCH" in line:
            print(f"  {line}")
    unknown = any(line.startswith("XCHECK") and "unknown" in line for line in lines)
    return common.bench_verdict(code, lines), unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(common.PRODUCTS), default="wde")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", action="append", help="rtl, rtl_LEVEL for a partition, or a level's netlist by its name")
    parser.add_argument("--self-test", action="store_true", help="hold reset off and expect unknown outputs")
    args = parser.parse_args()
    out = Path(args.out)
    product = common.PRODUCTS[args.product]

    # The partitions' RTL runs tell a fault of the RTL from one of the netlist.
    runs = [("rtl", product.top), (f"rtl_{product.lane}", product.lane), (f"rtl_{product.stage}", product.stage)]
    runs += [(level, level) for level in product.levels]
    if args.only:
        runs = [run_entry for run_entry in runs if run_entry[0] in args.only]
    if args.self_test:
        runs = [("rtl", product.top), (product.lane, product.lane)]

    results = []
    for name, level in runs:
        folder = out / (name + ("_selftest" if args.self_test else ""))
        print(f"{name}:")
        try:
            if name.startswith("rtl"):
                sources = rtl_sources(folder, product.level_description(level))
            else:
                levels = [level] + product.partitions_of(level)
                netlists = [newest_netlist(each) for each in levels]
                if None in netlists:
                    missing = levels[netlists.index(None)]
                    raise common.Miss(f"no netlist of {missing} (build/layout/{missing}/*.v or build/synth/{missing}/{missing}.v)")
                _, _, sources = common.netlist_sources(netlists, folder)
        except common.Miss as miss:
            print(f"  FAIL {miss}")
            results.append((name, False))
            continue
        passed, unknown = run(product, level, sources, folder, args.simulator, args.seed, args.self_test)
        if args.self_test:
            caught = unknown and not passed
            print(f"  self-test: outputs left unknown without reset {'caught' if caught else 'MISSED'}")
            results.append((name, caught))
        else:
            results.append((name, passed))

    print()
    for name, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}{' self-test' if args.self_test else ''}")
    failed = sum(not passed for _, passed in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
