#!/usr/bin/env python3
"""Hold a placed bank to its floorplan and scan targets"""

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import lef_sizes  # noqa: E402

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHECKS = ["utilization", "aspect", "keepouts", "pins", "macros", "scan", "layers"]


class Design:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(n), float(step) / self.dbu)
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                where = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
                self.components[match.group(1)] = (match.group(2), where)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "shape": tuple(int(v) / self.dbu for v in layer.groups()[1:]) if layer else (0, 0, 0, 0),
                "net": net.group(1) if net else None,
            }
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\b", "\n".join(self.section(text, "SPECIALNETS"))))
        self.net_layers = set()
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            head = statement.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def settings(config, outline):
    values = {}
    for path in (config, outline):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, values, sizes):
        self.design = design
        self.values = values
        self.sizes = sizes
        core = [float(v) for v in values["CORE_AREA"].split()]
        self.core = core
        self.macros = sorted(name for name, (master, _) in design.components.items()
                             if master in sizes and sizes[master][1] > 10 * 0.27)

    def box(self, name):
        master, (x, y, orient) = self.design.components[name]
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def utilization(self):
        # The outline is sized for the routed bank; a placed one is held to the share that the outline planned
        # for placement, before the clock tree and hold repair
        name = "BANK_TARGET_UTILIZATION" if self.stage == "routed" else "BANK_PLACED_UTILIZATION"
        if name not in self.values:
            return [f"the outline names no {name}"]
        target = float(self.values[name])
        used = 0.0
        for master, _ in self.design.components.values():
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in self.sizes:
                return [f"no LEF size for {master}"]
            used += self.sizes[master][0] * self.sizes[master][1]
        area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        share = used / area
        print(f"  utilization {100 * share:.1f}% ({used:.0f} of {area:.0f} um2) against {100 * target:.1f}% +- 2 "
              f"({self.stage})")
        if abs(share - target) <= 0.02:
            return []
        return [f"utilization {100 * share:.1f}% is outside {100 * target:.1f}% +- 2"]

    def aspect(self):
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        print(f"  core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
        if "DIE_AREA" in self.values:
            die = [float(v) for v in self.values["DIE_AREA"].split()]
            if any(abs(a - b) > 1e-3 for a, b in zip(die, self.design.die)):
                return [f"the layout's die {self.design.die} is not the floorplan's {die}"]
        rows = self.design.rows
        if rows:
            top = max(y for _, y, _, _ in rows) + 0.27
            bottom = min(y for _, y, _, _ in rows)
            if bottom < self.core[1] - 1e-3 or top > self.core[3] + 1e-3:
                return ["rows reach outside the core of the settings"]
        return [] if abs(width / height - 2.0) <= 0.02 else [f"aspect {width / height:.3f} is not 2:1"]

    def keepouts(self):
        halo_x = float(self.values.get("MACRO_ROWS_HALO_X", 0))
        halo_y = float(self.values.get("MACRO_ROWS_HALO_Y", 0))
        faults = []
        if halo_x <= 0 or halo_y <= 0:
            faults.append("the settings give the macros no halo")
        zones = []
        for name in self.macros:
            x0, y0, x1, y1 = self.box(name)
            zones.append((name, (x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3)))
        for name, (master, where) in self.design.components.items():
            if name in self.macros or where is None or master not in self.sizes:
                continue
            for macro, zone in zones:
                if overlaps(self.box(name), zone):
                    faults.append(f"{name} lies in the halo of {macro}")
        for x, y, count, step in self.design.rows:
            row = (x, y, x + count * step, y + 0.27)
            for macro, zone in zones:
                if overlaps(row, zone):
                    faults.append(f"a row at y = {y:.3f} reaches into the halo of {macro}")
        print(f"  {len(zones)} macros with halos of {halo_x} x {halo_y} um")
        return faults[:20]

    def pins(self):
        faults = []
        middle = (self.design.die[0] + self.design.die[2]) / 2
        count = 0
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            if pin["at"] is None:
                faults.append(f"pin {name} is not placed")
                continue
            x = pin["at"][0] + (pin["shape"][0] + pin["shape"][2]) / 2
            y = pin["at"][1] + min(pin["shape"][1], pin["shape"][3])
            if pin["layer"] != "M5":
                faults.append(f"pin {name} is on {pin['layer']}, not M5")
            if abs(y - self.design.die[1]) > 1e-3:
                faults.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the south edge")
            if x > middle:
                faults.append(f"pin {name} at x = {x:.3f} is east of the middle ({middle:.3f})")
        print(f"  {count} signal pins")
        return faults

    def macro_placement(self):
        faults = []
        channel = 14.0 + 2 * float(self.values.get("MACRO_ROWS_HALO_X", 0))
        for index, name in enumerate(self.macros):
            master, (x, y, orient) = self.design.components[name]
            want = "MY" if index % 2 == 0 else "R0"
            print(f"  {name} {ORIENT.get(orient, orient)} at ({x:.3f}, {y:.3f})")
            if ORIENT.get(orient) != want:
                faults.append(f"{name} is {ORIENT.get(orient, orient)}, not {want}")
            if self.core[3] - self.box(name)[3] > 0.3:
                faults.append(f"{name} is not flush with the north edge of the core")
            if index % 2 == 1:
                gap = self.box(name)[0] - self.box(self.macros[index - 1])[2]
                if gap < channel:
                    faults.append(f"the channel between {self.macros[index - 1]} and {name} is {gap:.2f} um, under {channel}")
        if not self.macros:
            faults.append("no macros found")
        return faults

    def scan(self):
        design = self.design
        loads = collections.defaultdict(list)
        pin_net = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
                loads[net].append((inst, pin))
        ports = {name: pin["net"] for name, pin in design.pins.items()}
        flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
        chains = sorted((name for name in design.pins if name.startswith("scan_in[")),
                        key=lambda n: int(n[8:-1]))
        limit = 600
        faults = []
        seen = set()
        for port in chains:
            index = port[8:-1]
            end = f"scan_out[{index}]"
            net = ports.get(port)
            length = 0
            inversions = 0
            while True:
                found = self.next_stage(net, end, loads, pin_net)
                if found is None:
                    faults.append(f"chain {index} breaks after {length} flops")
                    break
                kind, inst, inverters = found
                inversions += inverters
                if kind == "end":
                    break
                if inst in seen:
                    faults.append(f"chain {index} meets {inst} twice")
                    break
                seen.add(inst)
                length += 1
                inversions += 1
                net = pin_net.get((inst, "QN"))
            print(f"  chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
            if length > limit:
                faults.append(f"chain {index} has {length} flops, over {limit}")
            if inversions % 2:
                faults.append(f"chain {index} inverts")
        outputs = [name for name in design.pins if name.startswith("scan_out[")]
        if not chains or len(chains) != len(outputs):
            faults.append(f"{len(chains)} scan inputs against {len(outputs)} scan outputs")
        missing = flops - seen
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        return faults

    def next_stage(self, net, end, loads, pin_net):
        """The next scan input or the chain's output behind a net, through buffers and inverters."""
        frontier = [(net, 0)]
        for _ in range(8):
            following = []
            for current, inverters in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == end:
                        return ("end", None, inverters)
                    if inst == "PIN":
                        continue
                    master = self.design.components.get(inst, ("", None))[0]
                    if pin == "SI" and master.startswith("SDFH"):
                        return ("flop", inst, inverters)
                    if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        following.append((pin_net.get((inst, "Y")), inverters + master.startswith("INV")))
            frontier = [item for item in following if item[0]]
            if not frontier:
                return None
        return None

    def layers(self):
        low = self.values.get("MIN_ROUTING_LAYER", "M1")
        high = self.values.get("MAX_ROUTING_LAYER", "")
        faults = []
        if high != "M5":
            faults.append(f"MAX_ROUTING_LAYER is {high or 'unset'}, not M5")
        allowed = set(LAYERS[:5])
        used = self.design.special_layers | self.design.net_layers | {p["layer"] for p in self.design.pins.values() if p["layer"]}
        print(f"  routing {low} to {high}, layers in use: {' '.join(sorted(used))}")
        for layer in sorted(used - allowed):
            faults.append(f"layer {layer} is in use")
        return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--outline", required=True, help="die and core of the floorplan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--checks", default=",".join(CHECKS), help="some of " + ",".join(CHECKS))
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="the stage of the design, which sets the utilization target")
    args = parser.parse_args()

    design = Design(args.def_file)
    checker = Checker(design, settings(args.config, args.outline), lef_sizes(args.lef))
    checker.stage = args.stage
    runs = {"utilization": checker.utilization, "aspect": checker.aspect, "keepouts": checker.keepouts,
            "pins": checker.pins, "macros": checker.macro_placement, "scan": checker.scan, "layers": checker.layers}
    passed = failed = 0
    for name in args.checks.split(","):
        print(f"check_floorplan: {name}")
        faults = runs[name]()
        for fault in faults:
            print(f"  FAIL {fault}")
        if faults:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
