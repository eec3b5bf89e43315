#!/usr/bin/env python3
# ============================================================================
# run_common.py   Netlists, cell models and simulator calls
# ============================================================================

import gzip
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MACRO_MODELS = {"fakeregfile_128x64": "rtl/macros/fakeregfile_128x64.sv",
                "fakeram_256x64": "rtl/macros/fakeram_256x64.sv"}


class Miss(Exception):
    """An input or result that a check needs and could not get."""


# ============================================================================
# Products
# ============================================================================

class Product:
    """Levels, design description and bench names of one product."""

    def __init__(self, name, lane, top, description, bench_dir, bench_prefix, stage="wde_stage"):
        self.name = name
        self.lane = lane
        self.stage = stage
        self.top = top
        self.description = description
        self.bench_dir = bench_dir
        self.bench_prefix = bench_prefix

    @property
    def levels(self):
        return (self.lane, self.stage, self.top)

    def role(self, level):
        """lane, stage or top, or None for a level of another product."""
        return {self.lane: "lane", self.stage: "stage", self.top: "top"}.get(level)

    def partitions_of(self, level):
        """The levels whose netlists a level's simulation needs beside its own."""
        return [self.lane, self.stage] if level == self.top else []

    def level_description(self, level):
        return self.description if level == self.top else f"designs/{level}.json"

    def bench(self, check):
        """(file, module) of a check's own bench."""
        module = f"{self.bench_prefix}_{check}_tb"
        return f"{self.bench_dir}/{module}.sv", module


# Release 2.0 and the eight-stream derivative, which takes release 2.0's
# staging buffer as it is. The derivative's benches are derived copies.
PRODUCTS = {
    "wde":  Product("wde", "wde_lane", "wde_top", "design.json", "tb", "wde"),
    "wde8": Product("wde8", "wde8_lane", "wde8_top", "designs/wde8_top.json", "tb/wde8", "wde8"),
}


# ============================================================================
# Netlist choice
# ============================================================================

def layout_netlist(level, stages=("final", "place")):
    """The newest of the layout's netlists of the given stages, or None."""
    found = [Path(f"build/layout/{level}/{stage}.v") for stage in stages]
    found = [path for path in found if path.is_file()]
    if not found:
        return None
    return max(found, key=lambda path: path.stat().st_mtime)


def synthesized_netlist(level):
    path = Path(f"build/synth/{level}/{level}.v")
    return path if path.is_file() else None


# Folders searched first for a design description, such as a release's
# changed RTL beside the frozen one
DESCRIPTION_DIRS = [Path(folder) for folder in os.environ.get("DESIGN_DIRS", "").split()]


def design_description(path="design.json"):
    for folder in DESCRIPTION_DIRS:
        if (folder / path).is_file():
            path = folder / path
            break
    with open(path) as handle:
        return json.load(handle)


# ============================================================================
# Structural Verilog
# ============================================================================

_COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
_TOKENS = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
_DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bit_index(self, port, position):
        """Index of the bit at a position (most significant first) of a port."""
        if port not in self.ranges:
            return None
        msb, lsb = self.ranges[port]
        return msb - position if msb >= lsb else msb + position


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def _constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(bin(int(digit, 16))[2:].zfill(4) if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(bin(int(digit, 8))[2:].zfill(3) if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        text = bin(int(digits))[2:]
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit in "xXzZ?" else bit) for bit in text]


