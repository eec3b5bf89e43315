#!/usr/bin/env python3
# ============================================================================
# run_scan_sim.py   Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import run_common as common  # noqa: E402

# Chains of the scan plan: four a lane, four in the staging buffer, three on
# the top's core clock and one on its fabric clock.
CHAINS = {"lane": 4, "stage": 4, "top": 24}
DEFINES = {"lane": "WDE_SCAN_LANE", "stage": "WDE_SCAN_STAGE", "top": "WDE_SCAN_TOP"}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# Spare flops of the islands, whose shift inputs are tied until an ECO uses them
SPARE = re.compile(r"^spare_\d+_\d+_")

# Limits of one search between two chain elements
MOST_NETS = 20000


# ============================================================================
# Cell kinds
# ============================================================================

def classify(cell):
    """('flop', input pin, output pin, inverts), ('buffer', input, output, inverts) or None."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]

    if cell.state and cell.state[0] == "ff" and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
        names = cell.state[1]
        next_state = common.parse_function(cell.state[2]["next_state"])
        others = sorted(common.variables_of(next_state) - {"SE", "SI"})
        stored = set()
        for shift_in in (0, 1):
            for pattern in range(1 << len(others)):
                values = {name: (pattern >> index) & 1 for index, name in enumerate(others)}
                values.update(SE=1, SI=shift_in)
                stored.add((shift_in, common.evaluate(next_state, values)))
        if stored not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
            return None
        output = common.parse_function(cell.functions[outputs[0]])
        state_values = {names[0]: 1}
        if len(names) > 1:
            state_values[names[1]] = 0
        inverts = ((1, 0) in stored) != (common.evaluate(output, state_values) == 0)
        return ("flop", "SI", outputs[0], inverts)

    if not cell.state and not cell.gating and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        function = common.parse_function(cell.functions[outputs[0]])
        table = tuple(common.evaluate(function, {inputs[0]: value}) for value in (0, 1))
        if table in ((0, 1), (1, 0)):
            return ("buffer", inputs[0], outputs[0], table == (1, 0))
    return None


# ============================================================================
# Chain tracing
# ============================================================================

class Trace:
    def __init__(self, modules, cells):
        self.modules = modules
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.load_tables = {}
        self.chains = {}
        self.members = {}

    def loads(self, module):
        if module.name in self.load_tables:
            return self.load_tables[module.name]
        table = {}
        for instance in module.instances:
            sub = self.modules.get(instance.master)
            kind = self.kinds.get(instance.master)
            for pin, bits in instance.pins.items():
                if sub is not None:
                    if pin == SCAN_IN and sub.ports.get(pin) == "input":
                        for position, net in enumerate(bits):
                            table.setdefault(net, []).append((instance, pin, position))
                elif kind is not None and pin == kind[1]:
                    table.setdefault(bits[0], []).append((instance, pin, 0))
        for target, source in module.assigns:
            table.setdefault(source, []).append((None, target, 0))
        self.load_tables[module.name] = table
        return table

    def next_elements(self, module, net, parity):
        """Chain elements reached from a net through buffers, inverters and assigns."""
        table = self.loads(module)
        ends = set(module.bits(SCAN_OUT)) if SCAN_OUT in module.ports else set()
        frontier = [(net, parity)]
        seen = set()
        found = []
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > MOST_NETS:
                raise common.Miss(f"{module.name}: the search from {net} passes {MOST_NETS} nets")
            if net in ends:
                found.append(("port", net, parity))
                continue
            for instance, pin, position in table.get(net, []):
                if instance is None:
                    frontier.append((pin, parity))
                    continue
                sub = self.modules.get(instance.master)
                if sub is not None:
                    found.append(("sub", instance, parity, sub, sub.port_bit_index(pin, position)))
                    continue
                kind = self.kinds[instance.master]
                if kind[0] == "flop":
                    found.append(("flop", instance, parity))
                else:
                    frontier.append((instance.pins[kind[2]][0], parity ^ kind[3]))
        return found

    def chain(self, module, index):
        """(flops, inverted, end bit of scan_out) of the chain from scan_in[index]."""
        key = (module.name, index)
        if key in self.chains:
            return self.chains[key]
        start = f"{SCAN_IN}[{index}]" if SCAN_IN in module.ranges else SCAN_IN
        net, parity, length = start, 0, 0
        on_chain = self.members.setdefault(module.name, {})
        while True:
            found = self.next_elements(module, net, parity)
            if not found:
                raise common.Miss(f"{module.name} chain {index}: open after {length} flops, at net {net}")
            if len(found) > 1:
                names = ", ".join(str(item[1] if item[0] == "port" else item[1].name) for item in found[:4])
                raise common.Miss(f"{module.name} chain {index}: forks after {length} flops, at net {net} ({names})")
            item = found[0]
            if item[0] == "port":
                end = int(re.search(r"\[(\d+)\]$", item[1]).group(1)) if "[" in item[1] else 0
                self.chains[key] = (length, bool(item[2]), end)
                return self.chains[key]
            if item[0] == "flop":
                instance = item[1]
                if instance.name in on_chain:
                    raise common.Miss(f"{module.name} chain {index}: {instance.name} is passed twice")
                on_chain[instance.name] = index
                kind = self.kinds[instance.master]
                length += 1
                parity = item[2] ^ kind[3]
                net = instance.pins[kind[2]][0]
                continue
            instance, parity, sub, sub_index = item[1], item[2], item[3], item[4]
            sub_length, sub_inverted, sub_end = self.chain(sub, sub_index)
            length += sub_length
            parity ^= sub_inverted
            position = sub.ranges[SCAN_OUT][0] - sub_end if SCAN_OUT in sub.ranges else 0
            net = instance.pins[SCAN_OUT][position]

    def loose_flops(self, module):
        """Scan flops on no chain, and the spare flops of the islands, which stay off the chains."""
        on_chain = self.members.get(module.name, {})
        off_chain = [instance.name for instance in module.instances
                     if (self.kinds.get(instance.master) or ("",))[0] == "flop" and instance.name not in on_chain]
        spares = [name for name in off_chain if SPARE.match(name)]
        return [name for name in off_chain if not SPARE.match(name)], spares


# ============================================================================
# Planted fault
# ============================================================================

def plant_fault(netlist, instance_name, folder):
    """Copy of the netlist in which one chain flop has its SE pin tied low."""
    text = Path(netlist).read_text()
    match = re.search(r"(?<=\s)" + re.escape(instance_name) + r"\s*\(", text)
    if not match:
        raise common.Miss(f"cannot find {instance_name} in {netlist}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SE\s*\([^)]*\)", ".SE(1'b0)", text[match.start():end])
    if count != 1:
        raise common.Miss(f"{instance_name} has {count} SE pins")
    damaged = Path(folder) / ("damaged_" + Path(netlist).name)
    damaged.write_text(text[:match.start()] + statement + text[end:])
    return damaged


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", choices=sorted(common.PRODUCTS), default="wde")
    parser.add_argument("--level", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="tie one chain flop's SE low and expect that chain to fail")
    args = parser.parse_args()
    product = common.PRODUCTS[args.product]
    role = product.role(args.level)
    if role is None:
        common.fail(f"{args.level} is not a level of {args.product} ({', '.join(product.levels)})")
    bench, bench_top = product.bench("scan")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # Newest stitched netlist of the level and, for the top, of its partitions
    levels = [args.level] + product.partitions_of(args.level)
    netlists = {}
    for level in levels:
        netlists[level] = common.layout_netlist(level)
        if netlists[level] is None:
            common.fail(f"{level}: no stitched netlist (build/layout/{level}/final.v or place.v)")
        print(f"{level}: {netlists[level]}")

    try:
        modules, cells, sources = common.netlist_sources(list(netlists.values()), folder)
        trace = Trace(modules, cells)
        top = modules[args.level]
        width = len(top.bits(SCAN_IN))
        if width != CHAINS[role]:
            common.fail(f"{args.level} has {width} scan inputs, and the scan plan gives {CHAINS[role]}")
        chains = [trace.chain(top, index) for index in range(width)]
    except common.Miss as miss:
        common.fail(str(miss))

    print(f"\n{'chain':>5}  {'flops':>6}  {'inverted':>8}  {'output':>6}")
    for index, (length, inverted, end) in enumerate(chains):
        print(f"{index:>5}  {length:>6}  {'yes' if inverted else 'no':>8}  {end:>6}")
    problems = [f"chain {index} ends at {SCAN_OUT}[{end}]" for index, (_, _, end) in enumerate(chains) if end != index]
    problems += [f"chain {index} has no flop" for index, (length, _, _) in enumerate(chains) if length == 0]
    for name in sorted(trace.members):
        loose, spares = trace.loose_flops(modules[name])
        print(f"{name}: {len(trace.members[name])} scan flops on chains, {len(loose)} on none, {len(spares)} spare flops off the chains")
        if loose:
            problems.append(f"{name}: {len(loose)} scan flops on no chain, such as {loose[0]}")

    # Planted fault: the middle flop of the level's own first chain
    planted_chain = None
    if args.self_test:
        own = trace.members.get(args.level, {})
        planted_chain = min(own.values()) if own else None
        if planted_chain is None:
            common.fail("self-test: the level has no chain of its own to damage")
        names = [name for name, chain in own.items() if chain == planted_chain]
        victim = names[len(names) // 2]
        try:
            damaged = plant_fault(netlists[args.level], victim, folder)
        except common.Miss as miss:
            common.fail(f"self-test: {miss}")
        sources = [str(damaged) if source == str(netlists[args.level]) else source for source in sources]
        print(f"self-test: SE of {victim} on chain {planted_chain} tied low in {damaged}")

    file_list = folder / "sources.f"
    common.write_file_list(file_list, sources + [bench])
    plusargs = [f"+chains={width}"]
    for index, (length, inverted, _) in enumerate(chains):
        plusargs += [f"+length{index}={length}", f"+invert{index}={int(inverted)}"]
    code, lines = common.simulate(args.simulator, bench_top, file_list, folder / "sim.log",
                                  defines=[DEFINES[role]], plusargs=plusargs, seed=args.seed)
    for line in lines:
        if line.startswith("SCAN") or "BENCH" in line:
            print(line)
    passed = common.bench_verdict(code, lines)

    if args.self_test:
        caught = any(re.match(rf"SCAN chain {planted_chain} FAIL", line) for line in lines)
        print(f"self-test: planted fault on chain {planted_chain} {'caught' if caught and not passed else 'MISSED'}")
        return 0 if caught and not passed else 1

    for problem in problems:
        print(f"FAIL {problem}")
    if not passed:
        print(f"FAIL scan simulation of {args.level}, see {folder / 'sim.log'}")
    print(f"{args.level}: {'PASS' if passed and not problems else 'FAIL'}, {width} chains")
    return 0 if passed and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
