#!/usr/bin/env python3
"""Outline, regions and channels of the top from the bank outline and the top's synthesized area"""

import argparse
import math
import re
import sys

from layout_files import lef_sizes, netlist_cells

ROW = 0.27
SITE = 0.054
TAP_PITCH = 25.0

# Bank origins sit on the site grid and on the M5 track grid, so that the
# bank's M5 pins stay on the top's tracks in both orientations.
BANK_GRID = 0.432
# Macro origins sit on the site grid across and the M4 track grid upward.
MACRO_GRID_Y = 0.048

MARGIN = 1.08          # die edge to core, 4 rows and 20 sites
BANK_EDGE = 1.296      # die edge to a bank in the west leg
CHANNEL = 12.0         # widest channel between blocks
BANK2_GAP = 2.16       # top logic to bank 2
MACRO_HALO = 2.0
WEST_LAYERS = {"M4": 0.048, "M6": 0.064}
L2_LAYERS = {"M5": 0.048, "M7": 0.064}
L2_PIN_TRACKS = 4      # M5 tracks a pin on each layer; M7 then has 3
PIN_EDGE = 1.0         # pins keep this far from the ends of their edge
PORT_BAND = 10.8       # rows along the L2 pins kept out of the east strip fence
# The M8 supply straps come in VDD and VSS pairs at this pitch (20 rows), and
# each bank's horizontal centre line lies between the two straps of a pair,
# where a bank draws its current from the top's grid. Bank rows are therefore
# placed on one phase of this pitch.
SUPPLY_PAIR_PITCH = 5.4

# Registers of the east strip, by instance name
EAST_STRIP_CELLS = [
    "u_l2_out.out_q*", "u_l2_out.skid_q*", "u_l2_out.out_valid_q*",
    "u_l2_out.skid_valid_q*", "u_l2_out.east_ready_q*", "u_l2_out.accepted_q*",
]


def netlist_ports(path):
    """Bit count of each port of the netlist's last module"""
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                ports = {}
            match = declaration.match(line)
            if match:
                high, low = match.group(2), match.group(3)
                ports[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    return ports


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"top_floorplan: {path} has no {name}")
    return int(match.group(1))


