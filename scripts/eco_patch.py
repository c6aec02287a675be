#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : patch table of a document as a Tcl list for the ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# The first column is "Spare" in a table of spare cells and "Cell" in one
# that also moves loads to existing drivers. Rows keep the key "Spare" in
# either form.
FIRST_COLUMNS = ["Spare", "Cell"]
COLUMNS = ["Spare", "Cluster", "Function", "Inputs", "Output", "Loads", "Reach (um)"]
RULE = re.compile(r"\s*=+(\s+=+)+\s*")
TITLE_MARKS = "=-~^\"'`#*+.:_"
EVERY_LOAD = "every load of "


def fail(text):
    sys.exit(f"eco_patch: {text}")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def underline(line):
    return len(line) >= 3 and line[0] in TITLE_MARKS and line == line[0] * len(line)


def section_lines(lines, section, path):
    # A section runs from its title to the next title of the same or a
    # higher level. Levels follow the order in which title styles appear.
    styles = []
    titles = []
    for number in range(len(lines) - 1):
        text, mark = lines[number].strip(), lines[number + 1].rstrip()
        if not text or underline(text) or not underline(mark) or len(mark) < len(text):
            continue
        over = number > 0 and lines[number - 1].rstrip() == mark
        style = (mark[0], over)
        if style not in styles:
            styles.append(style)
        titles.append((number, text, styles.index(style)))
    found = [(number, level) for number, text, level in titles
             if text == section or text.startswith(section + " ")]
    if len(found) != 1:
        fail(f"{path} has {len(found)} sections titled '{section}'")
    start, level = found[0]
    end = next((number for number, _, other in titles if number > start and other <= level), len(lines))
    return lines[start:end]


def columns_of(line, spans):
    # text in a column's margin would be lost: refuse it
    for (_, end), (next_start, _) in zip(spans, spans[1:]):
        if line[end:next_start].strip():
            return None
    return [line[begin:end if index < len(spans) - 1 else None].strip()
            for index, (begin, end) in enumerate(spans)]


def patch_tables(lines):
    # (title, header rule, first rule of the body, closing rule) of every
    # table whose header is a patch table's
    tables = []
    for start, line in enumerate(lines):
        if not line.strip().startswith(".. table::"):
            continue
        rules = [number for number in range(start + 1, len(lines)) if RULE.fullmatch(lines[number])][:3]
        if len(rules) != 3 or rules[0] + 2 != rules[1]:
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
        header = columns_of(lines[rules[0] + 1], spans)
        if header and header[0] in FIRST_COLUMNS and header[1:] == COLUMNS[1:]:
            tables.append((line.strip()[len(".. table::"):].strip(), spans, rules))
    return tables


def read_table(path, section=None, title=None):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if section:
        lines = section_lines(lines, section, path)
    tables = [table for table in patch_tables(lines) if title is None or table[0] == title]
    where = f"{path}" + (f", section '{section}'," if section else "")
    if len(tables) != 1:
        named = f" titled '{title}'" if title else ""
        fail(f"{where} holds {len(tables)} patch tables{named}, one expected")
    _, spans, rules = tables[0]

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        values = columns_of(line, spans)
        if values is None:
            fail(f"text between columns: {line.strip()}")
        if values[0]:
            rows.append({column: [] for column in COLUMNS})
        elif not rows:
            fail("the patch table starts with a continuation line")
        for column, value in zip(COLUMNS, values):
            if value:
                rows[-1][column].append(value)
    return rows


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def pin_net(text, spare):
    if text.count("=") != 1:
        fail(f"{spare}: '{text}' is not PIN=NET")
    pin, net = text.split("=")
    if not pin or not net:
        fail(f"{spare}: '{text}' is not PIN=NET")
    return pin, net


def instance_pin(text, cell):
    instance, _, pin = text.rpartition("/")
    if not instance or not pin:
        fail(f"{cell}: '{text}' is not INSTANCE/PIN")
    return instance, pin


