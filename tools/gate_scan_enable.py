#!/usr/bin/env python3
# ============================================================================
# gate_scan_enable.py   Ties inferred clock gates' SE to scan_en
# ============================================================================

# gatesyn ties the SE pin of each clock gate that it infers to a TIELO cell.
# Every gate must pass the clock in shift mode, so SE is moved to scan_en.

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Tie-low nets and their cells
    ties = {}
    for match in INSTANCE.finditer(text):
        if match.group(2).startswith("TIELO"):
            pins = dict(PIN.findall(match.group(4)))
            ties[pins["L"].strip()] = match.group(3)

    # Reconnect SE of gates on a tie-low net
    moved = 0

    def reconnect(match):
        nonlocal moved
        if not match.group(2).startswith("ICG"):
            return match.group(0)
        pins = dict(PIN.findall(match.group(4)))
        net = pins.get("SE", "").strip()
        if net not in ties and net != "1'b0":
            return match.group(0)
        moved += 1
        return match.group(0).replace(f".SE({pins['SE']})", f".SE({args.port})")

    text = INSTANCE.sub(reconnect, text)

    # Tie cells left without loads
    for net, cell in ties.items():
        uses = len(re.findall(r"\(" + re.escape(net) + r"\)", text))
        if uses > 1:
            continue
        block = re.compile(r"^\s*\S+\s+" + re.escape(cell) + r"\s*\(.*?\);\n", re.M | re.S)
        text = block.sub("", text, count=1)
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r";\n", "", text, count=1, flags=re.M)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"gate_scan_enable: {moved} clock gates take SE from {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
