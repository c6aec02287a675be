#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_em.py : supply pad currents against the DC limit
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

# Per-pad DC limit, estimated in the design plan (section 9.2) from the
# technology LEF's current density on the core ring that each pad feeds; the
# PDK states none for the pad cells themselves.
PAD_LIMIT_MA = 155.0
DBU_PER_UM = 1000.0


def read_sources(tcl_path):
    text = tcl_path.read_text()
    line = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not line:
        raise ValueError(f"{tcl_path}: no source list")
    boxes = []
    for layer, coordinates in re.findall(r'\[list "(\w+)" \[list ([^\]]+)\]\]', line.group(1)):
        values = [float(value.strip('"')) / DBU_PER_UM for value in coordinates.split()]
        if len(values) != 4:
            raise ValueError(f"{tcl_path}: source box of {len(values)} numbers")
        boxes.append((layer, *values))
    if not boxes:
        raise ValueError(f"{tcl_path}: empty source list")
    return boxes


def inside(box, x, y):
    _, xl, yl, xh, yh = box
    return xl <= x <= xh and yl <= y <= yh


def pad_currents(csv_path, boxes):
    currents = [0.0] * len(boxes)
    rows = 0
    with open(csv_path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if not header or header[-1].strip() != "Current":
            raise ValueError(f"{csv_path}: not a current table")
        for row in reader:
            if len(row) != 7:
                raise ValueError(f"{csv_path}:{rows + 2}: {len(row)} fields")
            x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            rows += 1
            for index, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    currents[index] += abs(current)
    if rows == 0:
        raise ValueError(f"{csv_path}: no segments")
    return currents


def main():
    parser = argparse.ArgumentParser(description="Supply pad currents from a sign-off IR run.")
    parser.add_argument("run", help="sign-off output folder holding ir/")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-ma", type=float, default=PAD_LIMIT_MA)
    args = parser.parse_args()

    failures = 0
    for net in args.nets:
        folder = Path(args.run) / "ir"
        try:
            boxes = read_sources(folder / f"{net}.tcl")
            currents = pad_currents(folder / f"{net}.current.csv", boxes)
        except (OSError, ValueError) as error:
            print(f"pad_em: FAIL {net}: {error}")
            failures += 1
            continue
        for box, current in zip(boxes, currents):
            milliamps = current * 1e3
            state = "PASS" if 0.0 < milliamps <= args.limit_ma else "FAIL"
            failures += state == "FAIL"
            print(f"{state}  {net} pad at ({box[1]:.0f}, {box[2]:.0f}) um: "
                  f"{milliamps:.2f} mA, limit {args.limit_ma:.0f} mA")
    if failures:
        print(f"pad_em: {failures} failed")
        return 1
    print("pad_em: every supply pad within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
