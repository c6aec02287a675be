#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by group and by unit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

GROUPS = ("Clock network", "Register clock pins", "Register data", "Logic", "SRAMs", "Pads")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


class InputError(Exception):
    pass


def read_table(path, header_start):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:len(header_start)] != list(header_start):
            raise InputError(f"{path} does not start with the columns {', '.join(header_start)}")
        rows = []
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            row = dict(zip(header, fields))
            for column in POWER_COLUMNS:
                if column in row and row[column] != "-":
                    try:
                        row[column] = float(row[column])
                    except ValueError:
                        raise InputError(f"{path}:{number}: {column} is not a number: {row[column]}")
            rows.append(row)
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def unit_of(instance):
    parts = instance.split("/")
    if len(parts) == 1:
        return "top level"
    if parts[0] == "u_core":
        return "u_core glue" if len(parts) == 2 else f"u_core/{parts[1]}"
    return parts[0]


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def breakdown(run, pins_path):
    signoff = read_table(os.path.join(run, "power", "instances.tsv"), ("instance", "cell") + POWER_COLUMNS)
    roles = read_table(pins_path, ("role", "instance", "cell", "type", "pin", "driver") + POWER_COLUMNS)

    power = {row["instance"]: row for row in signoff}
    role_of = {row["instance"]: row for row in roles}
    only_signoff = set(power) - set(role_of)
    only_roles = set(role_of) - set(power)
    if only_signoff or only_roles:
        raise InputError(f"instance lists differ: {len(only_signoff)} only in the sign-off table, "
                         f"{len(only_roles)} only in the clock trace, for example "
                         f"{sorted(only_signoff | only_roles)[0]}")

    # Sinks of each leaf driver, for the share of the leaf tree
    sinks = defaultdict(list)
    for row in roles:
        driver = role_of.get(row["driver"])
        if row["role"] in ("register", "macro") and driver and driver["role"] == "clock" \
                and not driver["type"].startswith("PAD"):
            sinks[row["driver"]].append(row["instance"])

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    clock_kinds = defaultdict(lambda: [0, 0.0])
    srams = []
    registers = []
    clock_check = [0.0, 0.0]
    for name, row in role_of.items():
        total = power[name]["total_w"]
        kind = row["type"]
        role = row["role"]
        unit = unit_of(name)
        if kind.startswith("PAD") or kind.startswith("COVER"):
            groups["Pads"] += total
            units["pads"]["Pads"] += total
        elif kind == "BLOCK":
            groups["SRAMs"] += total
            units[unit]["SRAMs"] += total
            srams.append((name, row["cell"], total))
        elif role == "clock":
            groups["Clock network"] += total
            kind = re.sub(r"_\d+$", "", row["cell"].replace("sg13g2_", ""))
            clock_kinds[(kind, "leaf" if name in sinks else "above the leaves")][0] += 1
            clock_kinds[(kind, "leaf" if name in sinks else "above the leaves")][1] += total
            clock_check[0] += total
            clock_check[1] += row["total_w"]
            if name in sinks:
                share = total / len(sinks[name])
                for sink in sinks[name]:
                    units[unit_of(sink)]["Clock network"] += share
            else:
                units["clock tree above the leaves" if unit == "top level" else unit]["Clock network"] += total
        elif role in ("register", "register_unclocked"):
            pin = row["internal_w"] if role == "register" else 0.0
            groups["Register clock pins"] += pin
            groups["Register data"] += total - pin
            units[unit]["Register clock pins"] += pin
            units[unit]["Register data"] += total - pin
            driver = row["driver"]
            tree = power[driver]["total_w"] / len(sinks[driver]) if driver in sinks else 0.0
            registers.append((name, row["cell"], pin, tree, total - pin, driver))
        elif role == "other":
            groups["Logic"] += total
            units[unit]["Logic"] += total
        else:
            raise InputError(f"{pins_path}: unknown role {role} of {name}")

    total = sum(row["total_w"] for row in signoff)
    if abs(sum(groups.values()) - total) > 1e-9 * max(total, 1e-3):
        raise InputError("groups do not add up to the sign-off total")
    return groups, units, registers, total, clock_check, clock_kinds, srams


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def report(run, groups, units, total, clock_check, clock_kinds, srams):
    print(f"Power of the sign-off run {run} at the typical corner, {total * 1e3:.2f} mW in total.")
    print()
    rows = [[group, f"{groups[group] * 1e3:.3f}", f"{100 * groups[group] / total:.1f}"] for group in GROUPS]
    rows.append(["Total", f"{total * 1e3:.3f}", "100.0"])
    print_table(["Group", "Power (mW)", "Share (%)"], rows)
    print()
    print("Power by unit (mW). A leaf clock buffer is shared among the registers and SRAMs it clocks.")
    print()
    rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{parts[group] * 1e3:.3f}" for group in GROUPS] + [f"{sum(parts.values()) * 1e3:.3f}"])
    rows.append(["Total"] + [f"{groups[group] * 1e3:.3f}" for group in GROUPS] + [f"{total * 1e3:.3f}"])
    print_table(["Unit"] + list(GROUPS) + ["Total"], rows)
    print()
    print("Clock network by cell kind, the leaves being the cells that drive register or SRAM clock pins.")
    print()
    rows = [[kind, place, str(count), f"{power * 1e3:.3f}"]
            for (kind, place), (count, power) in sorted(clock_kinds.items(), key=lambda item: -item[1][1])]
    print_table(["Cell kind", "Place", "Cells", "Power (mW)"], rows)
    print()
    print("SRAM macros.")
    print()
    rows = [[name, cell, f"{power * 1e3:.3f}"] for name, cell, power in sorted(srams)]
    print_table(["Instance", "Macro", "Power (mW)"], rows)
    print()
    print(f"Clock network cells: {clock_check[0] * 1e3:.3f} mW with the workload activity, "
          f"{clock_check[1] * 1e3:.3f} mW with every other net quiet.")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A short line and a missing table must each stop the breakdown.