def lef_pin_count(path, macro, prefix):
    count = 0
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == macro
            elif inside and len(words) >= 2 and words[0] == "PIN" and words[1].startswith(prefix + "["):
                count += 1
    return count


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--package", required=True, help="the formats package, for the chain counts")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--utilization", type=float, default=0.55,
                        help="target share of the top logic region's free area")
    parser.add_argument("--ceiling", type=float, default=0.65)
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the floorplan")
    parser.add_argument("--make", required=True, help="make include with die and core")
    args = parser.parse_args()

    # Measure the bank
    bank_sizes = lef_sizes([args.bank_lef])
    if "sfw_bank" not in bank_sizes:
        print(f"top_floorplan: {args.bank_lef} has no sfw_bank", file=sys.stderr)
        return 1
    bank_width, bank_height = bank_sizes["sfw_bank"]
    print(f"top_floorplan: bank outline {bank_width:.3f} x {bank_height:.3f} um")

    # Count the chains and hold the bank view to the package
    top_chains = package_value(args.package, "SCAN_TOP_CHAINS")
    bank_chains = package_value(args.package, "SCAN_BANK_CHAINS")
    view_chains = lef_pin_count(args.bank_lef, "sfw_bank", "scan_in")
    if view_chains != bank_chains:
        print(f"top_floorplan: the bank view has {view_chains} chains, the package {bank_chains}; "
              "the view is older than the RTL", file=sys.stderr)
        return 1
    print(f"top_floorplan: {top_chains} top chains, {bank_chains} a bank")

    # Sum the top's own cells, every flop as its scan twin
    sizes = lef_sizes(args.lef)
    top_area = east_area = 0.0
    macros = {}
    missing = set()
    flops = 0
    for master, name in netlist_cells(args.netlist):
        if master == "sfw_bank":
            continue
        size = sizes.get(scan_twin(master))
        if size is None:
            missing.add(master)
            continue
        if size[1] > 10 * ROW:
            macros[name] = (master, size)
            continue
        flops += master.startswith("DFF")
        area = size[0] * size[1]
        if matches(name, EAST_STRIP_CELLS):
            east_area += area
        else:
            top_area += area
    if missing:
        print(f"top_floorplan: no LEF size for {sorted(missing)}", file=sys.stderr)
        return 1
    macro_area = sum((w + 2 * MACRO_HALO) * (h + 2 * MACRO_HALO) for _, (w, h) in macros.values())
    print(f"top_floorplan: top logic cells {top_area:.1f} um2 ({flops} flops), "
          f"east strip cells {east_area:.1f} um2, {len(macros)} macros {macro_area:.1f} um2 with halos")

    # Lay out the west leg across
    west_width = BANK_EDGE + bank_width + BANK_EDGE
    bank0_x = BANK_EDGE
    inner_width = west_width - 2 * MARGIN

    # Size the top logic region upward, taps included
    tallest = max(h for _, (w, h) in macros.values()) if macros else 0.0
    top_height = MARGIN + tallest + 2 * MACRO_HALO
    for _ in range(5):
        rows = top_height / ROW
        taps = rows * (inner_width / TAP_PITCH + 2) * sizes["TAPCELL_ASAP7_75t_R"][0] * ROW
        needed = (top_area + taps) / args.utilization + macro_area
        top_height = max(MARGIN + tallest + 2 * MACRO_HALO, MARGIN + needed / inner_width)
        # Bank 0 sits on the supply pair phase of the south banks, which start on the core's edge
        top_height = MARGIN + up(top_height - MARGIN, SUPPLY_PAIR_PITCH)
    free = inner_width * (top_height - MARGIN) - macro_area
    utilization = (top_area + taps) / free
    print(f"top_floorplan: top logic region {inner_width:.3f} x {top_height - MARGIN:.3f} um, "
          f"utilization {100 * utilization:.1f}% of {free:.0f} um2 free")
    if utilization > args.ceiling:
        print(f"top_floorplan: utilization is over the ceiling of {100 * args.ceiling:.0f}%", file=sys.stderr)
        return 1

    # Stack the west leg: top logic, bank 0, channel, bank 1
    # The channel is the widest within the limit that keeps bank 1 on the supply pair phase of bank 0.
    channel = down(CHANNEL, ROW)
    while channel > 0 and abs(round((bank_height + channel) / SUPPLY_PAIR_PITCH) * SUPPLY_PAIR_PITCH
                              - (bank_height + channel)) > 1e-6:
        channel = round(channel - ROW, 6)
    if channel < CHANNEL / 2:
        print(f"top_floorplan: no channel from {CHANNEL / 2:.1f} to {CHANNEL:.1f} um keeps the banks on the "
              f"supply pair pitch of {SUPPLY_PAIR_PITCH} um", file=sys.stderr)
        return 1
    bank0_y = top_height
    bank1_y = bank0_y + bank_height + channel
    die_top = bank1_y + bank_height + MARGIN

    # Lay out the south leg: bank 2, channel, bank 3, east strip
    ports = netlist_ports(args.netlist)
    l2_bits = sum(bits for name, bits in ports.items() if name.startswith("l2_"))
    l2_per_layer = math.ceil(l2_bits / len(L2_LAYERS))
    strip_width = up(max(30.0, l2_per_layer * L2_PIN_TRACKS * L2_LAYERS["M5"] + 2 * PIN_EDGE), SITE)
    bank2_x = up(west_width + BANK2_GAP, BANK_GRID)
    bank3_x = bank2_x + bank_width + down(CHANNEL, BANK_GRID)
    strip_x = bank3_x + bank_width
    die_right = up(strip_x + strip_width + MARGIN, SITE)
    south_bank_y = MARGIN
    notch_y = south_bank_y + bank_height + channel
    if notch_y > bank0_y:
        print("top_floorplan: the south leg is taller than the top logic region", file=sys.stderr)
        return 1

    # Check the pin edges
    west_bits = sum(bits for name, bits in ports.items() if not name.startswith("l2_"))
    west_span = top_height - 2 * MARGIN - 2 * PIN_EDGE
    for layer, pitch in WEST_LAYERS.items():
        spacing = west_span / math.ceil(west_bits / len(WEST_LAYERS))
        print(f"top_floorplan: {west_bits} west pins, {spacing:.3f} um apart on {layer} ({spacing / pitch:.1f} tracks)")
        if spacing < 2 * pitch:
            print(f"top_floorplan: the west pins do not fit {layer} at two tracks", file=sys.stderr)
            return 1
    l2_span = die_right - strip_x - 2 * PIN_EDGE
    for layer, pitch in L2_LAYERS.items():
        spacing = l2_span / l2_per_layer
        print(f"top_floorplan: {l2_bits} L2 pins, {spacing:.3f} um apart on {layer} ({spacing / pitch:.1f} tracks)")

    # Write the floorplan
    die = [0, 0, die_right, 0, die_right, notch_y, west_width, notch_y, west_width, die_top, 0, die_top]
    core = [MARGIN, MARGIN, die_right - MARGIN, MARGIN, die_right - MARGIN, notch_y - MARGIN,
            west_width - MARGIN, notch_y - MARGIN, west_width - MARGIN, die_top - MARGIN,
            MARGIN, die_top - MARGIN]
    regions = {
        "top_logic": [MARGIN, MARGIN, bank2_x, bank0_y],
        "east_strip": [strip_x, MARGIN + PORT_BAND, die_right - MARGIN, notch_y - MARGIN],
        "channel_bank1": [0, bank0_y + bank_height, west_width, bank1_y],
        "channel_notch": [west_width, south_bank_y + bank_height, die_right, notch_y],
        "channel_banks23": [bank2_x + bank_width, 0, bank3_x, south_bank_y + bank_height],
        "gap_bank2": [west_width, 0, bank2_x, south_bank_y + bank_height],
    }
    banks = {
        "u_bank0": ("R0", bank0_x, bank0_y),
        "u_bank1": ("R0", bank0_x, bank1_y),
        "u_bank2": ("MX", bank2_x, south_bank_y),
        "u_bank3": ("MX", bank3_x, south_bank_y),
    }
    numbers = lambda values: " ".join(f"{v:.3f}" for v in values)
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/top_floorplan.py from the bank outline and the synthesized top\n")
        out.write(f"set ::top_floorplan(bank_size) {{{bank_width:.3f} {bank_height:.3f}}}\n")
        out.write(f"set ::top_floorplan(die) {{{numbers(die)}}}\n")
        out.write(f"set ::top_floorplan(core) {{{numbers(core)}}}\n")
        for name, box in regions.items():
            out.write(f"set ::top_floorplan({name}) {{{numbers(box)}}}\n")
        for name, (orientation, x, y) in banks.items():
            out.write(f"set ::top_floorplan(bank,{name}) {{{orientation} {x:.3f} {y:.3f}}}\n")
        out.write(f"set ::top_floorplan(west_pins) {{{MARGIN + PIN_EDGE:.3f} {top_height - MARGIN - PIN_EDGE:.3f}}}\n")
        out.write(f"set ::top_floorplan(l2_pins) {{{strip_x + PIN_EDGE:.3f} {die_right - PIN_EDGE:.3f}}}\n")
        out.write(f"set ::top_floorplan(macro_halo) {MACRO_HALO}\n")
        out.write(f"set ::top_floorplan(macro_grid_y) {MACRO_GRID_Y}\n")
        out.write(f"set ::top_floorplan(east_strip_cells) {{{' '.join(EAST_STRIP_CELLS)}}}\n")
        out.write(f"set ::top_floorplan(utilization) {utilization:.3f}\n")
        out.write(f"set ::top_floorplan(top_chains) {top_chains}\n")
        out.write(f"set ::top_floorplan(bank_chains) {bank_chains}\n")
        out.write(f"set ::top_floorplan(supply_pair_pitch) {SUPPLY_PAIR_PITCH}\n")
    with open(args.make, "w") as out:
        out.write("# Generated by scripts/top_floorplan.py from the bank outline and the synthesized top\n")
        out.write(f"export DIE_AREA = {numbers(die)}\n")
        out.write(f"export CORE_AREA = {numbers(core)}\n")

    print(f"top_floorplan: die {die_right:.3f} x {die_top:.3f} um, notch from x {west_width:.3f}, y {notch_y:.3f}")
    for name, box in regions.items():
        print(f"top_floorplan: {name:16s} x {box[0]:8.3f} to {box[2]:8.3f}, y {box[1]:8.3f} to {box[3]:8.3f}")
    for name, (orientation, x, y) in banks.items():
        print(f"top_floorplan: {name:16s} {orientation} at ({x:.3f}, {y:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
