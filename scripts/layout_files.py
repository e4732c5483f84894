"""Cell sizes from LEF and cell instances from a netlist"""

import re

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def netlist_cells(path):
    """Master and instance name of each cell in a flat netlist"""
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and match.group(1) not in NOT_CELLS:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells
