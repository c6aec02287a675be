#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_compare.py : flow timing against sign-off, worst path by class
# ----------------------------------------------------------------------------
"""Compare the flow's endpoint slacks with those of a sign-off run.

The flow's tables come from scripts/flow_timing.tcl, one for each mode and
corner (NAME_MODE_CORNER.tsv). The sign-off run's are its own reports,
timing/MODE/CORNER/sta.tsv. For each class of path, the worst setup and
hold slack of both must agree within the tolerance.
"""

import argparse
import csv
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLASSES = ["bus pins", "SRAM pins", "trigger to readout", "outputs", "scan shift"]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_class(mode, end, start, clocks):
    if mode == "func" and re.match(r"(dbus_|tbus_)", start):
        return "bus pins"
    if "/u_mem/" in end or "/u_mem/" in start:
        return "SRAM pins"
    if "/" not in end:
        return "outputs"
    if mode == "shift" and end.endswith("/SCD"):
        return "scan shift"
    if mode == "func" and clocks.get(instance(start)) == "clk_core" \
            and clocks.get(instance(end)) == "clk_rd":
        return "trigger to readout"
    return None


def read_flow(path):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"timing_compare: unparsed line in {path}: {line.strip()}")
            delay, slack, end, start, start_clock, end_clock = fields
            rows.append((delay, float(slack), end, start, start_clock, end_clock))
    if not rows:
        sys.exit(f"timing_compare: {path} holds no endpoint")
    return rows


def read_signoff(path):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"timing_compare: unparsed line in {path}: {line.strip()}")
            _, delay, check, _, slack, end, start = fields
            if check in ("recovery", "removal"):
                continue
            rows.append((delay, float(slack), end, start))
    if not rows:
        sys.exit(f"timing_compare: {path} holds no slack")
    return rows


def worst(rows, mode, clocks):
    result = {}
    for delay, slack, end, start in rows:
        name = path_class(mode, end, start, clocks)
        if name is None:
            continue
        key = (name, delay)
        if key not in result or slack < result[key][0]:
            result[key] = (slack, end)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's tables")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--tolerance", type=float, default=0.025)
    parser.add_argument("--out", help="table written here as CSV")
    args = parser.parse_args()

    lines = []
    failed = False
    for mode in ("func", "shift"):
        for corner, corner_name in CORNERS.items():
            flow_rows = read_flow(os.path.join(args.flow, f"{mode}_{corner}.tsv"))
            clocks = {}
            for _, _, end, start, start_clock, end_clock in flow_rows:
                clocks.setdefault(instance(start), start_clock)
                clocks.setdefault(instance(end), end_clock)
            flow = worst([(d, s, e, st) for d, s, e, st, _, _ in flow_rows], mode, clocks)
            signoff = worst(read_signoff(os.path.join(args.signoff, "timing", mode, corner_name, "sta.tsv")),
                            mode, clocks)
            for name in CLASSES:
                for delay, check in (("max", "setup"), ("min", "hold")):
                    key = (name, delay)
                    if key not in flow and key not in signoff:
                        continue
                    if key not in flow or key not in signoff:
                        lines.append([mode, corner, name, check, "", "", "", "only one side has it"])
                        failed = True
                        continue
                    difference = flow[key][0] - signoff[key][0]
                    verdict = "agree" if abs(difference) <= args.tolerance else "differ"
                    failed |= verdict == "differ"
                    lines.append([mode, corner, name, check, f"{flow[key][0]:.3f}", f"{signoff[key][0]:.3f}",
                                  f"{difference:+.3f}", verdict])
    header = ["mode", "corner", "class", "check", "flow (ns)", "sign-off (ns)", "difference", "verdict"]
    widths = [max(len(str(row[i])) for row in lines + [header]) for i in range(len(header))]
    for row in [header] + lines:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    if args.out:
        with open(args.out, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(header)
            writer.writerows(lines)
    if failed:
        sys.exit(f"timing_compare: FAIL, a class differs by more than {args.tolerance * 1000:.0f} ps")
    print(f"timing_compare: PASS, every class within {args.tolerance * 1000:.0f} ps")


if __name__ == "__main__":
    main()