class _Parser:
    def __init__(self, text, path):
        self.tokens = _TOKENS.findall(_COMMENTS.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Miss(f"{self.path}: expected '{expected}' and read '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return _constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        self.take(kind)
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in _DIRECTIONS:
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.port_order.append(token)
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                token = self.peek()
                if token in _DIRECTIONS or token in ("wire", "reg", "supply0", "supply1"):
                    self.declaration(module, token)
                elif token == "assign":
                    self.take("assign")
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    self.take(";")
                    if len(target) != len(source):
                        raise Miss(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                    module.assigns.extend(zip(target, source))
                elif token == "":
                    raise Miss(f"{self.path}: {module.name} has no endmodule")
                else:
                    self.instance(module, self.take())
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlist(path):
    """{module name: Module} of a structural netlist."""
    text = Path(path).read_text()
    return _Parser(text, path).modules()


def masters_of(modules):
    return {instance.master for module in modules.values() for instance in module.instances}


# ============================================================================
# Liberty
# ============================================================================

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Miss("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    return Path(home) / KIT_LIBERTY


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else None


def liberty_files(flavour, corner="TT"):
    folder = liberty_folder()
    files = [folder / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{end}" for group, end in LIBERTY_GROUPS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Miss(f"kit Liberty missing: {', '.join(missing)}")
    return files


def _read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


_LIBERTY_TOKENS = re.compile(r'"[^"]*"|[{};\n]')


def _split(body):
    """Top-level attributes and groups of a Liberty group's body, as (head, body or None)."""
    items = []
    depth = 0
    start = 0
    head_end = 0
    for match in _LIBERTY_TOKENS.finditer(body):
        token = match.group()
        if token.startswith('"'):
            continue
        if token == "{":
            if depth == 0:
                head_end = match.start()
                inner = match.end()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                items.append((body[start:head_end].strip(), body[inner:match.start()]))
                start = match.end()
        elif depth == 0:
            # A simple attribute may end at the line's end, without a semicolon.
            text = body[start:match.start()].strip()
            if token == ";" or ":" in text:
                if text:
                    items.append((text, None))
                start = match.end()
    return items


def _attributes(body):
    found = {}
    for head, inner in _split(body):
        if inner is None and ":" in head:
            name, _, value = head.partition(":")
            found[name.strip()] = value.strip().strip('"')
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.pin_flags = {}
        self.state = None
        self.gating = None


def _cell(name, body):
    cell = Cell(name)
    cell.gating = _attributes(body).get("clock_gating_integrated_cell")
    for head, inner in _split(body):
        if inner is None:
            continue
        match = re.fullmatch(r"(\w+)\s*\(([^)]*)\)", head, re.S)
        if not match:
            continue
        kind, arguments = match.group(1), [part.strip().strip('"') for part in match.group(2).split(",")]
        if kind == "pin":
            values = _attributes(inner)
            cell.pins[arguments[0]] = values.get("direction", "")
            cell.pin_flags[arguments[0]] = values
            if "function" in values:
                cell.functions[arguments[0]] = values["function"]
            elif "state_function" in values:
                cell.functions[arguments[0]] = values["state_function"]
        elif kind in ("ff", "latch"):
            cell.state = (kind, arguments, _attributes(inner))
    return cell


_BRACES = re.compile(r"[{}]")


def read_cells(masters):
    """{master: Cell} for the kit cells among masters, read from the TT Liberty of their flavours."""
    wanted = {master for master in masters if flavour_of(master)}
    cells = {}
    for flavour in sorted({flavour_of(master) for master in wanted}):
        for path in liberty_files(flavour):
            text = _COMMENTS.sub(" ", _read_text(path)).replace("\\\n", " ")
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) not in wanted:
                    continue
                depth = 1
                for brace in _BRACES.finditer(text, match.end()):
                    depth += 1 if brace.group() == "{" else -1
                    if depth == 0:
                        cells[match.group(1)] = _cell(match.group(1), text[match.end():brace.start()])
                        break
    return cells


# ============================================================================
# Boolean functions of Liberty
# ============================================================================

_FUNCTION_TOKENS = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def parse_function(text):
    """Liberty function as a tree: ('or'|'and'|'xor', parts), ('not', part), ('var', name), ('const', 0|1)."""
    tokens = _FUNCTION_TOKENS.findall(text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise Miss(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Miss(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Miss(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise Miss(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        parts = [factor()]
        while peek() == "^":
            take()
            parts.append(factor())
        return parts[0] if len(parts) == 1 else ("xor", parts)

    def product():
        parts = [exclusive()]
        while peek() in ("*", "&") or (peek() not in ("", ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else ("and", parts)

    def either():
        parts = [product()]
        while peek() in ("+", "|"):
            take()
            parts.append(product())
        return parts[0] if len(parts) == 1 else ("or", parts)

    tree = either()
    if position != len(tokens):
        raise Miss(f"cannot read function {text!r}")
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    joiner = {"or": " | ", "and": " & ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog_of(part) for part in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(part, values) for part in tree[1]]
    if kind == "or":
        return int(any(results))
    if kind == "and":
        return int(all(results))
    return sum(results) % 2


def variables_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] in ("not",):
        return variables_of(tree[1])
    if tree[0] == "const":
        return set()
    return set().union(*(variables_of(part) for part in tree[1]))


# ============================================================================
# Cell models for simulation
# ============================================================================

def _ports(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    return inputs, outputs


def _gate_model(cell, inputs, outputs):
    def flagged(pins, flag):
        return [pin for pin in pins if cell.pin_flags[pin].get(flag) == "true"]

    clocks = flagged(inputs, "clock_gate_clock_pin")
    enables = flagged(inputs, "clock_gate_enable_pin") + flagged(inputs, "clock_gate_test_pin")
    gated = flagged(outputs, "clock_gate_out_pin")
    if not cell.gating.startswith("latch_posedge") or len(clocks) != 1 or len(gated) != 1 or not enables:
        raise Miss(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
    clock, output = clocks[0], gated[0]
    return ["  reg enable_latched;",
            f"  always @(*) if (!{clock}) enable_latched <= {' | '.join(enables)};",
            f"  assign {output} = {clock} & enable_latched;"]


def _state_model(cell, outputs):
    kind, names, values = cell.state
    lines = [f"  reg {names[0]};"]
    if len(names) > 1 and names[1]:
        lines.append(f"  wire {names[1]} = ~{names[0]};")
    clear = verilog_of(parse_function(values["clear"])) if "clear" in values else None
    preset = verilog_of(parse_function(values["preset"])) if "preset" in values else None
    if clear:
        lines.append(f"  wire clear_active = {clear};")
    if preset:
        lines.append(f"  wire preset_active = {preset};")
    forced = (["if (clear_active) " + names[0] + " <= 1'b0;"] if clear else []) + \
             (["if (preset_active) " + names[0] + " <= 1'b1;"] if preset else [])

    if kind == "ff":
        clock_tree = parse_function(values["clocked_on"])
        if clock_tree[0] == "var":
            event = f"posedge {clock_tree[1]}"
        elif clock_tree[0] == "not" and clock_tree[1][0] == "var":
            event = f"negedge {clock_tree[1][1]}"
        else:
            lines.append(f"  wire clock_event = {verilog_of(clock_tree)};")
            event = "posedge clock_event"
        events = [event] + (["posedge clear_active"] if clear else []) + (["posedge preset_active"] if preset else [])
        update = f"{names[0]} <= {verilog_of(parse_function(values['next_state']))};"
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(forced + [update]))
    else:
        update = f"if ({verilog_of(parse_function(values['enable']))}) {names[0]} <= " \
                 f"{verilog_of(parse_function(values['data_in']))};"
        lines.append("  always @(*) " + " else ".join(forced + [update]))

    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog_of(parse_function(cell.functions[pin]))};")
    return lines


def cell_model(cell):
    """Verilog of one kit cell. Registers update with non-blocking assignments, so a clock that passes
    through buffers of zero delay reaches every flop before any of them changes."""
    inputs, outputs = _ports(cell)
    ports = inputs + outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    if cell.gating:
        lines += _gate_model(cell, inputs, outputs)
    elif cell.state:
        lines += _state_model(cell, outputs)
    else:
        for pin in outputs:
            if pin not in cell.functions:
                raise Miss(f"{cell.name}: output {pin} has no function in Liberty")
            function = parse_function(cell.functions[pin])
            if not variables_of(function) <= set(inputs):
                raise Miss(f"{cell.name}: output {pin} depends on state that is not modelled")
            lines.append(f"  assign {pin} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(masters, path, cells=None):
    """Writes models of the kit cells among masters. Returns the masters that are not kit cells."""
    cells = {name: cell for name, cell in (cells or read_cells(masters)).items() if name in masters}
    kit = {master for master in masters if flavour_of(master)}
    missing = sorted(kit - set(cells))
    if missing:
        raise Miss(f"no Liberty cell for {', '.join(missing[:5])}")
    physical = [name for name, cell in cells.items() if not _ports(cell)[1] and not cell.state and not cell.gating]
    text = ["`timescale 1ns/1ps", "`celldefine"]
    text += [cell_model(cells[name]) for name in sorted(cells) if name not in physical]
    text += [f"module {name};\nendmodule\n" for name in sorted(physical)]
    text.append("`endcelldefine")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text) + "\n")
    return sorted(set(masters) - kit)


# ============================================================================
# Simulator calls
# ============================================================================

def write_file_list(path, files):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("".join(f"{name}\n" for name in files))


def simulate(simulator, top, file_list, log, defines=(), plusargs=(), seed=1, timeout=900):
    """Runs one simulation through the project's simulator wrapper. Returns (exit code, printed lines)."""
    command = shlex.split(simulator) + ["--top", top, "--files", str(file_list), "--seed", str(seed)]
    command += [word for define in defines for word in ("--define", define)]
    command += ["--", *plusargs]
    print("run:", " ".join(shlex.quote(word) for word in command), flush=True)
    # The bench's own lines are judged on standard output alone, and the log keeps both streams.
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        printed, errors, code = result.stdout, result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        printed = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        errors, code = f"simulation stopped after {timeout} s\n", 124
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    Path(log).write_text(" ".join(command) + "\n" + printed + errors)
    if code != 0:
        print(f"simulator exit code {code}, see {log}")
    return code, [line.rstrip() for line in printed.splitlines()]


def bench_verdict(code, lines):
    """True only for exit code 0, a last line BENCH PASS and no BENCH FAIL."""
    words = [line.strip() for line in lines if line.strip()]
    return code == 0 and bool(words) and words[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in words)


def figures(lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"\s*FIGURE\s+(\w+)\s+(-?[0-9.]+(?:[eE][-+]?\d+)?)\s*", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ============================================================================
# Netlist simulation sources
# ============================================================================

def netlist_sources(netlists, folder):
    """Parses the netlists and writes the cell models beside the run.
    Returns (modules, cells, source files): models first, netlists last."""
    modules = {}
    for path in netlists:
        print(f"read: {path}")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise Miss(f"module {name} is defined twice, the second time in {path}")
            modules[name] = module
    masters = masters_of(modules)
    cells = read_cells(masters)
    others = write_cell_models(masters, Path(folder) / "cells.v", cells)
    unknown = [name for name in others if name not in modules and name not in MACRO_MODELS]
    if unknown:
        raise Miss(f"no model for {', '.join(unknown)}")
    macros = [MACRO_MODELS[name] for name in sorted(others) if name in MACRO_MODELS]
    for model in macros:
        print(f"read: {model}")
    return modules, cells, [str(Path(folder) / "cells.v"), *macros, *map(str, netlists)]
