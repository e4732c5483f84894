#!/usr/bin/env python3
# Broken RTL copies for the tag unit proofs

import shutil
import sys
from pathlib import Path

# One edit a copy, named after the job that runs on it
COPIES = {
    # allocation leaves the written bits clear
    "written": (
        "sfw_bank_tags.sv",
        "written_q[s][w] <= ({WORDS_PER_LINE{hit_any}} & written_q[s][w]) | word_bit;",
        "written_q[s][w] <= {WORDS_PER_LINE{hit_any}} & (written_q[s][w] | word_bit);",
    ),
    # the tag sweep ends one set early
    "ages": (
        "sfw_bank_tags.sv",
        "if (tag_sweep_q & sweep_select_q[SETS-1]) begin",
        "if (tag_sweep_q & sweep_select_q[SETS-2]) begin",
    ),
    # the flush sweep keeps an evicted line marked and sends it again
    "evict": (
        "sfw_bank_tags.sv",
        "flush_dirty_q <= flush_dirty_q & ~sweep_pick;",
        "flush_dirty_q <= flush_dirty_q;",
    ),
    # credits are returned while the bank is not ready
    "credits": (
        "sfw_bank_evict.sv",
        "credit_grant = ready\n",
        "credit_grant = 1'b1\n",
    ),
    # a sweep sets the valid bit of way 2 of set 2 instead of clearing it,
    # as the valid-bit mutant does, and still clears its written bits
    "valid_left": (
        "sfw_bank_tags.sv",
        "valid_q[s][w] <= 1'b0;",
        "valid_q[s][w] <= (s == 2 && w == 2);",
    ),
}


def main():
    rtl_dir = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])

    for name, (file_name, old, new) in COPIES.items():
        # Copy the RTL
        copy_dir = out_dir / name
        if copy_dir.exists():
            shutil.rmtree(copy_dir)
        copy_dir.mkdir(parents=True)
        for source in rtl_dir.glob("*.sv"):
            shutil.copy(source, copy_dir)

        # Apply the edit, which must match exactly once
        target = copy_dir / file_name
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"break_rtl: {name}: edit does not match {file_name} exactly once")
        target.write_text(text.replace(old, new))
        print(f"break_rtl: {name}: {file_name} edited in {copy_dir}")


if __name__ == "__main__":
    main()
