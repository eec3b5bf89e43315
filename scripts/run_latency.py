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

# Long buses of the top, one probe a bus and partition. Each end is a
# partition pin ("pin") or a register of the top by its RTL name ("register").
# A bus takes as many cycles as the far end lags the driving register, plus
# one where the far end is a pin, whose register lies behind it.
BUS_LAGS = 6
BUS_WIDTH = 144
IDLE_BUSES = ("flush", "code_error")
PLANTED_BUS = "buf_go"


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def bus_probes():
    """(bus, partition, driving end, far end, far end kind), each end a list of (kind, name) bits."""
    probes = []
    for lane, lane_name in enumerate(LANE_INSTANCES):
        def pins(names, instance=lane_name):
            return [("pin", f"{instance}.{name}") for name in names]

        def registers(names):
            return [("register", name) for name in names]

        read_source = registers([f"u_dispatcher.in_valid[{lane}]", *bits(f"u_dispatcher.g_output[{lane}].word", 128)])
        write_far = pins([f"wr_valid[{lane}]", *[f"wr_data[{128 * lane + index}]" for index in range(128)],
                          *[f"wr_slot[{2 * lane + index}]" for index in range(2)], f"wr_last[{lane}]"], STAGE_INSTANCE)
        write_source = pins(["out_valid", *bits("out_data", 128), *bits("out_slot", 2), "out_last"])
        probes += [
            ("read", lane_name, read_source, pins(["in_valid", *bits("in_data", 128)]), "pin"),
            ("credit", lane_name, pins(["in_credit"]), registers([f"u_engine.u_credits.in_credit_q[{lane}]"]), "register"),
            ("flush", lane_name, registers(["u_abort.flush"]), pins(["ctl_flush"]), "pin"),
            ("code_error", lane_name, pins(["sts_code_error"]), registers(["code_error_q"]), "register"),
            ("write", lane_name, write_source, write_far, "pin"),
            ("buf_go", lane_name, pins([f"buf_go[{lane}]"], STAGE_INSTANCE), pins(["buf_go"]), "pin"),
            ("reset", lane_name, registers([f"u_reset.lane_rst_n[{lane}]"]), pins(["core_rst_n"]), "pin"),
        ]
    stage_pins = ["ctl_tag_valid", *bits("ctl_tag_expert", 6), *bits("ctl_tag_tile", 12), "ctl_flush", "ctl_abort",
                  *bits("ctl_abort_expert", 6)]
    tag_sources = ["u_dispatcher.ctl_tag_valid", *bits("u_dispatcher.ctl_tag_expert", 6),
                   *bits("u_dispatcher.ctl_tag_tile", 12), "u_abort.flush", "u_abort.ctl_abort",
                   *bits("u_abort.ctl_abort_expert", 6)]
    probes += [
        ("tag_abort", STAGE_INSTANCE, [("register", name) for name in tag_sources],
         [("pin", f"{STAGE_INSTANCE}.{name}") for name in stage_pins], "pin"),
        ("tile_done", STAGE_INSTANCE, [("pin", f"{STAGE_INSTANCE}.sts_tile_done")], [("register", "tile_done_q")],
         "register"),
        ("reset", STAGE_INSTANCE, [("register", "u_reset.stage_rst_n")], [("pin", f"{STAGE_INSTANCE}.core_rst_n")], "pin"),
    ]
    return probes


def part_name(instance):
    return instance.replace("u_", "", 1)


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
        return [str(folder / "cells.v"), *macros, *design["files"]], None
    netlists = []
    for level in (product.top, product.lane, product.stage):
        path = Path(chosen.get(level, f"build/layout/{level}/final.v"))
        if not path.is_file():
            raise common.Miss(f"{level}: no final netlist {path}")
        netlists.append(path)
    modules, _, sources = common.netlist_sources(netlists, folder)
    check_netlist_names(modules, tapped(product))
    return sources, modules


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


