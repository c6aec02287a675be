#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_scan_netlist.py : gate netlist with one scan input left open
# ----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_scan_netlist.py NETLIST.v CUT.v")

with open(sys.argv[1]) as source:
    text = source.read()

flop = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", re.M)
found = flop.search(text, len(text) // 2)
if found is None:
    sys.exit("cut_scan_netlist.py: no scan flop in the second half of the netlist")
pin = re.compile(r"\.SCD\([^()]*\)")
cut = pin.search(text, found.end())
if cut is None:
    sys.exit("cut_scan_netlist.py: the scan flop has no SCD connection")

print(f"cut_scan_netlist.py: {found.group(1)} SCD {cut.group(0)} left open")
with open(sys.argv[2], "w") as target:
    target.write(text[:cut.start()] + ".SCD()" + text[cut.end():])