def self_test():
    signoff_header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
    good_line = "u_core/u_regs/x_reg\tsg13g2_dfrbpq_1\t1e-6\t0\t1e-9\t1.001e-6\n"
    short_line = "u_core/u_regs/x_reg\tsg13g2_dfrbpq_1\t1e-6\t0\t1e-9\n"
    cases = [("short line in the sign-off table", short_line, "pins.tsv"),
             ("missing clock trace", good_line, "absent.tsv")]
    failures = 0
    for title, line, pins_name in cases:
        with tempfile.TemporaryDirectory() as folder:
            os.makedirs(os.path.join(folder, "power"))
            with open(os.path.join(folder, "power", "instances.tsv"), "w") as table:
                table.write(signoff_header + line)
            with open(os.path.join(folder, "pins.tsv"), "w") as table:
                table.write("role\tinstance\tcell\ttype\tpin\tdriver\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
                table.write("register\tu_core/u_regs/x_reg\tsg13g2_dfrbpq_1\tCORE\tCLK\tclkbuf_1\t5e-7\t0\t1e-9\t5e-7\n")
            try:
                breakdown(folder, os.path.join(folder, pins_name))
            except InputError as error:
                print(f"self-test: {title} rejected ({error})")
                continue
            print(f"self-test: {title} was accepted")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group and by unit")
    parser.add_argument("--run", help="sign-off run folder of the top")
    parser.add_argument("--pins", help="table of power_pins.tcl for that run")
    parser.add_argument("--registers", help="register table written here, for bank_activity.py")
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs stop the script")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if not args.run or not args.pins:
        parser.error("--run and --pins are needed")

    try:
        groups, units, registers, total, clock_check, clock_kinds, srams = breakdown(args.run, args.pins)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    report(args.run, groups, units, total, clock_check, clock_kinds, srams)

    if args.registers:
        with open(args.registers, "w") as table:
            table.write("instance\tcell\tclock_pin_w\ttree_share_w\tdata_w\tdriver\n")
            for name, cell, pin, tree, data, driver in sorted(registers):
                table.write(f"{name}\t{cell}\t{pin:.6e}\t{tree:.6e}\t{data:.6e}\t{driver}\n")


if __name__ == "__main__":
    main()
