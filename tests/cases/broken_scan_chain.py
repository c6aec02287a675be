#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broken_scan_chain.py : placed DEF with one faulty scan connection
# ----------------------------------------------------------------------------

import re
import sys

# cut: one scan input is taken off its net, which breaks a chain.
# sync: the second stage of a synchronizer swaps scan inputs with another
# flop, so that its first stage feeds a flop outside it.
if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in ("cut", "sync")):
    sys.exit("usage: broken_scan_chain.py PLACED.def BROKEN.def [cut|sync]")
fault = sys.argv[3] if len(sys.argv) == 4 else "cut"

with open(sys.argv[1]) as source:
    text = source.read()

nets = text.index("\nNETS ")
scan_input = re.compile(r" \( (\S+) SCD \)")

if fault == "cut":
    found = scan_input.search(text, nets)
    if found is None:
        sys.exit("broken_scan_chain.py: no SCD connection in the nets")
    print(f"broken_scan_chain.py: {found.group(1)}/SCD taken off its net")
    broken = text[:found.start()] + text[found.end():]
else:
    inputs = list(scan_input.finditer(text, nets))
    second = next((m for m in inputs if re.search(r"u_r?sync.*sync_q\\\[1\\\]", m.group(1))), None)
    other = next((m for m in inputs if "sync_q" not in m.group(1)), None)
    if second is None or other is None:
        sys.exit("broken_scan_chain.py: no synchronizer stage or no other flop on a scan net")
    print(f"broken_scan_chain.py: scan inputs of {second.group(1)} and {other.group(1)} swapped")
    first, last = sorted((second, other), key=lambda m: m.start())
    broken = (text[:first.start()] + last.group(0) + text[first.end():last.start()]
              + first.group(0) + text[last.end():])

with open(sys.argv[2], "w") as target:
    target.write(broken)
