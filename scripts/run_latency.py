#!/usr/bin/env python3
# ============================================================================
# run_latency.py   Fixed read and write latencies of every lane
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_common as common  # noqa: E402

LIMIT = 6
LANES = 4
SIDES = ("read", "write")
FIELDS = ("words", "latency_min", "latency", "pins_min", "pins")
TAPS = "wde_latency_taps.svh"
PERIOD_NS = 1.0
PLANTED_LANE = 2

# Tapped instances by their RTL names. Synthesis keeps the names, and below a
# partition it flattens them into escaped identifiers of the same text. Both
# products use the same names.
LANE_INSTANCES = [f"u_lane{lane}" for lane in range(LANES)]
STAGE_INSTANCE = "u_stage"
FIFO_MACROS = ["u_fifo.u_ram.u_low", "u_fifo.u_ram.u_high"]
BANK_MACROS = [[f"g_bank[{bank}].u_bank.u_ram.u_{half}" for half in ("low", "high")] for bank in range(8)]
FIFO_PINS = (("clk", "wclk", 1), ("write", "wen_in", 1), ("addr", "waddr_in", 7), ("data", "wdata_in", 64),
             ("mask", "wmask_in", 64))
BANK_PINS = (("clk", "clk"), ("enable", "ce_in"), ("write", "we_in"), ("addr", "addr_in"), ("data", "wd_in"))


# ============================================================================
# Sources
# ============================================================================

def tapped(product):
    """Instances that the probes tap, by parent and master."""
    return {(product.top, product.lane): LANE_INSTANCES,
            (product.top, product.stage): [STAGE_INSTANCE],
            (product.lane, "fakeregfile_128x64"): FIFO_MACROS,
            (product.stage, "fakeram_256x64"): [name for pair in BANK_MACROS for name in pair]}


def bench_files(product):
    """The top bench's files without its own top, then the latency bench's."""
    design = common.design_description(product.description)
    bench = design["bench"]
    shared = [name for name in bench["files"] if Path(name).stem != bench["top"]]
    top, _ = product.bench("latency")
    if not Path(top).is_file():
        raise common.Miss(f"{top} is missing")
    latency = sorted({str(path) for path in Path("tb").glob("wde_latency_*.sv")} - {"tb/wde_latency_tb.sv"} | {top})
    packages = [name for name in latency if name.endswith("_pkg.sv")]
    others = [name for name in latency if name not in packages and name != top]
    first = [name for name in shared if name.endswith("_pkg.sv")]
    rest = [name for name in shared if name not in first]
    return first + packages + rest + others + [top]


def design_sources(product, on, folder, chosen):
    """Cell and macro models and the design, RTL or the three levels' final netlists."""
    if on == "rtl":
        design = common.design_description(product.description)
        cells = common.read_cells({"ICGx1_ASAP7_75t_R"})
        common.write_cell_models({"ICGx1_ASAP7_75t_R"}, folder / "cells.v", cells)
        macros = [common.MACRO_MODELS[name] for name in design["macros"] if name in common.MACRO_MODELS]
        return [str(folder / "cells.v"), *macros, *design["files"]]
    netlists = []
    for level in (product.top, product.lane, product.stage):
        path = Path(chosen.get(level, f"build/layout/{level}/final.v"))
        if not path.is_file():
            raise common.Miss(f"{level}: no final netlist {path}")
        netlists.append(path)
    modules, _, sources = common.netlist_sources(netlists, folder)
    check_netlist_names(modules, tapped(product))
    return sources


# ============================================================================
# Taps
# ============================================================================

def check_netlist_names(modules, taps):
    """Every tapped instance must exist under its RTL name and master, and no other instance of that master."""
    for (parent, master), names in taps.items():
        if parent not in modules:
            raise common.Miss(f"the netlists define no module {parent}")
        found = {instance.name.lstrip("\\") for instance in modules[parent].instances if instance.master == master}
        if found != set(names):
            raise common.Miss(f"{parent}: instances of {master} are {sorted(found)}, the probes expect {names}")


