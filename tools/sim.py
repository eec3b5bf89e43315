#!/usr/bin/env python3
# ============================================================================
# sim.py   Runs each level's bench in poppy
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

# The wrappers instantiate the kit's clock gate, whose model lies with the kit.
KIT_MODELS = ["platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="*")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_models = [word for path in KIT_MODELS for word in ("-v", os.path.join(flow_home, path))]

    failed = []
    passed = 0
    for path in args.designs:
        with open(path) as handle:
            design = json.load(handle)
        bench = design.get("bench")
        if not bench:
            print(f"{path}: no bench")
            continue

        # Sources: RTL, macro models, then the bench. The top lists its
        # partitions as macros too, and their RTL is among its files.
        modules = {os.path.splitext(os.path.basename(path))[0] for path in design["files"]}
        models = [f"rtl/macros/{name}.sv" for name in design.get("macros") or [] if name not in modules]
        models = [model for model in models if model not in design["files"]]
        files = design["files"] + models + bench["files"]
        includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
        period = design["clocks"][0]["period_ns"]

        folder = os.path.join(args.out, design["top"])
        os.makedirs(folder, exist_ok=True)
        for plusargs in bench.get("plusargs") or [""]:
            name = run_name(plusargs)
            log = os.path.join(folder, name + ".log")
            command = [args.simulator, "sim", "--top", bench["top"], "--seed", str(args.seed),
                       "--threads", str(args.threads), *includes, *kit_models, *files,
                       *plusargs.split(), f"+period_ns={period}"]
            result = subprocess.run(command, capture_output=True, text=True)
            with open(log, "w") as handle:
                handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
            lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
            ok = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" \
                and not any("BENCH FAIL" in line for line in lines)
            print(f"{'PASS' if ok else 'FAIL'}  {design['top']}  {name}")
            if ok:
                passed += 1
            else:
                failed.append(log)

    print(f"{passed} passed, {len(failed)} failed")
    for log in failed:
        print(f"  see {log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
