#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_clock_arc.py : forwarded clock arcs into the chip timing model
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TEMPLATE = re.compile(r"  lu_table_template\((\w+)\) \{.*?\n  \}\n", re.S)


def pin_block(text, pin, path):
    start = text.find(f'    pin("{pin}") {{')
    if start < 0:
        raise ValueError(f"{path}: no pin {pin}")
    end = text.find("\n    }\n", start)
    if end < 0:
        raise ValueError(f"{path}: pin {pin} is not closed")
    return start, end


def main():
    parser = argparse.ArgumentParser(description="Copy the arcs of one output pin between timing models.")
    parser.add_argument("--model", type=Path, required=True, help="chip model, rewritten in place")
    parser.add_argument("--clock-model", type=Path, required=True, help="model that holds the pin's arcs")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    model = args.model.read_text()
    clock_model = args.clock_model.read_text()

    # Arcs of the pin in the clock model
    start, end = pin_block(clock_model, args.pin, args.clock_model)
    block = clock_model[start:end]
    first = block.find("      timing()")
    if first < 0:
        print(f"views_clock_arc: {args.clock_model} has no arc to {args.pin}", file=sys.stderr)
        return 1
    arcs = block[first:]

    start, end = pin_block(model, args.pin, args.model)
    if "timing()" in model[start:end]:
        print(f"views_clock_arc: {args.model} already has arcs to {args.pin}", file=sys.stderr)
        return 1

    # Table templates, renamed so that they cannot meet the model's own
    templates = {match.group(1): match.group(0) for match in TEMPLATE.finditer(clock_model)}
    added = ""
    for name in sorted(set(re.findall(r"\((template_\d+)\)", arcs))):
        if name not in templates:
            print(f"views_clock_arc: {args.clock_model} has no template {name}", file=sys.stderr)
            return 1
        renamed = f"{args.pin}_{name}"
        added += templates[name].replace(f"({name})", f"({renamed})")
        arcs = arcs.replace(f"({name})", f"({renamed})")

    model = model[:end] + "\n" + arcs.rstrip("\n") + model[end:]
    last = [match.end() for match in TEMPLATE.finditer(model)]
    if not last:
        print(f"views_clock_arc: {args.model} has no table template", file=sys.stderr)
        return 1
    model = model[:last[-1]] + added + model[last[-1]:]
    args.model.write_text(model)
    print(f"views_clock_arc: {arcs.count('timing()')} arcs to {args.pin} added to {args.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
