#!/usr/bin/env python3
# ============================================================================
# eq_job.py   Equivalence job for eqcheck
# ============================================================================

import argparse
import os
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"^(module\s+" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # Declarations become plain wires
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text = declaration.sub(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Netlist copy without the removed outputs
    with open(args.netlist) as handle:
        text = handle.read()
    text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(args.folder, "in", "net.v"), "w") as handle:
        handle.write(text)

    # An x, undriven net or case pragma in the reference needs golden_x: dont_care
    with open(os.path.join(args.folder, "in", "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    dont_care = bool(kinds & {"x", "undriven", "full_case", "parallel_case"})

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    resets = ", ".join(item.replace("=", ": ") for item in args.reset)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: " + ("dont_care" if dont_care else "free"),
        "coarse_cells: true",
        "clock_gates: as_enables",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + constants + "}")
    if resets:
        lines.append("reset: {" + resets + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.hints:
        lines.append("hints: ['in/hints']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