def write_taps(path, escaped, planted_lane=None, bus_lines=()):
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
    lines += ["", *bus_lines]
    Path(path).write_text("\n".join(lines) + "\n")


def register_refs(modules, top):
    """A function from a top register's RTL name to its value: the register itself on the RTL, and
    the inverse of QN, or Q, of the one flop of that name in the netlist."""
    if modules is None:
        return lambda name: f"dut.{name}"
    flops = {}
    for instance in modules[top].instances:
        name = instance.name.lstrip("\\")
        if "$" in name:
            flops.setdefault(name.split("$", 1)[0], []).append(instance)

    def value(name):
        found = flops.get(name, [])
        if len(found) != 1:
            raise common.Miss(f"{top}: {len(found)} flops named {name}, the bus probes expect one")
        flop = found[0]
        if "QN" in flop.pins:
            return f"~dut.{flop.name} .QN"
        if "Q" in flop.pins:
            return f"dut.{flop.name} .Q"
        raise common.Miss(f"{top}: flop {flop.name} has neither Q nor QN")
    return value


def bus_taps(modules, top, planted_lane=None):
    """Probes of every long bus: both ends sampled in the middle of each cycle, and the lag of the
    far end behind the driving end found over the whole run. A planted lane sees its buf_go a cycle
    late, as if the wire had a station."""
    register = register_refs(modules, top)

    def vector(ends):
        refs = [register(name) if kind == "register" else f"dut.{name}" for kind, name in ends]
        padding = BUS_WIDTH - len(refs)
        return "{" + (f"{{{padding}{{1'b0}}}}, " if padding else "") + ", ".join(refs) + "}"

    probes = bus_probes()
    lines = ["// " + "-" * 76, "// Long buses", "// " + "-" * 76, "",
             f"localparam int BUS_PROBES = {len(probes)};",
             f"localparam int BUS_LAGS   = {BUS_LAGS};",
             f"logic [BUS_PROBES-1:0][{BUS_WIDTH - 1}:0] bus_source;",
             f"logic [BUS_PROBES-1:0][{BUS_WIDTH - 1}:0] bus_far;", ""]
    planted = LANE_INSTANCES[planted_lane] if planted_lane is not None else None
    for index, (bus, part, source, far, _) in enumerate(probes):
        lines += [f"// {bus}, {part}", f"assign bus_source[{index}] = {vector(source)};"]
        if bus == PLANTED_BUS and part == planted:
            lines += [f"logic [{BUS_WIDTH - 1}:0] planted_bus;",
                      f"always @(posedge core_clk) planted_bus <= {vector(far)};",
                      f"assign bus_far[{index}] = planted_bus;"]
        else:
            lines.append(f"assign bus_far[{index}] = {vector(far)};")
    lines += ["",
              "// A lag fits while every known bit of the far end equals the same bit of the",
              "// driving end that many samples back, where that is known too. Registers",
              "// without a reset stay unknown until their first load.",
              "for (genvar probe = 0; probe < BUS_PROBES; probe++) begin : g_bus",
              f"  bit [{BUS_WIDTH - 1}:0] value [BUS_LAGS];",
              f"  bit [{BUS_WIDTH - 1}:0] known [BUS_LAGS] = '{{default: '0}};",
              f"  bit [{BUS_WIDTH - 1}:0] far_value;",
              f"  bit [{BUS_WIDTH - 1}:0] far_known;",
              f"  bit [{BUS_WIDTH - 1}:0] toggled = '0;",
              "  bit [BUS_LAGS-1:0] broken = '0;",
              "  int changes = 0;",
              "",
              "  always @(negedge core_clk) begin",
              "    for (int lag = BUS_LAGS - 1; lag > 0; lag--) begin",
              "      value[lag] = value[lag - 1];",
              "      known[lag] = known[lag - 1];",
              "    end",
              "    value[0]  = bus_source[probe];",
              "    known[0]  = ~(bus_source[probe] ^ bus_source[probe]);",
              "    far_value = bus_far[probe];",
              "    far_known = ~(bus_far[probe] ^ bus_far[probe]);",
              "    if (((value[0] ^ value[1]) & known[0] & known[1]) != '0) begin",
              "      changes++;",
              "      toggled |= (value[0] ^ value[1]) & known[0] & known[1];",
              "    end",
              "    for (int lag = 0; lag < BUS_LAGS; lag++) begin",
              "      if (((far_value ^ value[lag]) & far_known & known[lag]) != '0) begin",
              "        broken[lag] = 1'b1;",
              "      end",
              "    end",
              "  end",
              "end",
              "",
              "// Cycles from the driving register to the register at the far end, or -1",
              "// unless exactly one lag fits",
              "function automatic void bus_result(string bus, string part, bit [BUS_LAGS-1:0] broken, int changes,",
              f"                                    bit [{BUS_WIDTH - 1}:0] toggled, int offset);",
              "  int fits;",
              "  int first;",
              "  fits = 0;",
              "  first = -1;",
              "  for (int lag = 0; lag < BUS_LAGS; lag++) begin",
              "    if (!broken[lag]) begin",
              "      fits++;",
              "      first = (first < 0) ? lag : first;",
              "    end",
              "  end",
              "  $display(\"FIGURE bus_%s_changes_%s %0d\", bus, part, changes);",
              "  $display(\"FIGURE bus_%s_wires_changed_%s %0d\", bus, part, $countones(toggled));",
              "  if (changes > 0) begin",
              "    $display(\"FIGURE bus_%s_cycles_%s %0d\", bus, part, (fits == 1) ? first + offset : -1);",
              "  end",
              "endfunction",
              "",
              "// After the verdict, since the run ends right after it",
              "final begin"]
    for index, (bus, part, _, _, far_kind) in enumerate(probes):
        lines.append(f"  bus_result(\"{bus}\", \"{part_name(part)}\", g_bus[{index}].broken, g_bus[{index}].changes, "
                     f"g_bus[{index}].toggled, {1 if far_kind == 'pin' else 0});")
    lines.append("end")
    return lines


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
    # The bus figures are printed as the run ends, after the bench's verdict.
    if not common.bench_verdict(code, [line for line in lines if not line.startswith("FIGURE bus_")]):
        problems.append("the bench did not end with BENCH PASS")
    return problems, table


