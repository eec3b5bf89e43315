#!/usr/bin/env python3
# ============================================================================
# check_handoff.py   Hand-off views against the routed levels
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Interfaces of each level: a name and the port pattern that selects it
INTERFACES = {
    "wde_lane":  [("in_", "in_*"), ("out_", "out_*"), ("ctl_", "ctl_*"), ("sts_", "sts_*"),
                  ("buf_go", "buf_go")],
    "wde_stage": [("wr_", "wr_*"), ("ctl_", "ctl_*"), ("sts_", "sts_*"), ("me_", "me_*"),
                  ("buf_go", "buf_go")],
    "wde_top":   [("axi_", "axi_*"), ("rt_", "rt_*"), ("me_", "me_*"), ("ahb_", "ahb_*")],
}

# The eight-stream derivative keeps release 2.0's ports.
INTERFACES["wde8_lane"] = INTERFACES["wde_lane"]
INTERFACES["wde8_top"] = INTERFACES["wde_top"]

# A model may differ from the level's own timing of the same path by 10 ps,
# the margin that the top's repair keeps for setup and for hold, so an error
# within it cannot turn a path that the top reads as met into a miss.
TOLERANCE_PS = 10.0

# Pin shapes closer than this to an edge lie on it (um)
EDGE_TOLERANCE = 0.001

TIMER_TIMEOUT_S = 900

