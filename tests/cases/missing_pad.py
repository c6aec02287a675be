#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# missing_pad.py : placed DEF with one pad cell taken out
# ----------------------------------------------------------------------------

import re
import sys

PAD = "u_pad_tbus_d_5"

if len(sys.argv) != 3:
    sys.exit("usage: missing_pad.py PLACED.def CUT.def")

with open(sys.argv[1]) as source:
    text = source.read()

# The component count is lowered with the line, so that the DEF stays well formed
# and only the pad is missing.
line = re.compile(r"^\s*- " + re.escape(PAD) + r" .*?;\n", re.M)
text, count = line.subn("", text)
if count != 1:
    sys.exit(f"missing_pad.py: {PAD} found {count} times")
text, count = re.subn(r"^COMPONENTS (\d+) ;",
                      lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)
if count != 1:
    sys.exit("missing_pad.py: no COMPONENTS section")

print(f"missing_pad.py: {PAD} taken out")
with open(sys.argv[2], "w") as target:
    target.write(text)