def judge_buses(lines):
    """Problems with the cycles of the long buses, buses left unmeasured because their driving end
    never changed, and the table of cycles by (bus, partition)."""
    found = common.figures(lines)
    table = {}
    problems = []
    idle = []
    for bus, part, _, _, _ in bus_probes():
        changes = found.get(f"bus_{bus}_changes_{part_name(part)}")
        cycles = found.get(f"bus_{bus}_cycles_{part_name(part)}")
        table[(bus, part)] = None
        if changes is None:
            problems.append(f"{bus} bus of {part} was not measured")
        elif changes == 0:
            if bus in IDLE_BUSES:
                idle.append(f"{bus} bus of {part}: its driving end never changed in the run")
                table[(bus, part)] = "idle"
            else:
                problems.append(f"{bus} bus of {part}: its driving end never changed in the run")
        elif cycles is None or cycles < 1:
            problems.append(f"{bus} bus of {part}: no single lag of 0 to {BUS_LAGS - 1} cycles fits the run")
        else:
            table[(bus, part)] = int(cycles)
    for bus in dict.fromkeys(bus for bus, _, _, _, _ in bus_probes()):
        counts = {value for (named, _), value in table.items() if named == bus and isinstance(value, int)}
        if len(counts) > 1:
            problems.append(f"the {bus} bus takes {sorted(counts)} cycles on different partitions")
        if bus in ("write", "buf_go") and counts - {1}:
            problems.append(f"the {bus} bus takes {sorted(counts)} cycles, and the staging buffer's grant row "
                            "counts one")
    return problems, idle, table