SCAN_ENABLE_BY_MODE = {"func": "0", "shift": "1"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        item = match.group(0)
        if item[0].isspace() or item.startswith("/*") or item.startswith("//") or item == "\\\n":
            continue
        yield item


def unquote(item):
    return item[1:-1] if item.startswith('"') else item


def parse_liberty(path):
    """Groups, simple and complex attributes of a Liberty file."""
    items = list(tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise ValueError(f"{path}: file ends early")
        item = items[position]
        if expected is not None and item != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{item}' found")
        position += 1
        return item

    def arguments():
        take("(")
        found = []
        while items[position] != ")":
            item = take()
            if item != ",":
                found.append(unquote(item))
        take(")")
        return found

    def body(group):
        take("{")
        while items[position] != "}":
            name = take()
            if items[position] == ":":
                take(":")
                value = []
                while items[position] != ";":
                    value.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(value)
            elif items[position] == "(":
                args = arguments()
                if position < len(items) and items[position] == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if items[position] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: cannot read '{name} {items[position]}'")
        take("}")

    name = take()
    root = Group(name, arguments())
    body(root)
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def axis_value(axis, point):
    """Index and weight for linear interpolation, extrapolated past the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(values, index, weight):
    if len(values) == 1:
        return values[0]
    return values[index] + weight * (values[index + 1] - values[index])


class Model:
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        time_unit = library.attributes.get("time_unit", "")
        load_unit = [word.lower() for word in library.complex.get("capacitive_load_unit", [[]])[0]]
        if time_unit != "1ps" or load_unit != ["1", "ff"]:
            raise ValueError(f"{path}: units are {time_unit} and {load_unit}, not ps and fF")
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
            indices = [numbers(template.complex[f"index_{axis}"][0][0])
                       if f"index_{axis}" in template.complex else None for axis in (1, 2)]
            self.templates[template.name()] = (variables, indices)
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise ValueError(f"{path}: no cell {cell_name}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name()] = pin

    def table(self, group, conditions):
        rows = [numbers(row) for row in group.complex["values"][0]]
        if group.name() == "scalar":
            return rows[0][0]
        variables, indices = self.templates[group.name()]
        indices = [numbers(group.complex[f"index_{axis}"][0][0])
                   if f"index_{axis}" in group.complex else indices[axis - 1] for axis in (1, 2)]
        # Rows follow the first index, entries within a row the second.
        row, row_weight = axis_value(indices[0], conditions[variables[0]])
        if variables[1] is None:
            return interpolate(rows[0], row, row_weight)
        entry, entry_weight = axis_value(indices[1], conditions[variables[1]])
        low = interpolate(rows[row], entry, entry_weight)
        high = interpolate(rows[min(row + 1, len(rows) - 1)], entry, entry_weight)
        return low + row_weight * (high - low)

    def arcs(self, port, clock, timing_type, early=None):
        pin = self.pins.get(port)
        if pin is None:
            return []
        found = []
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            if timing.attributes.get("timing_type") != timing_type:
                continue
            # Early delays stand in the groups with an sdf_cond.
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def pin_capacitance(self, port, transition):
        """The output pin's own capacitance for a rising or falling edge (fF).

        A timer counts it into the net that the model's output drives, and
        the model's load tables begin at it.
        """
        pin = self.pins[port]
        for name in (f"{transition}_capacitance", "capacitance"):
            if name in pin.attributes:
                return float(pin.attributes[name])
        raise ValueError(f"pin {port} has no capacitance")

    def value(self, kind, port, clock, conditions):
        """The model's figure of one kind for one port, or None without an arc.

        An output's conditions give the external load; the table is read at
        the whole net's capacitance, the pin's own added, as a timer reads it.
        """
        if kind in ("setup", "hold"):
            arcs = self.arcs(port, clock, f"{kind}_rising")
            tables = ("rise_constraint", "fall_constraint")
            pick = max
        else:
            arcs = self.arcs(port, clock, "rising_edge", early=(kind == "early"))
            if kind == "early" and not arcs:
                arcs = self.arcs(port, clock, "rising_edge", early=False)
            tables = ("cell_rise", "cell_fall")
            pick = max if kind == "late" else min
        values = []
        for arc in arcs:
            for table in arc.groups:
                if table.kind not in tables:
                    continue
                table_conditions = dict(conditions)
                if "external_load" in conditions:
                    transition = "rise" if table.kind == "cell_rise" else "fall"
                    table_conditions["total_output_net_capacitance"] = (
                        conditions["external_load"] + self.pin_capacitance(port, transition))
                values.append(self.table(table, table_conditions))
        return pick(values) if values else None


# ----------------------------------------------------------------------------
# Layout timing
# ----------------------------------------------------------------------------

PICO = 1e12


def layout_paths(report, kind):
    """(port, clock, layout ps, conditions) of each path in a timing report."""
    found = []
    for check in json.loads(Path(report).read_text())["checks"]:
        data = check["source_path"]
        arrival = check["data_arrival_time"] * PICO
        margin = check["margin"] * PICO
        crpr = check["crpr"] * PICO
        if kind in ("setup", "hold"):
            if check["type"] != "check":
                raise ValueError(f"{report}: {check['startpoint']} to {check['endpoint']} is a "
                                 f"{check['type']} path, which the comparison does not cover")
            clock_path = check["target_clock_path"]
            latency = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * PICO
            delay = arrival - data[0]["arrival"] * PICO
            if kind == "setup":
                value = delay - latency + margin - crpr
            else:
                value = latency - margin + crpr - delay
            found.append((check["startpoint"], check["target_clock"], value, {
                "related_pin_transition": clock_path[0]["slew"] * PICO,
                "constrained_pin_transition": data[0]["slew"] * PICO}))
        else:
            if check["type"] != "output_delay" or not check.get("source_clock_path"):
                raise ValueError(f"{report}: {check['startpoint']} to {check['endpoint']} is not "
                                 f"a clocked output path")
            clock_path = check["source_clock_path"]
            value = arrival - clock_path[0]["arrival"] * PICO
            found.append((check["endpoint"], check["source_clock"], value, {
                "input_net_transition": clock_path[0]["slew"] * PICO}))
    if not found:
        raise ValueError(f"{report}: no constrained path")
    return found


def run_timer(timer, level, corner, out_dir):
    """Dumps the level's pins and interface paths at one corner."""
    out_dir.mkdir(parents=True, exist_ok=True)
    for old in out_dir.glob("*"):
        old.unlink()
    groups = " ".join(f"{name} {pattern}" for name, pattern in INTERFACES[level])
    # The views hold the functional mode.
    environment = dict(os.environ, LAYOUT_DIR=f"build/layout/{level}", LEVEL=level, CORNER=corner,
                       OUT_DIR=str(out_dir), SDC=f"flow/sdc/{level}.sdc", SIGNOFF_MODE="func",
                       GROUPS=groups)
    log = out_dir / "timer.log"
    command = shlex.split(timer) + ["scripts/check_handoff.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMER_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return [f"timer on {level} at {corner} ran past {TIMER_TIMEOUT_S} s"]
    except OSError as error:
        return [f"timer on {level} at {corner} did not start: {error}"]
    text = log.read_text()
    if status != 0 or "check_handoff: done" not in text:
        return [f"timer on {level} at {corner} failed (exit {status}), see {log}"]
    return []


def interface_counts(out_dir):
    """Inputs and outputs of each interface, as the timer found them."""
    pattern = r"^check_handoff: (\S+) has (\d+) inputs and (\d+) outputs$"
    text = (out_dir / "timer.log").read_text()
    return {match.group(1): (int(match.group(2)), int(match.group(3)))
            for match in re.finditer(pattern, text, re.M)}


def cell_derates(sdc):
    """The SDC's early and late derates of every cell delay."""
    found = {}
    for match in re.finditer(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$",
                             Path(sdc).read_text(), re.M):
        found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise ValueError(f"{sdc}: no early and late cell derate")
    return found


def compare_timing(level, corner, model_path, out_dir):
    rows = []
    problems = []

    # The model's delay arcs are written without the derate, which the
    # parent's SDC puts on them as on any cell, and its check arcs carry it
    # already. The model is read here as the top reads it, under the level's
    # own derates, which are the top's.
    try:
        derates = cell_derates(f"flow/sdc/{level}.sdc")
    except (OSError, ValueError) as error:
        return rows, [str(error)]
    try:
        model = Model(model_path, level)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return rows, [f"{model_path}: unreadable model: {error}"]
    try:
        counts = interface_counts(out_dir)
    except OSError as error:
        return rows, [f"{out_dir}: no timer log: {error}"]
    loads = {}
    try:
        for line in (out_dir / "loads.txt").read_text().splitlines():
            port, load = line.split()
            loads[port] = float(load)
    except (OSError, ValueError) as error:
        return rows, [f"{out_dir}/loads.txt: {error}"]

    for name, pattern in INTERFACES[level]:
        if name not in counts:
            problems.append(f"{level} {corner}: interface {name} was not timed")
            continue
        inputs, outputs = counts[name]
        if inputs + outputs == 0:
            problems.append(f"{level} {corner}: no port matches {pattern}")
        kinds = (["setup", "hold"] if inputs else []) + (["late", "early"] if outputs else [])
        for kind in kinds:
            report = out_dir / f"{name}_{kind}.json"
            try:
                paths = layout_paths(report, kind)
            except (OSError, ValueError, KeyError, IndexError) as error:
                problems.append(f"{level} {corner}: {error}")
                continue
            for port, clock, layout_value, conditions in paths:
                if kind in ("late", "early"):
                    if port not in loads:
                        problems.append(f"{level} {corner}: no load for {port}")
                        continue
                    conditions["external_load"] = loads[port]
                try:
                    model_value = model.value(kind, port, clock, conditions)
                except (KeyError, ValueError, IndexError) as error:
                    problems.append(f"{level} {corner}: {port} {kind}: table unreadable: {error}")
                    continue
                if model_value is None:
                    problems.append(f"{level} {corner}: the model has no {kind} arc of {port} "
                                    f"from {clock}")
                    continue
                if kind in derates:
                    model_value *= derates[kind]
                rows.append((level, corner, port, kind, model_value, layout_value))
    return rows, problems


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def parse_lef(path, macro):
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    inside = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif words[0] == "RECT" and section == "pin":
            pins[pin].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def parse_pins(path):
    die = None
    layers = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = tuple(map(float, words[1:5]))
        elif words[0] == "layers":
            layers = words[1:3]
        elif words[0] == "pin":
            pins.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if die is None or layers is None:
        raise ValueError(f"{path}: no die or layers line")
    return die, layers, pins


def sides(shapes, width, height, x_origin=0.0, y_origin=0.0):
    found = set()
    for _, x0, y0, x1, y1 in shapes:
        x0, x1 = x0 - x_origin, x1 - x_origin
        y0, y1 = y0 - y_origin, y1 - y_origin
        if x0 <= EDGE_TOLERANCE:
            found.add("west")
        if x1 >= width - EDGE_TOLERANCE:
            found.add("east")
        if y0 <= EDGE_TOLERANCE:
            found.add("south")
        if y1 >= height - EDGE_TOLERANCE:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def compare_lef(level, lef_path, pins_path):
    problems = []
    try:
        (width, height), lef_pins, obstructions = parse_lef(lef_path, level)
        die, layers, layout_pins = parse_pins(pins_path)
    except (OSError, ValueError, IndexError) as error:
        return [f"{level} LEF: {error}"], 0
    x0, y0, x1, y1 = die
    if abs(width - (x1 - x0)) > EDGE_TOLERANCE or abs(height - (y1 - y0)) > EDGE_TOLERANCE:
        problems.append(f"{level} LEF: size {width} by {height}, layout {x1 - x0:.3f} by {y1 - y0:.3f}")
    for name in sorted(set(layout_pins) - set(lef_pins)):
        problems.append(f"{level} LEF: pin {name} missing")
    for name in sorted(set(lef_pins) - set(layout_pins)):
        problems.append(f"{level} LEF: pin {name} is not in the layout")
    for name in sorted(set(lef_pins) & set(layout_pins)):
        lef_shapes = lef_pins[name]
        layout_shapes = layout_pins[name]
        if not lef_shapes:
            problems.append(f"{level} LEF: pin {name} has no shape")
            continue
        lef_layers = sorted({shape[0] for shape in lef_shapes})
        layout_layers = sorted({shape[0] for shape in layout_shapes})
        if lef_layers != layout_layers:
            problems.append(f"{level} LEF: pin {name} on {lef_layers}, layout {layout_layers}")
        lef_side = sides(lef_shapes, width, height)
        layout_side = sides(layout_shapes, x1 - x0, y1 - y0, x0, y0)
        if lef_side != layout_side:
            problems.append(f"{level} LEF: pin {name} on side {lef_side}, layout {layout_side}")
    metals = [metal_index(layer) for layer in layers if metal_index(layer)]
    if not metals:
        problems.append(f"{level} LEF: no metal among the layout's top layers {layers}")
    for index in range(1, max(metals, default=0) + 1):
        if f"M{index}" not in obstructions:
            problems.append(f"{level} LEF: no obstruction on M{index}")
    return problems, len(lef_pins)


# ----------------------------------------------------------------------------
# Contents of each hand-off folder
# ----------------------------------------------------------------------------

def expected_files(level, corners, modes):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}_{corner}.spef" for corner in corners]
    names += [f"{level}_{mode}.sdc" for mode in modes]
    return names


def check_contents(level, folder, corners, modes):
    problems = []
    for name in expected_files(level, corners, modes):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{level}: {name} missing or empty")
    if problems:
        return problems
    if not re.search(rf"^module {level}\b", (folder / f"{level}.v").read_text(), re.M):
        problems.append(f"{level}: the netlist has no module {level}")
    for corner in corners:
        with open(folder / f"{level}_{corner}.spef") as handle:
            head = handle.read(4096)
        if f'*DESIGN "{level}"' not in head:
            problems.append(f"{level}: {level}_{corner}.spef is not an extraction of {level}")
    for mode in modes:
        text = (folder / f"{level}_{mode}.sdc").read_text()
        if f"current_design {level}" not in text or "create_clock" not in text:
            problems.append(f"{level}: {level}_{mode}.sdc has no design or clock")
        scan = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text, re.M)
        if mode in SCAN_ENABLE_BY_MODE and scan != [SCAN_ENABLE_BY_MODE[mode]]:
            problems.append(f"{level}: {level}_{mode}.sdc holds scan_en at {scan}, "
                            f"not {SCAN_ENABLE_BY_MODE[mode]}")
    return problems


# ----------------------------------------------------------------------------
# Check and self-test
# ----------------------------------------------------------------------------

def print_table(rows):
    print(f"{'level':<10} {'corner':<8} {'port':<22} {'kind':<6} {'model ps':>9} {'layout ps':>10} "
          f"{'diff ps':>8}")
    for level, corner, port, kind, model_value, layout_value in rows:
        difference = model_value - layout_value
        flag = "  FAIL" if abs(difference) > TOLERANCE_PS else ""
        print(f"{level:<10} {corner:<8} {port:<22} {kind:<6} {model_value:9.1f} {layout_value:10.1f} "
              f"{difference:8.1f}{flag}")


def check_level(level, corners, modes, folder, dumps, timer=None, lef=None, libs=None):
    """Problems and comparison rows of one level.

    The timer dumps the layout's pins and paths into dumps/CORNER first,
    unless it is None and an earlier dump is compared again.
    """
    problems = check_contents(level, folder, corners, modes)
    rows = []
    for corner in corners:
        if timer is not None:
            problems += run_timer(timer, level, corner, dumps / corner)
        model_path = (libs or {}).get(corner, folder / f"{level}_{corner}.lib")
        corner_rows, corner_problems = compare_timing(level, corner, model_path, dumps / corner)
        rows += corner_rows
        problems += corner_problems
    lef_problems, pin_count = compare_lef(level, lef or folder / f"{level}.lef", dumps / corners[0] / "pins.txt")
    problems += lef_problems
    for level_name, corner, port, kind, model_value, layout_value in rows:
        if abs(model_value - layout_value) > TOLERANCE_PS:
            problems.append(f"{level_name} {corner}: {port} {kind} model {model_value:.1f} ps, "
                            f"layout {layout_value:.1f} ps")
    return problems, rows, pin_count


def closing_brace(text, start):
    """Index just past the brace that closes the first one after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def planted_faults(level, corner, modes, folder, dumps, damage):
    """Damaged copies of one level's views and dumps.

    Each entry holds the fault's name, the text that its report must
    contain, and the inputs that replace the good ones.
    """
    lef = (folder / f"{level}.lef").read_text()
    lib = (folder / f"{level}_{corner}.lib").read_text()
    faults = []

    def lef_fault(name, expected, text):
        path = damage / f"{name}.lef"
        path.write_text(text)
        faults.append((name, expected, {"lef": path}))

    size = re.search(r"SIZE (\S+) BY", lef)
    lef_fault("size", "size", lef.replace(size.group(0), f"SIZE {float(size.group(1)) + 1.0:.3f} BY", 1))

    block = re.search(r"  PIN (\S+)\n.*?  END \1\n", lef, re.S).group(0)
    lef_fault("pin_missing", "missing", lef.replace(block, "", 1))

    layer = re.search(r"LAYER (M\d) ;", block).group(1)
    other = "M4" if layer != "M4" else "M5"
    lef_fault("pin_layer", "on ['", lef.replace(block, block.replace(f"LAYER {layer} ;", f"LAYER {other} ;"), 1))

    # The same pin moved to the opposite edge
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    x0, y0, x1, y1 = map(float, rect.groups())
    if y0 <= EDGE_TOLERANCE or y1 >= height - EDGE_TOLERANCE:
        moved = f"RECT  {x0:g} {height - y1:g} {x1:g} {height - y0:g} ;"
    else:
        moved = f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"
    lef_fault("pin_side", "on side", lef.replace(block, block.replace(rect.group(0), moved, 1), 1))

    lef_fault("obstruction", "no obstruction on M3",
              re.sub(r"    LAYER M3 ;\n     RECT [^\n]*\n", "", lef, count=1))

    # Every table of one arc moved by 50 ps, on the port where the layout's
    # worst path of that kind starts or ends
    for kind, timing_type, early in (("setup", "setup_rising", None), ("late", "rising_edge", False)):
        report = sorted((dumps / corner).glob(f"*_{kind}.json"))[0]
        port = layout_paths(report, kind)[0][0]
        start = lib.index(f'pin("{port}")')
        while True:
            start = lib.index("timing() {", start)
            end = closing_brace(lib, start)
            arc = lib[start:end]
            if f"timing_type : {timing_type};" in arc and (early is None or ("sdf_cond" in arc) == early):
                break
            start = end
        shifted = re.sub(r"values\(([^;]*)\);",
                         lambda values: re.sub(r"-?\d+(?:\.\d+)?",
                                               lambda number: f"{float(number.group(0)) + 50.0:g}",
                                               values.group(0)), arc)
        path = damage / f"{kind}_shift.lib"
        path.write_text(lib[:start] + shifted + lib[end:])
        faults.append((f"{kind}_shift", f"{port} {kind} model", {"libs": {corner: path}}))

    # The worst late port's model without its own capacitance, at which its
    # load tables begin
    report = sorted((dumps / corner).glob("*_late.json"))[0]
    port = layout_paths(report, "late")[0][0]
    start = lib.index(f'pin("{port}")')
    end = closing_brace(lib, start)
    bare = re.sub(r"\n\s*(rise_|fall_)?capacitance\s*:[^;]*;", "", lib[start:end])
    path = damage / "pin_capacitance.lib"
    path.write_text(lib[:start] + bare + lib[end:])
    faults.append(("pin_capacitance", f"pin {port} has no capacitance", {"libs": {corner: path}}))

    # A dump without one of its reports
    broken = damage / "dumps"
    shutil.copytree(dumps / corner, broken / corner)
    report = sorted((broken / corner).glob("*_hold.json"))[0]
    report.unlink()
    faults.append(("missing_report", report.name, {"dumps": broken}))

    # Hand-off folders without one file, and with the modes' constraints swapped
    for name, expected, replace in (("missing_file", "missing", None),
                                    ("mode_swapped", "holds scan_en", modes[::-1])):
        copy = damage / name
        copy.mkdir()
        for file_name in expected_files(level, [corner], modes):
            source = folder / file_name
            for mode, other_mode in zip(modes, replace or modes):
                if file_name == f"{level}_{mode}.sdc":
                    source = folder / f"{level}_{other_mode}.sdc"
            if replace is None and file_name == f"{level}_{modes[0]}.sdc":
                continue
            (copy / file_name).symlink_to(source.resolve())
        faults.append((name, expected, {"folder": copy}))
    return faults


def self_test(level, corner, modes, handoff, out, timer):
    folder = handoff / level
    dumps = out / level
    problems, rows, _ = check_level(level, [corner], modes, folder, dumps, timer)
    print_table(rows)
    if problems:
        for problem in problems:
            print(f"check_handoff: FAIL {problem}")
        print("check_handoff: self-test FAIL, the undamaged views do not pass")
        return 1

    damage = out / "selftest"
    if damage.exists():
        shutil.rmtree(damage)
    damage.mkdir(parents=True)
    missed = []
    for name, expected, replaced in planted_faults(level, corner, modes, folder, dumps, damage):
        inputs = {"folder": folder, "dumps": dumps}
        inputs.update(replaced)
        found, _, _ = check_level(level, [corner], modes, **inputs)
        caught = [problem for problem in found if expected in problem]
        if caught:
            print(f"check_handoff: self-test caught {name}: {caught[0]}")
        else:
            print(f"check_handoff: self-test MISSED {name}: {found[:1]}")
            missed.append(name)
    if missed:
        print(f"check_handoff: self-test FAIL, missed {' '.join(missed)}")
        return 1
    print("check_handoff: self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed levels")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    levels = args.levels.split()
    corners = args.corners.split()
    modes = args.modes.split()
    for level in levels:
        if level not in INTERFACES:
            print(f"check_handoff: FAIL no interfaces listed for {level}")
            return 1

    if args.self_test:
        return self_test(levels[0], corners[0], modes, args.handoff, args.out, args.timer)

    problems = []
    rows = []
    for level in levels:
        level_problems, level_rows, pin_count = check_level(level, corners, modes, args.handoff / level,
                                                            args.out / level, args.timer)
        print(f"check_handoff: {level} LEF, {pin_count} pins against the layout")
        problems += level_problems
        rows += level_rows
    if not rows:
        problems.append("no path was compared")
    print_table(rows)
    for problem in problems:
        print(f"check_handoff: FAIL {problem}")
    print(f"check_handoff: {len(rows)} paths compared, tolerance {TOLERANCE_PS:g} ps, "
          f"{'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
