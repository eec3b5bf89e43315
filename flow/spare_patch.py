#!/usr/bin/env python3
# ============================================================================
# spare_patch.py   Places a mapped patch on the spare cells of a base
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# An inverter may also be a two-input NAND or NOR with both inputs on its
# net, at a small cost in distance
INVERTER = "INVx2_ASAP7_75t_R"
INVERTER_STANDINS = {"NAND2x1_ASAP7_75t_R": 2.0, "NOR2x1_ASAP7_75t_R": 2.0}
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)_(\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.\$']+)?\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


# ============================================================================
# Netlists and placement
# ============================================================================

def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, with nets' drivers and sinks."""
    text = Path(path).read_text()
    cells, driver, sinks = {}, {}, {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in {"module", "input", "output", "wire", "assign", "inout"}:
            continue
        pins = {}
        for pin in CONNECTION.finditer(match.group(3)):
            net = (pin.group(2) or "").strip().lstrip("\\")
            pins[pin.group(1)] = net
            if not net:
                continue
            if pin.group(1) in OUTPUTS:
                driver[net] = (name, pin.group(1))
            else:
                sinks.setdefault(net, []).append((name, pin.group(1)))
        cells[name] = (master, pins)
    return cells, driver, sinks


def read_places(path):
    """Lower-left corner of every placed component in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in COMPONENT.finditer(text):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_map(path):
    """Patch ports, flops and sinks of a map file."""
    ports, flops = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "flop":
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: flop NAME CLOCK REGISTER")
            flops[fields[1]] = {"clock": fields[2], "register": fields[3]}
        elif fields[0] == "first":
            flops.setdefault("", {}).setdefault("first", []).extend(fields[1:])
        elif fields[0] == "move" and len(fields) == 3:
            flops.setdefault("", {}).setdefault("moves", []).append((fields[1], fields[2]))
        elif fields[0] in {"in", "out"} and len(fields) == 4:
            ports[fields[1]] = (fields[0], fields[2], fields[3])
        else:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    return ports, flops


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, args):
        self.cells, self.driver, self.sinks = read_netlist(args.netlist)
        self.places = read_places(args.def_file)
        self.ports, self.flops = read_map(args.map)
        settings = self.flops.pop("", {})
        self.pin_moves = settings.get("moves", [])
        self.first = settings.get("first", [])
        self.gates, _, _ = read_netlist(args.patch)
        self.prefix = args.prefix
        self.scan = args.scan
        self.spares = {}
        for name, (master, pins) in self.cells.items():
            if SPARE.match(name):
                self.spares.setdefault(master, []).append(name)
        self.used = {}
        self.chains = {}
        self.commands = []
        self.listing = []

    # Base nets named by the map
    def base_net(self, kind, reference):
        if kind == "net":
            if reference not in self.driver and reference not in self.sinks:
                sys.exit(f"map: no net {reference} in the base")
            return reference
        if kind == "pin":
            instance, pin = reference.rsplit("/", 1)
            if instance not in self.cells or pin not in self.cells[instance][1]:
                sys.exit(f"map: no pin {reference} in the base")
            return self.cells[instance][1][pin]
        sys.exit(f"map: unknown kind {kind}")

    def place_of_net(self, net):
        points = []
        if net in self.driver:
            points.append(self.places.get(self.driver[net][0]))
        return [point for point in points if point]

    # Nets of the patch: port nets map onto base nets or new nets
    def resolve(self):
        self.net_name = {}
        self.moves = []
        self.flop_pins = {}
        for port, (direction, kind, reference) in self.ports.items():
            if kind == "flop":
                flop, pin = reference.split("/")
                if flop not in self.flops:
                    sys.exit(f"map: flop {flop} is not declared")
                net = f"{self.prefix}{port}" if pin == "D" else self.flops[flop]["register"]
                net = re.sub(r"[^A-Za-z0-9_.]", "", net)
                self.net_name[port] = net
                self.flop_pins.setdefault(flop, {})[pin] = net
            elif direction == "in":
                self.net_name[port] = self.base_net(kind, reference)
            elif kind == "sink":
                self.net_name[port] = f"{self.prefix}{re.sub(r'[^A-Za-z0-9_]', '', port.replace('[', '_'))}"
                for sink in reference.split(","):
                    instance, pin = sink.rsplit("/", 1)
                    if instance not in self.cells or pin not in self.cells[instance][1]:
                        sys.exit(f"map: no pin {sink} in the base")
                    self.moves.append((instance, pin, self.net_name[port], self.cells[instance][1][pin]))
            else:
                sys.exit(f"map: output {port} must go to a sink or a flop")

    def patch_net(self, net):
        if net in self.net_name:
            return self.net_name[net]
        if net.startswith("1'b"):
            return net
        return f"{self.prefix}{re.sub(r'[^A-Za-z0-9]', '', net)}"

    # Nearest free spare of a master, or of a stand-in for an inverter
    def nearest(self, master, anchor, allowed=None):
        costs = {master: 0.0}
        if master == INVERTER:
            costs.update(INVERTER_STANDINS)
        best = None
        taken = set(self.used.values())
        for kind, extra in costs.items():
            for spare in self.spares.get(kind, []):
                if spare in taken or (allowed and not allowed(spare)):
                    continue
                x, y = self.places[spare]
                distance = abs(x - anchor[0]) + abs(y - anchor[1]) + extra
                if best is None or distance < best[0]:
                    best = (distance, spare)
        if best is None:
            sys.exit(f"no free spare {master} left")
        return best[1]

    def anchor(self, points):
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def gate_points(self, gate):
        master, pins = self.gates[gate]
        points = []
        for pin, net in pins.items():
            name = self.patch_net(net)
            for other, (_, other_pins) in self.gates.items():
                if other in self.used and other != gate and net in other_pins.values():
                    points.append(self.places[self.used[other]])
            if name in self.driver or name in self.sinks:
                points += self.place_of_net(name)
                points += [self.places[c] for c, _ in self.sinks.get(name, []) if c in self.places][:4]
            for instance, move_pin, new, old in self.moves:
                if new == name:
                    points.append(self.places[instance])
        for flop, used in self.used.items():
            pass
        return points

    # Gates in the fan-in of the ports named first are laid before the rest
    def rank(self, gate):
        if not hasattr(self, "cones"):
            drivers = {}
            for name, (master, pins) in self.gates.items():
                for pin, net in pins.items():
                    if pin in OUTPUTS:
                        drivers[net] = name
            self.cones = {}
            for index, port in enumerate(self.first):
                stack = [port]
                while stack:
                    net = stack.pop()
                    name = drivers.get(net)
                    if name is None or name in self.cones:
                        continue
                    self.cones[name] = index
                    stack += [n for p, n in self.gates[name][1].items() if p not in OUTPUTS]
        return self.cones.get(gate, len(self.first))

    # Gates nearest first, each next to the base pins and placed gates it joins
    def assign(self):
        remaining = [gate for gate in self.gates if self.gates[gate][0] not in {"TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"}]
        while remaining:
            scored = []
            for gate in remaining:
                points = self.gate_points(gate)
                scored.append((self.rank(gate), -len(points), gate, points))
            scored.sort()
            _, _, gate, points = scored[0]
            anchor = self.anchor(points) or (0.0, 0.0)
            self.used[gate] = self.nearest(self.gates[gate][0], anchor)
            remaining.remove(gate)

    def assign_flops(self):
        for flop, settings in self.flops.items():
            pins = self.flop_pins.get(flop, {})
            points = []
            for gate, spare in self.used.items():
                if gate.startswith("flop:"):
                    continue
                if pins.get("D") in [self.patch_net(n) for n in self.gates[gate][1].values()]:
                    points.append(self.places[spare])
            clock = settings["clock"]
            def on_clock(spare):
                return clock in self.cells[spare][1].get("CLK", "")
            self.used[f"flop:{flop}"] = self.nearest("SDFHx1_ASAP7_75t_R", self.anchor(points) or (0, 0), on_clock)

    # Output
    def emit(self):
        lines = []
        for gate, spare in self.used.items():
            if gate.startswith("flop:"):
                continue
            master, pins = self.gates[gate]
            kind = self.cells[spare][0]
            if kind != master:
                if master != INVERTER or kind not in INVERTER_STANDINS:
                    sys.exit(f"{spare} is not a {master}")
                pins = {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]}
            lines.append(f"eco_use_spare {spare}")
            for pin, net in pins.items():
                lines.append(f"eco_connect {spare} {pin} {{{self.patch_net(net)}}}")
            output = [net for pin, net in pins.items() if pin in OUTPUTS][0]
            self.listing.append((spare, kind, self.patch_net(output)))
        for instance, pin, new, old in self.moves:
            lines.append(f"eco_connect {{{instance}}} {pin} {{{new}}}")
        for reference, net in self.pin_moves:
            instance, pin = reference.rsplit("/", 1)
            if instance not in self.cells or pin not in self.cells[instance][1] or (net not in self.driver):
                sys.exit(f"map: cannot move {reference} to {net}")
            lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        for flop, settings in self.flops.items():
            spare = self.used[f"flop:{flop}"]
            pins = self.flop_pins[flop]
            lines.append(f"eco_use_spare {spare}")
            lines.append(f"eco_connect {spare} D {{{pins['D']}}}")
            lines.append(f"eco_connect {spare} QN {{{settings['register']}}}")
            lines += self.stitch(spare)
            self.listing.append((spare, self.cells[spare][0], settings["register"]))
        return lines

    # A used spare flop joins the chain of the nearest register on its clock
    def stitch(self, spare):
        clock = self.cells[spare][1]["CLK"]
        x, y = self.places[spare]
        best = None
        for name, (master, pins) in self.cells.items():
            if not master.startswith("SDFH") or SPARE.match(name) or pins.get("CLK") != clock:
                continue
            successors = [c for c, p in self.sinks.get(pins["QN"], []) if p == "SI" and not SPARE.match(c)]
            if not successors:
                continue
            px, py = self.places[name]
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, name, successors[0])
        if best is None:
            sys.exit(f"no chain on {clock} for {spare}")
        _, previous, following = best
        self.chains[spare] = (previous, following)
        previous_net = self.cells[previous][1]["QN"]
        enable = self.cells[following][1]["SE"]
        return [f"eco_connect {spare} SI {{{previous_net}}}",
                f"eco_connect {spare} SE {{{enable}}}",
                f"eco_connect {{{following}}} SI {{{self.flops_net(spare)}}}"]

    # Pins that a net of the patch drives, after the change
    def loads(self, net):
        pins = []
        for gate, spare in self.used.items():
            if gate.startswith("flop:"):
                flop = gate[5:]
                if self.flop_pins.get(flop, {}).get("D") == net:
                    pins.append(f"{spare}/D")
                continue
            for pin, name in self.gates[gate][1].items():
                if pin not in OUTPUTS and self.patch_net(name) == net:
                    pins.append(f"{spare}/{pin}")
        pins += [f"{instance}/{pin}" for instance, pin, new, old in self.moves if new == net]
        for spare, (previous, following) in self.chains.items():
            if net == self.flops_net(spare):
                pins.append(f"{following}/SI")
        for name, (master, conns) in self.cells.items():
            for pin, base in conns.items():
                if base == net and pin not in OUTPUTS and not any(p.startswith(name + "/") for p in pins):
                    pins.append(f"{name}/{pin}")
        return sorted(set(pins))

    def flops_net(self, spare):
        for flop, settings in self.flops.items():
            if self.used[f"flop:{flop}"] == spare:
                return settings["register"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF")
    parser.add_argument("--patch", required=True, help="patch netlist in spare kinds")
    parser.add_argument("--map", required=True, help="ports of the patch on the base")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--listing", required=True)
    args = parser.parse_args()

    patch = Patch(args)
    patch.resolve()
    patch.assign()
    patch.assign_flops()
    lines = patch.emit()
    header = [f"# Generated by flow/spare_patch.py from {Path(args.patch).name} and {Path(args.map).name}; do not edit."]
    Path(args.tcl).write_text("\n".join(header + lines) + "\n")
    rows = [f"{'spare':<26} {'master':<22} {'drives':<28} {'x':>8} {'y':>8}  loads"]
    for spare, master, net in patch.listing:
        x, y = patch.places[spare]
        rows.append(f"{spare:<26} {master:<22} {net:<28} {x:8.2f} {y:8.2f}  {', '.join(patch.loads(net))}")
    Path(args.listing).write_text("\n".join(header + rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
