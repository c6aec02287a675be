#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : patch table of the plan as a Tcl list for the ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TABLE_TITLE = ".. table:: Patch of release 1.2"
COLUMNS = ["Spare", "Cluster", "Function", "Inputs", "Output", "Loads", "Reach (um)"]


def fail(text):
    sys.exit(f"eco_patch: {text}")


def read_table(path):
    lines = open(path).read().splitlines()
    try:
        start = lines.index(TABLE_TITLE)
    except ValueError:
        fail(f"{path} has no '{TABLE_TITLE}'")
    rules = [number for number in range(start, len(lines))
             if re.fullmatch(r"\s*=+(\s+=+)+\s*", lines[number])][:3]
    if len(rules) != 3:
        fail("the patch table has no header and closing rules")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        # text in a column's margin would be lost: refuse it
        for (_, end), (next_start, _) in zip(spans, spans[1:]):
            if line[end:next_start].strip():
                fail(f"text between columns: {line.strip()}")
        return [line[begin:end if index < len(spans) - 1 else None].strip()
                for index, (begin, end) in enumerate(spans)]

    header = cells(lines[rules[0] + 1])
    if header != COLUMNS:
        fail(f"patch table columns {header}, expected {COLUMNS}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0]:
            rows.append({column: [] for column in COLUMNS})
        elif not rows:
            fail("the patch table starts with a continuation line")
        for column, value in zip(COLUMNS, values):
            if value:
                rows[-1][column].append(value)
    return rows


def pin_net(text, spare):
    if text.count("=") != 1:
        fail(f"{spare}: '{text}' is not PIN=NET")
    pin, net = text.split("=")
    if not pin or not net:
        fail(f"{spare}: '{text}' is not PIN=NET")
    return pin, net


def tcl_word(text):
    if re.search(r"[\s{}\\]", text):
        fail(f"'{text}' can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", help="the table as a Tcl list, for the ECO stage")
    parser.add_argument("--list", action="store_true", help="print the rows")
    parser.add_argument("--registers", action="store_true", help="print the spare flops that the table uses")
    parser.add_argument("--spares", action="store_true", help="print every spare that the table uses")
    args = parser.parse_args()

    rows = read_table(args.plan)
    if not rows:
        fail("the patch table is empty")
    outputs = {}
    entries = []
    for row in rows:
        spare = row["Spare"][0] if len(row["Spare"]) == 1 else fail(f"row {row['Spare']}")
        cluster = " ".join(row["Cluster"])
        if not spare.startswith(f"spare_{cluster}_"):
            fail(f"{spare} is not in cluster {cluster}")
        if len(row["Output"]) != 1:
            fail(f"{spare}: one output expected, got {row['Output']}")
        inputs = [pin_net(text, spare) for text in row["Inputs"]]
        output = pin_net(row["Output"][0], spare)
        if output[1] in outputs:
            fail(f"{output[1]} is driven by {outputs[output[1]]} and {spare}")
        outputs[output[1]] = spare
        loads = []
        for text in row["Loads"]:
            instance, _, pin = text.rpartition("/")
            if not instance or not pin:
                fail(f"{spare}: load '{text}' is not INSTANCE/PIN")
            if instance.startswith("spare_"):
                fail(f"{spare}: a spare's pin goes in its own row's inputs, not in loads")
            loads.append((instance, pin))
        entries.append((spare, cluster, inputs, output, loads))

    # every new net is driven by one spare and read somewhere
    read = {net for _, _, inputs, _, _ in entries for _, net in inputs}
    for net in sorted(read):
        if net.startswith("eco_") and net not in outputs:
            fail(f"{net} is read but no spare of the table drives it")
    for net, spare in outputs.items():
        loaded = any(output[1] == net and loads for _, _, _, output, loads in entries)
        if net not in read and not loaded:
            fail(f"{net} (output of {spare}) has no load")

    if args.spares:
        print(" ".join(spare for spare, *_ in entries))
    if args.registers:
        print(" ".join(spare for spare, *_ in entries if re.search(r"_dff\d+$", spare)))
    if args.list:
        for spare, cluster, inputs, output, loads in entries:
            pins = " ".join(f"{pin}={net}" for pin, net in inputs)
            moved = " ".join(f"{instance}/{pin}" for instance, pin in loads)
            print(f"{spare:24} {pins} -> {output[0]}={output[1]} {moved}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_patch.py from the patch table of the plan\n")
            out.write("set eco_patch {\n")
            for spare, cluster, inputs, output, loads in entries:
                words = [tcl_word(spare),
                         "{" + " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in inputs) + "}",
                         "{" + f"{tcl_word(output[0])} {tcl_word(output[1])}" + "}",
                         "{" + " ".join(f"{tcl_word(i)} {tcl_word(p)}" for i, p in loads) + "}"]
                out.write("  {" + " ".join(words) + "}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
