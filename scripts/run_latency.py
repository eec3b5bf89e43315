#!/usr/bin/env python3
# ============================================================================
# run_latency.py   Fixed read and write latencies of every lane
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_common as common  # noqa: E402

LIMIT = 6
LANES = 4
SIDES = ("read", "write")
BENCH_TOP = "wde_latency_tb"


def bench_files():
    """The top bench's files without its own top, then the latency bench's."""
    design = common.design_description()
    bench = design["bench"]
    shared = [name for name in bench["files"] if Path(name).stem != bench["top"]]
    latency = sorted(str(path) for path in Path("tb").glob("wde_latency_*.sv"))
    packages = [name for name in latency if name.endswith("_pkg.sv")]
    top = f"tb/{BENCH_TOP}.sv"
    if top not in latency:
        raise common.Miss(f"{top} is missing")
    others = [name for name in latency if name not in packages and name != top]
    first = [name for name in shared if name.endswith("_pkg.sv")]
    rest = [name for name in shared if name not in first]
    return first + packages + rest + others + [top]


def judge(lines, code):
    """Problems with the measured latencies, and the table of them."""
    found = common.figures(lines)
    table = {}
    problems = []
    for side in SIDES:
        for lane in range(LANES):
            name = f"{side}_latency_lane{lane}"
            if name not in found:
                problems.append(f"{name} was not printed")
                continue
            table[(side, lane)] = int(found[name])
            if found[name] < 0:
                problems.append(f"{name} was not measured")
            elif found[name] > LIMIT:
                problems.append(f"{name} is {int(found[name])} cycles, above the specification's {LIMIT}")
        values = {table[(side, lane)] for lane in range(LANES) if (side, lane) in table}
        if len(values) > 1:
            problems.append(f"the {side} latency differs between lanes: {sorted(values)}")
    if not common.bench_verdict(code, lines):
        problems.append("the bench did not end with BENCH PASS")
    return problems, table


def self_test():
    """The judgement must fail on printed latencies that break each rule."""
    good = [f"FIGURE {side}_latency_lane{lane} 3" for side in SIDES for lane in range(LANES)] + ["BENCH PASS"]
    cases = {
        "equal and within the limit": (good, True),
        "lane 2 reads a cycle later": ([line.replace("read_latency_lane2 3", "read_latency_lane2 4") for line in good], False),
        "every write takes 7 cycles": ([line.replace("3", "7") if "write" in line else line for line in good], False),
        "lane 3 not printed": ([line for line in good if "lane3" not in line], False),
        "bench failed": (good[:-1] + ["BENCH FAIL"], False),
    }
    wrong = 0
    for name, (lines, expected) in cases.items():
        problems, _ = judge(lines, 0)
        judged = not problems
        print(f"self-test {'ok  ' if judged == expected else 'WRONG'} {name}: {'pass' if judged else problems[0]}")
        wrong += judged != expected
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--on", choices=("rtl", "flat"), default="flat")
    parser.add_argument("--simulator")
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's final netlist in place of build/layout/LEVEL/final.v")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.simulator:
        common.fail("--simulator is needed")
    folder = Path(args.out) / args.on
    folder.mkdir(parents=True, exist_ok=True)

    try:
        if args.on == "rtl":
            design = common.design_description()
            cells = common.read_cells({"ICGx1_ASAP7_75t_R"})
            common.write_cell_models({"ICGx1_ASAP7_75t_R"}, folder / "cells.v", cells)
            macros = [common.MACRO_MODELS[name] for name in design["macros"] if name in common.MACRO_MODELS]
            sources = [str(folder / "cells.v"), *macros, *design["files"]]
        else:
            chosen = dict(entry.split("=", 1) for entry in args.netlist)
            netlists = []
            for level in ("wde_top", "wde_lane", "wde_stage"):
                path = Path(chosen.get(level, f"build/layout/{level}/final.v"))
                if not path.is_file():
                    raise common.Miss(f"{level}: no final netlist {path}")
                netlists.append(path)
            _, _, sources = common.netlist_sources(netlists, folder)
        sources += bench_files()
    except common.Miss as miss:
        common.fail(str(miss))

    file_list = folder / "sources.f"
    common.write_file_list(file_list, sources)
    code, lines = common.simulate(args.simulator, BENCH_TOP, file_list, folder / "sim.log",
                                  plusargs=["+test=workload", "+period_ns=1.0"], seed=args.seed)
    problems, table = judge(lines, code)

    print(f"\n{'lane':>4}  {'read':>4}  {'write':>5}")
    for lane in range(LANES):
        cells = [str(table.get((side, lane), "-")) for side in SIDES]
        print(f"{lane:>4}  {cells[0]:>4}  {cells[1]:>5}")
    for line in lines:
        if "BENCH" in line or "mismatch" in line.lower():
            print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"latency on the {args.on} design: {'PASS' if not problems else 'FAIL'}, see {folder / 'sim.log'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
