#!/usr/bin/env python3
# ============================================================================
# mutate.py   Mutated RTL copies for the survivor proofs
# ============================================================================
"""Write the copies of RTL that the survivor proofs compare with the
unmodified sources.

For each proof a unit is copied from rtl/ under a new module name, once with
the survivor's term substituted and once with a deliberately different term
(the self-test, which the same harness must report as differing). Where the
term sits in a partition's or the top's own glue, the lines that hold it are
cut out of the source into a small module of their own, once unchanged and
once for each substitution. Every substitution must match exactly once, or
the script fails without writing.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Units copied whole
# ----------------------------------------------------------------------------

# (proof, source, module, {variant: [(old, new), ...]})
UNITS = [
    ("lane_request_plane", "rtl/lane/wde_lane_request.sv", "wde_lane_request", {
        # Survivor: bit 11 of the plane byte sum stuck at 0
        "survivor": [("plane_bytes     <= plane_bytes + 12'(STREAMS);",
                      "plane_bytes     <= (plane_bytes + 12'(STREAMS)) & 12'h7ff;")],
        # Self-test: bit 3 of the same sum stuck at 0
        "selftest": [("plane_bytes     <= plane_bytes + 12'(STREAMS);",
                      "plane_bytes     <= (plane_bytes + 12'(STREAMS)) & 12'hff7;")],
    }),
    ("lane_control_plane", "rtl/lane/wde_lane_control.sv", "wde_lane_control", {
        # Survivor: bit 3 of the register's output stuck at 0, for every reader
        "survivor": [("  logic [7:0]  plane_words_next;\n",
                      "  logic [7:0]  plane_words_held;\n"
                      "  logic [7:0]  plane_words_next;\n"
                      "  assign plane_words_next = plane_words_held & 8'hf7;\n"),
                     ("      plane_words_next <= 8'd0;\n    end else if",
                      "      plane_words_held <= 8'd0;\n    end else if"),
                     ("      plane_words_next <= 8'd0;\n    end else begin",
                      "      plane_words_held <= 8'd0;\n    end else begin"),
                     ("      plane_words_next <= plane_words_next + {7'd0, plane_pop_next};",
                      "      plane_words_held <= plane_words_next + {7'd0, plane_pop_next};")],
        # Self-test: bit 0 of the decoding tile's plane count stuck at 0
        "selftest": [("      plane_words      <= plane_words + {7'd0, plane_pop_decode};",
                      "      plane_words      <= (plane_words + {7'd0, plane_pop_decode}) & 8'hfe;")],
    }),
    ("top_queue_previous", "rtl/lane/wde_lane_queue.sv", "wde_lane_queue", {
        # Survivor: stream 7's tile compare stuck at 1 in the slot that the
        # added port names. The report does not say which of the two unrolled
        # compares was drawn, so the harness leaves the slot free.
        "survivor": [("  input  logic                rst,\n",
                      "  input  logic                rst,\n  input  logic                mutant_slot,\n"),
                     ("          previous = previous | (entry_tile[slot] + 2'd1 == prefix_tile);",
                      "          previous = previous | (entry_tile[slot] + 2'd1 == prefix_tile)\n"
                      "                   | ((consumer == 8) && (slot == int'(mutant_slot)));")],
        # Self-test: the same compare stuck at 1 for stream 0, which the
        # harness leaves free to ask for its third word of the prefix tile
        "selftest": [("  input  logic                rst,\n",
                      "  input  logic                rst,\n  input  logic                mutant_slot,\n"),
                     ("          previous = previous | (entry_tile[slot] + 2'd1 == prefix_tile);",
                      "          previous = previous | (entry_tile[slot] + 2'd1 == prefix_tile)\n"
                      "                   | ((consumer == 1) && (slot == int'(mutant_slot)));")],
    }),
    ("lane_prefix_done", "rtl/lane/wde_lane_prefix.sv", "wde_lane_prefix", {
        # Survivor: stream 0's count compare stuck at 1 in streams_done
        "survivor": [("      streams_done = streams_done & (stream_count[stream] == 2'd2);",
                      "      streams_done = streams_done & ((stream == 0) | (stream_count[stream] == 2'd2));")],
        # Self-test: the same compare of the last stream stuck at 1
        "selftest": [("      streams_done = streams_done & (stream_count[stream] == 2'd2);",
                      "      streams_done = streams_done & ((stream == STREAMS - 1) | (stream_count[stream] == 2'd2));")],
    }),
]

# ----------------------------------------------------------------------------
# Glue cut out of a partition or the top
# ----------------------------------------------------------------------------

# (proof, source, module, header, first line, last line, {variant: [(old, new)]})
# The cut runs from a line that matches 'first' to the next line, indented no
# deeper, that matches 'last', both included.
GLUE = [
    ("lane_fifo_write", "rtl/wde8/wde8_lane.sv", "lane_write_enable",
     "(\n  input  logic word_valid,\n  input  logic rst,\n  output logic write_valid\n);\n",
     r"^\s*\.write_valid\s*\(", r"\),\s*$", {
         "original": [],
         # Survivor: rst stuck at 0 in '~rst'
         "survivor": [("~rst", "~1'b0")],
         # Self-test: no word is ever written
         "selftest": [("word_valid & ~rst", "1'b0")],
     }),
    ("top_tile_sent", "rtl/wde8/wde8_top.sv", "top_tile_sent_register",
     "(\n  input  logic core_clk,\n  input  logic top_rst_n,\n  input  logic me_last,\n"
     "  output logic tile_sent_q\n);\n",
     r"^\s*always_ff @\(posedge core_clk\) begin\s*$", r"^\s*end\s*$", {
         "original": [],
         # Survivor: top_rst_n stuck at 1 in the reset branch
         "survivor": [("if (!top_rst_n) begin", "if (!1'b1) begin")],
         # Self-test: the send's end never taken as an event
         "selftest": [("tile_sent_q <= me_last;", "tile_sent_q <= 1'b0;")],
     }),
]


def substitute(text, substitutions, where):
    for old, new in substitutions:
        found = text.count(old)
        if found != 1:
            raise SystemExit(f"mutate: {where}: '{old.strip()}' found {found} times, expected once")
        text = text.replace(old, new)
    return text


def unit_copy(source, module, variant, substitutions):
    text = (ROOT / source).read_text()
    text = substitute(text, substitutions, f"{source} ({variant})")
    text = substitute(text, [(f"module {module} ", f"module {module}_mutated ")], source)
    return text


def glue_lines(source, first, last):
    """The lines of source from the first match of first to the next match of last.

    For the lane's write enable the cut is one port connection, which becomes
    an assignment. For the top's register it is a whole always_ff block that
    names tile_sent_q.
    """
    lines = (ROOT / source).read_text().split("\n")
    starts = [index for index, line in enumerate(lines) if re.search(first, line)]
    for start in starts:
        indent = len(lines[start]) - len(lines[start].lstrip())
        for end in range(start, len(lines)):
            if re.search(last, lines[end]) and len(lines[end]) - len(lines[end].lstrip()) <= indent:
                block = lines[start:end + 1]
                if first.startswith(r"^\s*\.write_valid") or any("tile_sent_q <=" in line for line in block):
                    return block
                break
    raise SystemExit(f"mutate: {source}: no lines from '{first}' to '{last}' hold the term")


def glue_module(source, module, header, block, variant, substitutions):
    text = "\n".join(block)
    if text.lstrip().startswith(".write_valid"):
        expression = re.search(r"\.write_valid\s*\((.*)\),\s*$", text).group(1)
        text = f"  assign write_valid = {expression};"
    text = substitute(text, substitutions, f"{source} ({variant})")
    name = module if variant == "original" else f"{module}_mutated"
    return (f"// Cut from {source} by formal/mutate.py ({variant}).\n"
            f"module {name} {header}\n{text}\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/formal/src", help="folder of the copies")
    args = parser.parse_args()
    out = ROOT / args.out

    written = []
    for proof, source, module, variants in UNITS:
        for variant, substitutions in variants.items():
            written.append((out / proof / f"{variant}.sv", unit_copy(source, module, variant, substitutions)))
    for proof, source, module, header, first, last, variants in GLUE:
        block = glue_lines(source, first, last)
        for variant, substitutions in variants.items():
            written.append((out / proof / f"{variant}.sv",
                            glue_module(source, module, header, block, variant, substitutions)))

    for path, text in written:
        path.parent.mkdir(parents=True, exist_ok=True)
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    print(f"mutate: {len(written)} copies under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
