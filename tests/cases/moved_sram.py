#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# moved_sram.py : placed DEF with one SRAM off its slice corner
# ----------------------------------------------------------------------------

import re
import sys

SRAM = r"u_core\/u_lbuf\/u_ram_d\/u_mem"
SHIFT_UM = 100

if len(sys.argv) != 3:
    sys.exit("usage: moved_sram.py PLACED.def MOVED.def")

with open(sys.argv[1]) as source:
    text = source.read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- " + re.escape(SRAM) + r" \S+ \+ \w+ \( )(\d+) (\d+)( \) \w+ ;)")
moved, count = pattern.subn(
    lambda m: f"{m.group(1)}{int(m.group(2)) + SHIFT_UM * units} {m.group(3)}{m.group(4)}", text)
if count != 1:
    sys.exit(f"moved_sram.py: {SRAM} found {count} times")

with open(sys.argv[2], "w") as target:
    target.write(moved)
