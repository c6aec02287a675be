#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py : cells of a flat netlist by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def fail(message):
    print(f"cell_count: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    header = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    kinds = {}
    areas = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        if not starts:
            fail(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\bmemory\s*\(", body):
                kinds[name] = "macro"
            elif re.search(r"\bpad_cell\s*:\s*true", body):
                kinds[name] = "pad"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kinds[name] = "register"
            else:
                kinds[name] = "logic"
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if area is None:
                fail(f"cell {name} in {path} has no area")
            areas[name] = float(area.group(1))
    return kinds, areas


# Every statement must be a declaration or a cell instance, so that a
# netlist that is not flat, or that this reader does not understand, fails
# rather than giving a short count.
def read_instances(path):
    with open(path) as verilog:
        text = verilog.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    if len(re.findall(r"\bendmodule\b", text)) != 1:
        fail(f"{path} does not end its module")
    text = re.sub(r"\bendmodule\b", ";", text)

    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == ")":
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            continue
        match = instance.match(statement)
        if match is None:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        fail(f"{path} holds no cell")
    return modules[0], instances


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by unit.")
    parser.add_argument("netlist", help="flat netlist with hierarchical instance names")
    parser.add_argument("liberty", nargs="+", help="Liberty of every cell, pad and macro used")
    parser.add_argument("--depth", type=int, default=2,
                        help="levels of the instance path that name a unit (default 2)")
    parser.add_argument("--separator", default="/", help="hierarchy separator (default /)")
    args = parser.parse_args()

    kinds, areas = read_liberty(args.liberty)
    top, instances = read_instances(args.netlist)

    # Count by unit
    columns = ("register", "logic", "macro", "pad")
    units = {}
    for cell, name in instances:
        if cell not in kinds:
            fail(f"cell {cell} of {name} is in no Liberty given")
        path = name.split(args.separator)[:-1]
        unit = args.separator.join(path[:args.depth]) if path else top
        row = units.setdefault(unit, dict.fromkeys(columns, 0) | {"area": 0.0})
        row[kinds[cell]] += 1
        if kinds[cell] in ("register", "logic"):
            row["area"] += areas[cell]

    # Table
    width = max(len(unit) for unit in units) + 2
    rule = "=" * width + "  " + "  ".join(["=========="] * 5) + "  " + "=" * 12
    print(f"Cells of {args.netlist} by unit ({len(instances)} cells)")
    print()
    print(rule)
    print(f"{'Unit':<{width}}  {'Registers':>10}  {'Logic':>10}  {'Macros':>10}  {'Pads':>10}"
          f"  {'Cells':>10}  {'Area (um2)':>12}")
    print(rule)
    total = dict.fromkeys(columns, 0) | {"area": 0.0}
    for unit, row in sorted(units.items(), key=lambda item: -sum(item[1][c] for c in columns)):
        cells = sum(row[c] for c in columns)
        print(f"{unit:<{width}}  {row['register']:>10,}  {row['logic']:>10,}  {row['macro']:>10,}"
              f"  {row['pad']:>10,}  {cells:>10,}  {row['area']:>12,.0f}")
        for key in total:
            total[key] += row[key]
    cells = sum(total[c] for c in columns)
    print(f"{'Total':<{width}}  {total['register']:>10,}  {total['logic']:>10,}  {total['macro']:>10,}"
          f"  {total['pad']:>10,}  {cells:>10,}  {total['area']:>12,.0f}")
    print(rule)
    print()
    print("Area counts registers and logic only, without macros and pads.")


if __name__ == "__main__":
    main()