def tcl_word(text):
    if re.search(r"[\s{}\\]", text):
        fail(f"'{text}' can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_pairs(pairs):
    return "{" + " ".join(f"{tcl_word(first)} {tcl_word(second)}" for first, second in pairs) + "}"


def check_rows(rows):
    # A row with a cluster takes a spare of it: its inputs leave their ties
    # and its open output drives a net. A row without one keeps its cell's
    # connections, and its loads move onto the net that the cell drives now
    # (or a new one, if its output is open). "every load of INSTANCE/PIN"
    # moves the whole fanout of that driver's net.
    outputs = {}
    entries = []
    for row in rows:
        cell = row["Spare"][0] if len(row["Spare"]) == 1 else fail(f"row {row['Spare']}")
        cluster = " ".join(row["Cluster"])
        if cluster and not cell.startswith(f"spare_{cluster}_"):
            fail(f"{cell} is not in cluster {cluster}")
        if not cluster and row["Inputs"]:
            fail(f"{cell}: a row without a cluster moves loads only, and takes no inputs")
        if len(row["Output"]) != 1:
            fail(f"{cell}: one output expected, got {row['Output']}")
        inputs = [pin_net(text, cell) for text in row["Inputs"]]
        output = pin_net(row["Output"][0], cell)
        if output[1] in outputs:
            fail(f"{output[1]} is driven by {outputs[output[1]]} and {cell}")
        outputs[output[1]] = cell
        loads, fanouts = [], []
        for text in row["Loads"]:
            if text.startswith(EVERY_LOAD):
                fanouts.append(instance_pin(text[len(EVERY_LOAD):].strip(), cell))
                continue
            instance, pin = instance_pin(text, cell)
            if cluster and instance.startswith("spare_"):
                fail(f"{cell}: a spare's pin goes in its own row's inputs, not in loads")
            loads.append((instance, pin))
        if not cluster and not loads and not fanouts:
            fail(f"{cell}: a row without a cluster must move a load")
        entries.append((cell, cluster, inputs, output, loads, fanouts))

    # every new net is driven by one cell of the table and read somewhere
    read = {net for _, _, inputs, *_ in entries for _, net in inputs}
    for net in sorted(read):
        if net.startswith("eco_") and net not in outputs:
            fail(f"{net} is read but no spare of the table drives it")
    for net, cell in outputs.items():
        loaded = any(output[1] == net and (loads or fanouts) for _, _, _, output, loads, fanouts in entries)
        if net not in read and not loaded:
            fail(f"{net} (output of {cell}) has no load")
    return entries


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", "--plan", dest="source", required=True,
                        help="reStructuredText document that holds the patch table")
    parser.add_argument("--section", help="title of the section that holds it, or its number")
    parser.add_argument("--title", help="title of the table, where the document holds several")
    parser.add_argument("--tcl", help="the table as a Tcl list, for the ECO stage")
    parser.add_argument("--list", action="store_true", help="print the rows")
    parser.add_argument("--registers", action="store_true", help="print the spare flops that the table uses")
    parser.add_argument("--spares", action="store_true", help="print every spare cell that the table uses")
    args = parser.parse_args()

    rows = read_table(args.source, args.section, args.title)
    if not rows:
        fail("the patch table is empty")
    entries = check_rows(rows)

    if args.spares:
        print(" ".join(cell for cell, cluster, *_ in entries if cluster))
    if args.registers:
        print(" ".join(cell for cell, cluster, *_ in entries if cluster and re.search(r"_dff\d+$", cell)))
    if args.list:
        for cell, cluster, inputs, output, loads, fanouts in entries:
            pins = " ".join(f"{pin}={net}" for pin, net in inputs)
            moved = " ".join([f"{instance}/{pin}" for instance, pin in loads]
                             + [f"{EVERY_LOAD}{instance}/{pin}" for instance, pin in fanouts])
            print(f"{cell:24} {pins} -> {output[0]}={output[1]} {moved}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            section = f", section {args.section}" if args.section else ""
            out.write(f"# generated by scripts/eco_patch.py from the patch table of {args.source}{section}\n")
            out.write("set eco_patch {\n")
            for cell, cluster, inputs, output, loads, fanouts in entries:
                words = [tcl_word(cell), tcl_pairs(inputs), tcl_pairs([output]),
                         tcl_pairs(loads), tcl_pairs(fanouts)]
                out.write("  {" + " ".join(words) + "}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
