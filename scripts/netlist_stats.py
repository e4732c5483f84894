#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import argparse
import collections
import json
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def summarize(masters):
    logic = {name: n for name, n in masters.items() if not name.startswith(PHYSICAL)}
    cells = sum(logic.values())
    flops = sum(n for name, n in logic.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in logic.items() if name.startswith("ICG"))
    macros = sum(n for name, n in logic.items() if not name.endswith(("_R", "_L", "_SL")))
    slvt = sum(n for name, n in logic.items() if name.endswith("_SL"))
    lvt = sum(n for name, n in logic.items() if name.endswith("_L"))
    return {
        "cells": cells,
        "flops": flops,
        "clock_gates": gates,
        "macros": macros,
        "lvt_cells": lvt,
        "slvt_cells": slvt,
        "slvt_pct": round(100.0 * slvt / cells, 1) if cells else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    figures = summarize(count(args.netlist))
    if figures["cells"] == 0:
        print(f"netlist_stats: no cells found in {args.netlist}", file=sys.stderr)
        return 1
    for key, value in figures.items():
        print(f"{key:12s} {value}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=2)
    if figures["slvt_pct"] > args.max_slvt_pct:
        print(f"netlist_stats: SLVT share {figures['slvt_pct']}% is over {args.max_slvt_pct}%", file=sys.stderr)
        return 1
    print(f"netlist_stats: SLVT share within {args.max_slvt_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