def write_taps(path, escaped, planted_lane=None):
    """Assignments of the bench's tap arrays from the partition and macro pins. A planted lane has
    its FIFO pins seen through a register, one cycle late, as if its read bus had a station more."""
    def macro(name):
        return f"\\{name} " if escaped else name

    lines = ["// " + "=" * 76,
             f"// {TAPS}   Probe taps, written by scripts/run_latency.py",
             "// " + "=" * 76, ""]
    stage = f"dut.{STAGE_INSTANCE}"
    for lane, instance in enumerate(LANE_INSTANCES):
        lines += [f"// {instance}",
                  f"assign lane_in_valid[{lane}]  = dut.{instance}.in_valid;",
                  f"assign lane_in_data[{lane}]   = dut.{instance}.in_data;",
                  f"assign lane_out_valid[{lane}] = dut.{instance}.out_valid;",
                  f"assign lane_out_data[{lane}]  = dut.{instance}.out_data;",
                  f"assign lane_out_slot[{lane}]  = dut.{instance}.out_slot;",
                  f"assign stage_valid[{lane}]    = {stage}.wr_valid[{lane}];",
                  f"assign stage_data[{lane}]     = {stage}.wr_data[{128 * lane + 127}:{128 * lane}];"]
        for half, name in enumerate(FIFO_MACROS):
            pins = f"dut.{instance}.{macro(name)}"
            for tap, pin, width in FIFO_PINS:
                if lane == planted_lane and tap != "clk":
                    lines += [f"logic [{width - 1}:0] planted_{tap}_{half};",
                              f"always @(posedge core_clk) planted_{tap}_{half} <= {pins}.{pin};",
                              f"assign fifo_{tap}[{lane}][{half}] = planted_{tap}_{half};"]
                else:
                    lines.append(f"assign fifo_{tap}[{lane}][{half}] = {pins}.{pin};")
        lines.append("")
    lines.append(f"// {STAGE_INSTANCE}")
    for bank, pair in enumerate(BANK_MACROS):
        for half, name in enumerate(pair):
            pins = f"{stage}.{macro(name)}"
            lines += [f"assign bank_{tap}[{bank}][{half}] = {pins}.{pin};" for tap, pin in BANK_PINS]
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Judgement
# ============================================================================

def judge(lines, code):
    """Problems with the measured latencies, and the table of them by (side, lane)."""
    found = common.figures(lines)
    table = {}
    problems = []
    for side in SIDES:
        for lane in range(LANES):
            row = {field: found.get(f"{side}_{field}_lane{lane}") for field in FIELDS}
            table[(side, lane)] = row
            if not row["words"] or row["latency_min"] is None or row["latency"] is None:
                problems.append(f"{side} latency of lane {lane} was not measured")
                continue
            if row["latency"] > LIMIT:
                problems.append(f"{side} latency of lane {lane} is {row['latency']:.0f} cycles, "
                                f"above the specification's {LIMIT}")
            if row["latency_min"] != row["latency"]:
                problems.append(f"{side} latency of lane {lane} is not fixed: "
                                f"{row['latency_min']:.0f} to {row['latency']:.0f} cycles")
        values = {(row["latency_min"], row["latency"]) for (named, _), row in table.items()
                  if named == side and row["words"]}
        if len(values) > 1:
            problems.append(f"the {side} latency differs between lanes: {sorted(values)}")
    if not common.bench_verdict(code, lines):
        problems.append("the bench did not end with BENCH PASS")
    return problems, table


def print_table(table):
    """Latency range, edge at the partition pins and words measured, by lane and side."""
    def span(row, low, high):
        if row[low] is None or row[high] is None:
            return "-"
        return f"{row[low]:.0f}" if row[low] == row[high] else f"{row[low]:.0f}-{row[high]:.0f}"

    print(f"\n{'lane':>4}  {'read':>5} {'pins':>4} {'words':>6}  {'write':>5} {'pins':>4} {'words':>6}")
    for lane in range(LANES):
        cells = []
        for side in SIDES:
            row = table[(side, lane)]
            words = "-" if row["words"] is None else f"{row['words']:.0f}"
            cells.append(f"{span(row, 'latency_min', 'latency'):>5} {span(row, 'pins_min', 'pins'):>4} {words:>6}")
        print(f"{lane:>4}  {cells[0]}  {cells[1]}")


