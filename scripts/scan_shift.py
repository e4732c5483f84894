#!/usr/bin/env python3
"""Scan shift pattern and the check of its trace against the chain tables"""

import argparse
import random
import re
import sys

CHAIN_MAX = 600


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"scan_shift: FAIL {name} is not in {path}")
    return int(match.group(1))


def chain_count(args):
    bank = package_value(args.package, "SCAN_BANK_CHAINS")
    if args.level == "bank":
        return bank
    return package_value(args.package, "SCAN_TOP_CHAINS") + package_value(args.package, "BANKS") * bank


def read_table(path):
    """Rows of a chain table: chain, flops, output inverter, first and last flop"""
    rows = []
    for line in open(path).read().splitlines():
        words = line.split("\t")
        if not line.strip() or line.startswith("#") or words[0] == "chain":
            continue
        rows.append((int(words[0]), int(words[1]), int(words[2])))
    return rows


def check_lengths(path, rows, faults):
    for chain, flops, _ in rows:
        if flops > CHAIN_MAX:
            faults.append(f"{path} gives chain {chain} {flops} flops, over {CHAIN_MAX}")


def pattern(args):
    chains = chain_count(args)
    draw = random.Random(args.seed)
    with open(args.output, "w") as out:
        for _ in range(args.cycles):
            out.write("".join(draw.choice("01") for _ in range(chains)) + "\n")
    print(f"scan_shift: {args.cycles} random words of {chains} bits (seed {args.seed}) in {args.output}")
    return 0


def expected_chains(args, faults):
    """Length and polarity of every chain, in the order of the scan ports"""
    bank_rows = read_table(args.bank_table)
    bank_chains = package_value(args.package, "SCAN_BANK_CHAINS")
    check_lengths(args.bank_table, bank_rows, faults)
    if [row[0] for row in bank_rows] != list(range(bank_chains)):
        faults.append(f"{args.bank_table} lists chains {[row[0] for row in bank_rows]}, "
                      f"the package asks for 0 to {bank_chains - 1}")
    if args.level == "bank":
        return [("bank", row) for row in bank_rows]
    top_rows = read_table(args.top_table)
    top_chains = package_value(args.package, "SCAN_TOP_CHAINS")
    check_lengths(args.top_table, top_rows, faults)
    if [row[0] for row in top_rows] != list(range(top_chains)):
        faults.append(f"{args.top_table} lists chains {[row[0] for row in top_rows]}, "
                      f"the package asks for 0 to {top_chains - 1}")
    chains = [("top", row) for row in top_rows]
    for bank in range(package_value(args.package, "BANKS")):
        chains += [(f"u_bank{bank}", row) for row in bank_rows]
    return chains


def measure(inputs, outputs, window):
    """Delay and inversion that reproduce the chain's input at its output"""
    tail = outputs[-window:]
    if any(bit not in "01" for bit in tail):
        return None, f"the output is unknown in the last {window} cycles"
    flipped = inputs.translate(str.maketrans("01", "10"))
    found = []
    for inversion, source in ((0, inputs), (1, flipped)):
        start = source.find(tail)
        while start >= 0:
            found.append((len(outputs) - window - start, inversion))
            start = source.find(tail, start + 1)
    if len(found) != 1:
        return None, f"{len(found)} delays fit the output"
    delay, inversion = found[0]
    if delay < 0:
        return None, "the output runs ahead of the input"
    known = outputs[delay:]
    source = (flipped if inversion else inputs)[:len(known)]
    if known != source:
        return None, f"the output leaves the pattern after cycle {delay}"
    return (delay, inversion), None


def check(args):
    faults = []
    words = [line.strip() for line in open(args.pattern) if line.strip()]
    trace = [line.strip() for line in open(args.trace) if line.strip()]
    chains = expected_chains(args, faults)
    count = chain_count(args)
    print(f"scan_shift: {args.trace} against {args.bank_table}"
          + (f" and {args.top_table}" if args.level == "top" else ""))
    if len(chains) != count:
        faults.append(f"the tables give {len(chains)} chains, the package asks for {count}")
    if len(trace) != len(words):
        faults.append(f"the trace has {len(trace)} cycles, the pattern {len(words)}")
    if any(len(line) != count for line in trace + words):
        faults.append(f"pattern or trace words are not {count} bits wide")
    window = len(words) - CHAIN_MAX
    if window <= CHAIN_MAX:
        faults.append(f"a pattern of {len(words)} cycles does not outlast a chain of {CHAIN_MAX}")
    if faults:
        for fault in faults:
            print(f"  FAIL {fault}")
        print(f"scan_shift: FAIL ({len(faults)} faults)")
        return 1

    for port, (owner, (chain, flops, inverter)) in enumerate(chains):
        column = count - 1 - port
        inputs = "".join(word[column] for word in words)
        outputs = "".join(line[column] for line in trace)
        want = (flops, (flops + inverter) % 2)
        label = f"scan port {port} ({owner} chain {chain})"
        found, reason = measure(inputs, outputs, window)
        if found is None:
            faults.append(f"{label}: {reason}")
            print(f"  FAIL {label}: {reason}")
            continue
        polarity = ["not inverting", "inverting"]
        text = f"{found[0]} flops, {polarity[found[1]]}; table {want[0]} flops, {polarity[want[1]]}"
        if found != want:
            faults.append(f"{label}: {text}")
        print(f"  {'pass' if found == want else 'FAIL'} {label}: {text}")

    print(f"scan_shift: {'FAIL' if faults else 'PASS'} ({len(chains)} chains, {len(faults)} faults)")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="the formats package, for the chain counts")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("pattern", help="write a random pattern, one word a cycle")
    make.add_argument("--cycles", type=int, required=True)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("-o", "--output", required=True)

    compare = commands.add_parser("check", help="measure every chain in a trace")
    compare.add_argument("--pattern", required=True)
    compare.add_argument("--trace", required=True)
    compare.add_argument("--bank-table", required=True, help="chain table of the bank's stitching")
    compare.add_argument("--top-table", help="chain table of the top's stitching")

    args = parser.parse_args()
    if args.command == "pattern":
        return pattern(args)
    if args.level == "top" and not args.top_table:
        parser.error("the top needs --top-table")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
