#!/usr/bin/env python3
# ============================================================================
# checks_sim.py   One poppy run for the project's own checks
# ============================================================================

import argparse
import subprocess
import sys

POPPY = "poppy"
THREADS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file with one source a line")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    # Four states throughout, and errors of the bench end the run with exit 1.
    command = [POPPY, "sim", "--top", args.top, "-f", args.files, "--seed", str(args.seed),
               "--threads", str(THREADS), "--error-exit", "1", "--timescale", "1ns/1ps", "-nospecify"]
    command += [f"+define+{define}" for define in args.define]
    command += args.plusargs
    sys.stdout.flush()
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