# ============================================================================
# Runs
# ============================================================================

def measure(product, on, simulator, folder, chosen, seed, planted_lane=None):
    """One bench run. Returns (problems, table, printed lines)."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = design_sources(product, on, folder, chosen)
    write_taps(folder / TAPS, escaped=on == "flat", planted_lane=planted_lane)
    file_list = folder / "sources.f"
    common.write_file_list(file_list, [*sources, f"+incdir+{folder}", *bench_files(product)])
    _, bench_top = product.bench("latency")
    started = time.monotonic()
    code, lines = common.simulate(simulator, bench_top, file_list, folder / "sim.log",
                                  plusargs=["+test=workload", f"+period_ns={PERIOD_NS}"], seed=seed)
    print(f"simulation: {time.monotonic() - started:.1f} s")
    problems, table = judge(lines, code)
    return problems, table, lines


def self_test(product, simulator, out):
    """The judgement must fail on printed latencies that break each rule, and the bench on a
    lane whose FIFO writes are seen a cycle late."""
    good = [f"FIGURE {side}_{field}_lane{lane} {1000 if field == 'words' else 3}"
            for side in SIDES for lane in range(LANES) for field in FIELDS] + ["BENCH PASS"]

    def changed(**values):
        return [f"FIGURE {line.split()[1]} {values[line.split()[1]]}" if line.split()[1] in values else line
                for line in good]

    cases = {
        "equal and within the limit": (good, True),
        "lane 2 reads a cycle later": (changed(read_latency_min_lane2=4, read_latency_lane2=4), False),
        "lane 1 writes vary by a cycle": (changed(write_latency_lane1=4), False),
        "every write takes 7 cycles": (changed(**{f"write_latency{kind}_lane{lane}": 7 for kind in ("", "_min")
                                                  for lane in range(LANES)}), False),
        "lane 0 wrote no word": (changed(write_words_lane0=0), False),
        "lane 3 not printed": ([line for line in good if "lane3" not in line], False),
        "bench failed": (good[:-1] + ["BENCH FAIL"], False),
    }
    wrong = 0
    for name, (lines, expected) in cases.items():
        problems, _ = judge(lines, 0)
        judged = not problems
        print(f"self-test {'ok  ' if judged == expected else 'WRONG'} {name}: {'pass' if judged else problems[0]}")
        wrong += judged != expected

    # Planted fault on the RTL
    try:
        problems, table, _ = measure(product, "rtl", simulator, Path(out) / "planted", {}, 1, planted_lane=PLANTED_LANE)
    except common.Miss as miss:
        common.fail(str(miss))
    print_table(table)
    read = [table[("read", lane)]["latency"] for lane in range(LANES)]
    caught = read == [4 if lane == PLANTED_LANE else 3 for lane in range(LANES)] and \
        any(problem.startswith("the read latency differs between lanes") for problem in problems) and \
        "the bench did not end with BENCH PASS" in problems
    print(f"self-test {'ok  ' if caught else 'WRONG'} lane {PLANTED_LANE} FIFO pins a cycle late: "
          f"{'; '.join(problems) if problems else 'pass'}")
    wrong += not caught
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(common.PRODUCTS), default="wde")
    parser.add_argument("--on", choices=("rtl", "flat"), default="flat")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's final netlist in place of build/layout/LEVEL/final.v")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    product = common.PRODUCTS[args.product]
    if args.self_test:
        return self_test(product, args.simulator, args.out)

    folder = Path(args.out) / args.on
    try:
        problems, table, lines = measure(product, args.on, args.simulator, folder,
                                         dict(entry.split("=", 1) for entry in args.netlist), args.seed)
    except common.Miss as miss:
        common.fail(str(miss))

    print_table(table)
    for line in lines:
        if "BENCH" in line or "mismatch" in line.lower():
            print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"latency on the {args.on} design: {'PASS' if not problems else 'FAIL'}, see {folder / 'sim.log'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
