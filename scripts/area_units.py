#!/usr/bin/env python3
"""Cell area of the synthesized netlist by unit and by kind of cell.

Reads the per-module statistics that flow/synth.tcl writes before flattening
(upt_synth_units.txt) and prints area by unit, split by kind of cell, and area
by module type. Flop area is given after the scan swap to SDFHx1. Given the flat
netlist as well, it sorts the registers by what they hold.

    python3 scripts/area_units.py build/upt/synth/upt_synth_units.txt [build/upt/synth/upt_synth.v]
"""
import collections
import re
import sys

SCAN_FLOP_AREA = 0.3645
PLAIN_FLOP_AREA = 0.2916
KINDS = ["flop", "adder cell", "and-or cell", "simple gate", "buffer/inverter", "clock gate"]


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("XOR", "XNOR", "MAJ", "FA", "HA")):
        return "adder cell"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer/inverter"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(AO|OA|A2O|O2A|AOI|OAI)", cell):
        return "and-or cell"
    return "simple gate"


def read_modules(path):
    text = open(path).read()
    modules = {}
    for block in re.split(r"\n=== ", text)[1:]:
        name = block.split(" ===")[0]
        if name == "design hierarchy":
            continue
        cells = {}
        for match in re.finditer(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", block, re.M):
            count, area, cell = match.groups()
            if cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_R") or cell.startswith("fakeram"):
                cells[cell] = (int(count), float(area))
        modules[name] = cells
    if not modules:
        sys.exit("area_units: no module statistics in " + path)
    return modules


def unit_of(module):
    if "$" not in module:
        return "upt (top)"
    path = module.split("$", 1)[1].split(".")
    return re.sub(r"\[\d+\]", "", path[1]) if len(path) > 1 else "upt (top)"


def register_role(name):
    if re.search(r"\.sram\.|^loop_state\.|^minislot_map\.", name):
        if "write_data_q" in name:
            return "SRAM write-data pin registers"
        if "read_data_q" in name:
            return "SRAM read-data pin registers"
        return "SRAM address and enable pin registers"
    if re.match(r"(tap|state|map)_arbiter\.", name):
        return "arbiter pipelines"
    if re.search(r"entries|queue\[|\.queue\b|slot_state|slot_user|skid|crossed_", name):
        return "queue and table storage"
    if name.startswith("decoder."):
        return "configuration registers"
    if "cordic" in name:
        return "CORDIC pipeline"
    if re.search(r"\.(equalize|rotate|first_equalizer|second_equalizer|tap_combiner|slope_product|\w*products)\.", name):
        return "multiplier pipelines"
    return "other pipeline and control registers"


def print_registers(netlist):
    roles = collections.Counter()
    for match in re.finditer(r"^\s+(DFF\w+|SDF\w+)\s+(\S+)\s*\(", open(netlist).read(), re.M):
        roles[register_role(match.group(2).lstrip("\\"))] += 1
    if not roles:
        sys.exit("area_units: no flops in " + netlist)
    print()
    print("Registers by what they hold (area after the scan swap, um2)")
    for role, count in roles.most_common():
        print("%-40s %6d %8.1f" % (role, count, count * SCAN_FLOP_AREA))
    print("%-40s %6d %8.1f" % ("total", sum(roles.values()), sum(roles.values()) * SCAN_FLOP_AREA))


def main():
    modules = read_modules(sys.argv[1])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    by_type = collections.defaultdict(float)
    macro_area = 0.0
    for module, cells in modules.items():
        unit = unit_of(module)
        module_type = module.split("$")[0]
        for cell, (count, area) in cells.items():
            if cell.startswith("fakeram"):
                macro_area += area
                continue
            kind = kind_of(cell)
            by_unit[unit][kind] += area
            if kind == "flop":
                flops[unit] += count
                by_unit[unit]["flop"] += count * (SCAN_FLOP_AREA - PLAIN_FLOP_AREA)
            by_type[module_type] += area

    header = "%-16s %7s" % ("unit", "flops") + "".join("%17s" % k for k in KINDS) + "%11s" % "total"
    print("Area by unit (um2, flops after the scan swap)")
    print(header)
    totals = collections.defaultdict(float)
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        print("%-16s %7d" % (unit, flops[unit]) + "".join("%17.1f" % row[k] for k in KINDS)
              + "%11.1f" % sum(row.values()))
        for k in KINDS:
            totals[k] += row[k]
    print("%-16s %7d" % ("total", sum(flops.values())) + "".join("%17.1f" % totals[k] for k in KINDS)
          + "%11.1f" % sum(totals.values()))
    print()
    print("Area by module type, every instance, before the scan swap (um2)")
    for module_type in sorted(by_type, key=lambda t: -by_type[t]):
        print("%-26s %9.1f" % (module_type, by_type[module_type]))
    print()
    print("SRAM macros (Liberty area) %.1f" % macro_area)
    if len(sys.argv) > 2:
        print_registers(sys.argv[2])


if __name__ == "__main__":
    main()