def print_bus_table(table):
    """Cycles of each long bus by partition."""
    parts = list(dict.fromkeys(part for _, part in table))
    print(f"\n{'bus':<11}" + "".join(f"{part_name(part):>7}" for part in parts))
    for bus in dict.fromkeys(bus for bus, _ in table):
        cells = []
        for part in parts:
            value = table.get((bus, part), "")
            cells.append(f"{'-' if value is None else value:>7}")
        print(f"{bus:<11}" + "".join(cells))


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
    sources, modules = design_sources(product, on, folder, chosen)
    write_taps(folder / TAPS, escaped=on == "flat", planted_lane=planted_lane,
               bus_lines=bus_taps(modules, product.top, planted_lane))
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
    """The judgement must fail on printed latencies and bus cycles that break each rule, and the
    bench on a lane whose FIFO writes and buf_go are seen a cycle late."""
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

    # Bus cycles
    good_buses = []
    for bus, part, _, _, _ in bus_probes():
        idle = bus in IDLE_BUSES
        good_buses.append(f"FIGURE bus_{bus}_changes_{part_name(part)} {0 if idle else 100}")
        if not idle:
            good_buses.append(f"FIGURE bus_{bus}_cycles_{part_name(part)} 1")

    def bus_changed(**values):
        return [f"FIGURE {line.split()[1]} {values[line.split()[1]]}" if line.split()[1] in values else line
                for line in good_buses]

    bus_cases = {
        "every bus one cycle": (good_buses, True),
        "every read bus two cycles": (bus_changed(**{f"bus_read_cycles_lane{lane}": 2 for lane in range(LANES)}),
                                      True),
        "lane 2's buf_go two cycles": (bus_changed(bus_buf_go_cycles_lane2=2), False),
        "every write bus two cycles": (bus_changed(**{f"bus_write_cycles_lane{lane}": 2 for lane in range(LANES)}),
                                       False),
        "lane 1's write bus fits no lag": (bus_changed(bus_write_cycles_lane1=-1), False),
        "lane 0's credits never change": (bus_changed(bus_credit_changes_lane0=0), False),
        "lane 3's read bus not printed": ([line for line in good_buses if "bus_read_" not in line or
                                           not line.split()[1].endswith("lane3")], False),
    }
    for name, (lines, expected) in bus_cases.items():
        problems, _, _ = judge_buses(lines)
        judged = not problems
        print(f"self-test {'ok  ' if judged == expected else 'WRONG'} {name}: {'pass' if judged else problems[0]}")
        wrong += judged != expected

    # Planted fault on the RTL
    try:
        problems, table, lines = measure(product, "rtl", simulator, Path(out) / "planted", {}, 1,
                                         planted_lane=PLANTED_LANE)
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

    bus_problems, _, bus_table = judge_buses(lines)
    print_bus_table(bus_table)
    buf_go = [bus_table[(PLANTED_BUS, instance)] for instance in LANE_INSTANCES]
    caught = buf_go == [2 if lane == PLANTED_LANE else 1 for lane in range(LANES)] and \
        any(problem.startswith(f"the {PLANTED_BUS} bus takes [1, 2] cycles") for problem in bus_problems)
    print(f"self-test {'ok  ' if caught else 'WRONG'} lane {PLANTED_LANE} {PLANTED_BUS} a cycle late: "
          f"{'; '.join(bus_problems) if bus_problems else 'pass'}")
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
    bus_problems, idle, bus_table = judge_buses(lines)
    print_bus_table(bus_table)
    for line in lines:
        if "BENCH" in line or "mismatch" in line.lower():
            print(line)
    problems += bus_problems
    for problem in problems:
        print(f"FAIL {problem}")
    for gap in idle:
        print(f"not measured: {gap}")
    print(f"latency on the {args.on} design: {'PASS' if not problems else 'FAIL'}, see {folder / 'sim.log'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
