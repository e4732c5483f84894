#!/usr/bin/env python3
"""Broken RTL copies for the unit proofs"""

import pathlib
import sys

# Job, file, original text and broken text
BREAKS = [
    # Load the op register only when a stored credit is spent
    ("xbar", "sfw_xbar.sv",
     "      if (send[b]) begin\n        upd_addr_q[b]",
     "      if (send[b] && credit_count_q[b] != '0) begin\n        upd_addr_q[b]"),

    # Take the B3 op from B1, skipping a stage
    ("bank_op", "sfw_bank_merge.sv",
     "    b3_op_q <= b2_op_q;",
     "    b3_op_q <= b1_op_q;"),

    # Write each new word one entry past its place
    ("coalesce", "sfw_coalesce.sv",
     "(fill_start << t5_rank_q[lane])",
     "(fill_start << (t5_rank_q[lane] + 1'b1))"),

    # Count the new word itself into its rank
    ("coalesce_rank", "sfw_coalesce.sv",
     "      rank[lane] = RANK_BITS'(count_ones(new_leader & before_leader[lane]));",
     "      rank[lane] = RANK_BITS'(count_ones(new_leader & (before_leader[lane] | LANES'(1) << lane)));"),

    # Read a victim out before its last write has reached the macro
    ("bank_capture", "sfw_bank_evict.sv",
     "  localparam logic [1:0] SETTLE_CYCLES = 2'd3;",
     "  localparam logic [1:0] SETTLE_CYCLES = 2'd0;"),

    # Read the macro from B0, one cycle early
    ("bank_read", "sfw_bank_merge.sv",
     "    read_enable = {WAYS{b1_valid_q & (b1_written_q | b1_capture_q)}} & b1_way_q;",
     "    read_enable = {WAYS{b0_valid & (b0_written | b0_capture)}} & b0_way;"),
]


def main():
    rtl = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])

    # Apply every break of one job and file to a fresh copy
    for job, name in sorted({(job, name) for job, name, _, _ in BREAKS}):
        text = (rtl / name).read_text()
        for _, _, old, new in (entry for entry in BREAKS if entry[:2] == (job, name)):
            if text.count(old) != 1:
                sys.exit(f"break_copies: {job}: {name}: text to break found {text.count(old)} times")
            text = text.replace(old, new)
        path = out / job / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"break_copies: wrote {path}")


if __name__ == "__main__":
    main()
