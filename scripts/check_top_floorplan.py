#!/usr/bin/env python3
"""Floorplan targets of the top, checked on its DEF and layout settings"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import lef_sizes  # noqa: E402

CHANNEL_MAX = 12.0
BANKS = {"u_bank0": "N", "u_bank1": "N", "u_bank2": "FS", "u_bank3": "FS"}
WEST_PORTS = ("req_", "clk", "rst_n", "scan_")
WEST_LAYERS = {"M4", "M6"}
L2_LAYERS = {"M5", "M7"}
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
EAST_STRIP_REGISTERS = re.compile(r"^\\?u_l2_out\.(out_q|skid_q)")
MEMORIES = ("fakeram7_128x64", "fakeram7_64x256")
EDGE_TOLERANCE = 1.0
UTILIZATION_MAX = 0.65
CHAIN_MAX = 600


def sections(text):
    """Statements of each DEF section, split at semicolons"""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        place = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) if placed else None
        components[words[1]] = (words[2], place)

    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
                      use.group(1) if use else "SIGNAL")

    special = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", " ".join(parts.get("SPECIALNETS", []))))
    routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", " ".join(parts.get("NETS", []))))
    return die, components, pins, special, routed


def config_value(path, name):
    value = None
    with open(path) as config:
        for line in config:
            match = re.match(rf"^\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
            if match:
                value = match.group(1)
    return value


def notch_of(die):
    """Inner corner of an L whose missing quarter is to the northeast"""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if len(die) != 6:
        return None
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    inner = [(x, y) for x, y in die if left < x < right and bottom < y < top]
    if len(inner) != 1:
        return None
    x, y = inner[0]
    expected = {(left, bottom), (right, bottom), (right, y), (x, y), (x, top), (left, top)}
    return (x, y, left, right, bottom, top) if set(die) == expected else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="layout settings (make include)")
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the cells, bank and memories")
    parser.add_argument("--chains", help="chain table of the scan stitching")
    parser.add_argument("--package", help="the formats package, for the chain count")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(f"  {'pass' if ok else 'FAIL'} {message}")
        if not ok:
            failures.append(message)

    print(f"check_top_floorplan: {args.def_file}")
    die, components, pins, special, routed = read_def(args.def_file)
    sizes = lef_sizes(args.lef)

    # Outline
    notch = notch_of(die)
    check(notch is not None, f"outline is an L with the notch to the northeast ({len(die)} corners)")
    if notch is None:
        print("check_top_floorplan: FAIL (the other checks need the L)")
        return 1
    notch_x, notch_y, left, right, bottom, top = notch

    # Banks: places, orientation and channels
    boxes = {}
    for name, orientation in BANKS.items():
        if name not in components or components[name][1] is None:
            check(False, f"{name} is placed")
            continue
        master, (x, y, placed) = components[name]
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        check(placed == orientation, f"{name} orientation {placed}, expected {orientation}")
    if len(boxes) == len(BANKS):
        bank0, bank1, bank2, bank3 = (boxes[n] for n in BANKS)
        check(bank0[2] <= notch_x and bank1[2] <= notch_x and bank1[1] >= bank0[3],
              "banks 0 and 1 stand in the west leg, bank 1 above bank 0")
        check(bank2[1] >= bottom and bank3[3] <= notch_y and bank3[0] >= bank2[2] and bank2[0] >= notch_x,
              "banks 2 and 3 stand in the south leg, bank 3 east of bank 2")
        channels = {
            "bank 0 to bank 1": bank1[1] - bank0[3],
            "bank 2 to bank 3": bank3[0] - bank2[2],
            "bank 2 to the notch": notch_y - bank2[3],
            "bank 3 to the notch": notch_y - bank3[3],
            "west leg to bank 2": bank2[0] - notch_x,
        }
        for name, width in channels.items():
            check(0 <= width <= CHANNEL_MAX, f"channel {name} {width:.3f} um (at most {CHANNEL_MAX})")
        strip_x = bank3[2]
        top_logic_y = bank0[1]
        check(20.0 <= right - strip_x <= 40.0, f"east strip {right - strip_x:.3f} um wide")

        # Pins: sides, layers and the notch
        signal = {n: p for n, p in pins.items() if p[2] not in ("POWER", "GROUND")}
        unplaced = [n for n, p in signal.items() if p[1] is None]
        check(not unplaced, f"every signal pin is placed ({len(unplaced)} not)")
        facing = [n for n, p in signal.items() if p[1] and
                  ((abs(p[1][0] - notch_x) < EDGE_TOLERANCE and p[1][1] > notch_y - EDGE_TOLERANCE) or
                   (abs(p[1][1] - notch_y) < EDGE_TOLERANCE and p[1][0] > notch_x - EDGE_TOLERANCE))]
        check(not facing, f"no pin faces the notch ({len(facing)} do{', such as ' + facing[0] if facing else ''})")
        l2 = {n: p for n, p in signal.items() if n.startswith("l2_") and p[1]}
        west = {n: p for n, p in signal.items() if n.startswith(WEST_PORTS) and p[1]}
        other = set(signal) - set(l2) - set(west)
        check(not other, f"every signal pin belongs to the west or L2 groups ({len(other)} do not)")
        wrong = [n for n, p in l2.items() if abs(p[1][1] - bottom) > EDGE_TOLERANCE or p[1][0] < strip_x]
        check(l2 and not wrong, f"{len(l2)} L2 pins on the south edge of the east strip "
              f"({len(wrong)} not{', such as ' + wrong[0] if wrong else ''})")
        layers = {p[0] for p in l2.values()}
        check(layers == L2_LAYERS, f"L2 pins on {sorted(layers)}, expected {sorted(L2_LAYERS)}")
        wrong = [n for n, p in west.items() if abs(p[1][0] - left) > EDGE_TOLERANCE or p[1][1] > top_logic_y]
        check(west and not wrong, f"{len(west)} request, clock, reset and scan pins on the top logic's west edge "
              f"({len(wrong)} not{', such as ' + wrong[0] if wrong else ''})")
        layers = {p[0] for p in west.values()}
        check(layers <= WEST_LAYERS, f"west pins on {sorted(layers)}, expected within {sorted(WEST_LAYERS)}")

        # Top logic utilization, once cells have places
        # Cells count inside the west leg below bank 0, and the memories with
        # their halos are taken off the free area. Taps, fillers and decaps
        # fill what the logic leaves, so they do not count.
        region = (left, bottom, notch_x, top_logic_y)
        used = free = 0.0
        for name, (master, place) in components.items():
            if place is None or master not in sizes or master in BANKS.values():
                continue
            x, y = place[0], place[1]
            if not (region[0] <= x < region[2] and region[1] <= y < region[3]):
                continue
            width, height = sizes[master]
            if master in MEMORIES:
                free -= (width + 4) * (height + 4)
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                used += width * height
        free += (region[2] - region[0]) * (region[3] - region[1])
        if used:
            check(used / free <= UTILIZATION_MAX,
                  f"top logic utilization {100 * used / free:.1f}% (at most {100 * UTILIZATION_MAX:.0f}%)")
        else:
            print("  note top logic cells have no places yet")

        # East strip registers, once cells have places
        registers = [(n, c[1]) for n, c in components.items() if EAST_STRIP_REGISTERS.match(n)]
        placed = [(n, p) for n, p in registers if p is not None]
        if placed:
            outside = [n for n, p in placed if p[0] < strip_x or p[1] > notch_y]
            check(not outside, f"{len(placed)} L2 output registers in the east strip ({len(outside)} not)")
        elif registers:
            print(f"  note {len(registers)} L2 output registers have no places yet")
        else:
            check(False, "L2 output registers are in the layout")

    # Memories: pin edges face the logic
    memories = sorted((c[1][0], n, c[1][2]) for n, c in components.items()
                      if c[0] in MEMORIES and c[1] is not None)
    rotated = [n for _, n, o in memories if o not in ("N", "FN")]
    check(memories and not rotated, f"{len(memories)} memories unrotated ({len(rotated)} rotated)")
    for master in MEMORIES:
        pair = sorted((c[1][0], c[1][2]) for n, c in components.items() if c[0] == master and c[1])
        check([o for _, o in pair] == ["FN", "N"], f"{master} pair faces inward (west FN, east N): {pair}")

    # Scan chains
    if args.chains:
        rows = [line.split("\t") for line in open(args.chains).read().splitlines()[1:] if line.strip()]
        expected = None
        if args.package:
            match = re.search(r"localparam\s+int\s+SCAN_TOP_CHAINS\s*=\s*(\d+)", open(args.package).read())
            expected = int(match.group(1)) if match else None
        check(expected is not None and len(rows) == expected,
              f"{len(rows)} top scan chains, the package asks for {expected}")
        longest = max((int(row[1]) for row in rows), default=0)
        check(rows and longest <= CHAIN_MAX, f"longest chain {longest} flops (at most {CHAIN_MAX})")

    # Routing layers
    check(config_value(args.config, "MAX_ROUTING_LAYER") == SIGNAL_TOP,
          f"signal routing ends at {config_value(args.config, 'MAX_ROUTING_LAYER')}, expected {SIGNAL_TOP}")
    check(SUPPLY_LAYERS <= special, f"power grid on {sorted(special & SUPPLY_LAYERS)}, expected {sorted(SUPPLY_LAYERS)}")
    check(not (routed & SUPPLY_LAYERS), f"no signal wire on {sorted(SUPPLY_LAYERS)}")

    verdict = "FAIL" if failures else "PASS"
    print(f"check_top_floorplan: {verdict} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
