#!/usr/bin/env python3
"""Copy the RTL with the constructs that Icarus 13 rejects rewritten, for a diagnostic four-state run."""

import argparse
import os
import re
import shutil
import sys

# Each rewrite: file, pattern, replacement, and the Icarus message it answers.
# A rewrite that no longer matches is reported and skipped, because the file
# may have been fixed, and Icarus then judges what is left.
REWRITES = [
    ("rtl/core/home_store.sv",
     r"rec_step\(take_record\)\[0\]", r"((rec_step(take_record) & 16'd1) != 0)",
     "syntax error: bit select on a function call"),
    ("rtl/core/home_store.sv",
     r"(logic \[TAG_W-1:0\]\s+index_tag\s+\[2\]) = '\{default: '0\};",
     r"\1;\n  initial begin index_tag[0] = '0; index_tag[1] = '0; end",
     "syntax error: initializer on an unpacked array declaration"),
    ("rtl/core/home_store.sv",
     r"op0_kind = cell_walk \? OP_WALK : OP_LOOKUP;",
     r"begin if (cell_walk) op0_kind = OP_WALK; else op0_kind = OP_LOOKUP; end",
     "enum assignment requires an explicit cast"),
    ("rtl/core/receive_buffer.sv",
     r"rec_step\(link_record\)\[0\] == b\[0\]", r"((rec_step(link_record) & 16'd1) != 0) == b[0]",
     "syntax error: bit select on a function call"),
    ("rtl/core/receive_buffer.sv",
     r"rec_status\(take_record\)\[CLOSE_INCOMPLETE\]", r"((rec_status(take_record) >> CLOSE_INCOMPLETE) & 1)",
     "syntax error: bit select on a function call"),
    ("rtl/core/receive_buffer.sv",
     r"stream\s+<= \|\(link_open \| link_join\) \? STREAM_OPEN : STREAM_SKIP;",
     r"begin if (|(link_open | link_join)) stream <= STREAM_OPEN; else stream <= STREAM_SKIP; end",
     "enum assignment requires an explicit cast"),
    ("rtl/core/rxbuf_bins.sv",
     r"phase\[b\] <= complete_now\[b\] \? BANK_KEPT : BANK_IDLE;",
     r"begin if (complete_now[b]) phase[b] <= BANK_KEPT; else phase[b] <= BANK_IDLE; end",
     "enum assignment requires an explicit cast"),
    ("rtl/host/host_engine.sv",
     r"state <= opcode == OP_SNAPSHOT \? WRITE_ISSUE : TAKE;",
     r"begin if (opcode == OP_SNAPSHOT) state <= WRITE_ISSUE; else state <= TAKE; end",
     "enum assignment requires an explicit cast"),
    ("rtl/host/host_engine.sv",
     r"state <= arm_then_finish \? FINISH : TAKE;",
     r"begin if (arm_then_finish) state <= FINISH; else state <= TAKE; end",
     "enum assignment requires an explicit cast"),
    ("rtl/core/snapshot_unit.sv",
     r"cell_step = walk_cell;",
     r"for (int a = 0; a < 3; a++) cell_step[a] = walk_cell[a];",
     "whole unpacked array assignment"),
    ("rtl/core/snapshot_unit.sv",
     r"walk_cell <= cell_step;",
     r"begin walk_cell[0] <= cell_step[0]; walk_cell[1] <= cell_step[1]; walk_cell[2] <= cell_step[2]; end",
     "whole unpacked array assignment"),
    ("rtl/core/snapshot_unit.sv",
     r"walk_cell <= cell_step;",
     r"begin walk_cell[0] <= cell_step[0]; walk_cell[1] <= cell_step[1]; walk_cell[2] <= cell_step[2]; end",
     "whole unpacked array assignment"),
    ("rtl/core/stage_filter.sv",
     r"(function automatic logic \[SOURCES-1:0\] ahead_of\(input int g, input int i\);\n"
     r"(\s*)logic \[SOURCES-1:0\] mask;\n)"
     r"(\s*)mask = '0;\n(\s*)for \(int k = 1; k < SOURCES; k\+\+\)\n\s*if \(\(g \+ k\) % SOURCES == i\)\n"
     r"\s*break;\n\s*else\n\s*mask\[\(g \+ k\) % SOURCES\] = 1'b1;",
     r"\1\2logic found;\n\3found = 1'b0;\n\3mask = '0;\n\4for (int k = 1; k < SOURCES; k++)\n"
     r"\4  if (!found) begin if ((g + k) % SOURCES == i) found = 1'b1; else mask[(g + k) % SOURCES] = 1'b1; end",
     "internal error on break inside a function loop"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        with open(path) as source:
            texts[path] = source.read()

    # apply every rewrite at most once
    applied = 0
    for path, pattern, replacement, reason in REWRITES:
        if path not in texts:
            sys.exit(f"icarus_rewrite: {path} is not among the files")
        text, count = re.subn(pattern, replacement, texts[path], count=1)
        if count != 1:
            print(f"icarus_rewrite: {path}: no longer matched, skipped ({reason})")
            continue
        texts[path] = text
        applied += 1
        print(f"icarus_rewrite: {path}: rewrote {reason}")
    print(f"icarus_rewrite: {applied} of {len(REWRITES)} rewrites applied")

    for path, text in texts.items():
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write(text)


if __name__ == "__main__":
    main()
