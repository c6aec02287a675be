#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_macro_supply.py : placed DEF with an off-grid SRAM and an open supply
# ----------------------------------------------------------------------------

import re
import sys

SRAM = r"u_core\/u_derand\/u_ram_c\/u_mem"

if len(sys.argv) != 3:
    sys.exit("usage: bad_macro_supply.py PLACED.def BAD.def")

with open(sys.argv[1]) as source:
    text = source.read()

# One database unit east, off the 5 nm grid
pattern = re.compile(r"(- " + re.escape(SRAM) + r" \S+ \+ \w+ \( )(\d+) (\d+)( \) \w+ ;)")
text, moved = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 1} {m.group(3)}{m.group(4)}", text)

# The SRAM array supply left off the VDD net
text, opened = re.subn(r" \( \* VDDARRAY! \)", "", text)

if moved != 1 or opened < 1:
    sys.exit(f"bad_macro_supply.py: SRAM found {moved} times, VDDARRAY! connections {opened}")

with open(sys.argv[2], "w") as target:
    target.write(text)
