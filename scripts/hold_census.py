#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_census.py : hold cells and misses by class, both modes
# ----------------------------------------------------------------------------
"""Summarise the tables of scripts/hold_census.tcl for the func and shift
modes: misses without the hold cells by class, misses left with them, and
hold cells by the classes of the misses that they serve."""

import collections
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: hold_census.py TABLE...")
    misses = collections.Counter()
    left = collections.Counter()
    serves = collections.defaultdict(set)
    modes = []
    for path in sys.argv[1:]:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("miss", "left") and len(fields) == 5:
                    counter = misses if fields[0] == "miss" else left
                    counter[(fields[1], fields[3])] += 1
                    modes.append(fields[1])
                elif fields[0] == "cell" and len(fields) == 4:
                    serves[fields[2]].update(item for item in fields[3].split(",") if item)
                    modes.append(fields[1])
                else:
                    sys.exit(f"hold_census: unparsed line in {path}: {line.strip()}")
    if not serves:
        sys.exit("hold_census: no hold cell was listed")
    print("Misses without hold cells (left with them), by mode and corner:")
    for mode in sorted(set(modes)):
        for name in sorted({key[1] for key in misses if key[0] == mode}):
            print(f"  {mode:6} {name:20} {misses[(mode, name)]:6} ({left[(mode, name)]})")
    cells = collections.Counter()
    for classes in serves.values():
        cells[" + ".join(sorted(classes)) if classes else "no miss needs it"] += 1
    print(f"Hold and ECO cells by the misses that need them ({len(serves)} cells):")
    for name, count in cells.most_common():
        print(f"  {name:40} {count:6}")


if __name__ == "__main__":
    main()
