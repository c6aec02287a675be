#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# die_size.py : die side from cell area and pad ring
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

UTILIZATION = 0.56
PADS_PER_EDGE = 21
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
CORNER = 180.0
# Two 1 um fillers per edge part pads whose abutting edges break the kit's
# contact spacing rule.
PAD_FILLERS = 2.0
BOND_PAD = 70.0
SEAL_RING_OFFSET = 70.0
CORE_RING_SPACE = 17.5
# Cells of the pad ring, which a netlist written from the layout also holds
PAD_RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def count_cells(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    counts = {}
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Die side from cell area and pad ring.")
    parser.add_argument("netlist", help="synthesized or scan netlist")
    parser.add_argument("lef", nargs="+", help="cell, pad and SRAM LEF files")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = count_cells(args.netlist)

    cell_area = 0.0
    sram_area = 0.0
    unknown = []
    for master, count in counts.items():
        if master not in sizes:
            unknown.append(master)
            continue
        area = sizes[master][0] * sizes[master][1] * count
        if master.startswith("RM_IHPSG13_"):
            sram_area += area
        elif not master.startswith(PAD_RING_CELLS):
            cell_area += area
    if unknown:
        print("error: no LEF size for " + ", ".join(sorted(unknown)), file=sys.stderr)
        return 1
    if sram_area == 0.0:
        print("error: the netlist holds no SRAM", file=sys.stderr)
        return 1

    ring_depth = BOND_PAD + SEAL_RING_OFFSET + PAD_DEPTH + CORE_RING_SPACE

    core_by_area = math.sqrt((cell_area + sram_area) / UTILIZATION)
    die_by_area = core_by_area + 2.0 * ring_depth

    die_by_ring = PADS_PER_EDGE * PAD_WIDTH + PAD_FILLERS + 2.0 * CORNER + 2.0 * (BOND_PAD + SEAL_RING_OFFSET)
    core_by_ring = die_by_ring - 2.0 * ring_depth

    print(f"cells         {sum(c for m, c in counts.items() if not m.startswith(('RM_', 'sg13g2_IOPad'))):>10d}")
    print(f"cell_area_um2 {cell_area:>10.0f}")
    print(f"sram_area_um2 {sram_area:>10.0f}")
    print(f"utilization   {UTILIZATION:>10.2f}")
    print(f"core_by_area  {core_by_area:>10.1f}   die_by_area  {die_by_area:>8.1f}")
    print(f"core_by_ring  {core_by_ring:>10.1f}   die_by_ring  {die_by_ring:>8.1f}")
    side = max(die_by_area, die_by_ring)
    print(f"die_side      {side:>10.1f}   set by the {'utilization' if die_by_area > die_by_ring else 'pad ring'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
