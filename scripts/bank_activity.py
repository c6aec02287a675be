#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_activity.py : load fraction of each register bank on the workload
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import print_table


KEYWORDS = {"if", "else", "for", "case", "casez", "unique", "priority", "begin", "end", "assign", "always",
            "always_ff", "always_comb", "always_latch", "return", "while", "repeat", "module", "function",
            "initial", "assert", "wait"}


def fail(message):
    print(f"bank_activity: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# RTL registers
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_body(text, start):
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:match.end()]
    fail("always_ff block without its end")


STATEMENT = re.compile(
    r"^\s*(?:(?:end\s+)?(?:else\s+)?(?:if\s*\(.*\)\s*)?|[\w']+\s*:\s*|default\s*:\s*|begin\s+)*"
    r"(\{[^}]*\}|[A-Za-z_]\w*)(?:\s*\[[^\]]*\])*(?:\.\w+)?\s*<=")


# Each module gives its registers with the clock and edge of their block,
# and its instances by name.
def read_rtl(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            registers = {}
            for block in re.finditer(r"\balways_ff\s*@\s*\(\s*(posedge|negedge)\s+(\w+)[^)]*\)\s*", body):
                edge, clock = block.group(1), block.group(2)
                if body.startswith("begin", block.end()):
                    statements = block_body(body, block.end())
                else:
                    statements = body[block.end():body.index(";", block.end()) + 1]
                for line in statements.splitlines():
                    target = STATEMENT.match(line)
                    if target is None:
                        continue
                    for register in re.findall(r"[A-Za-z_]\w*", target.group(1).strip("{}")):
                        registers[register] = (clock, edge)
            modules[name] = {"registers": registers, "instances": {}}
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(", re.M)
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            for item in instance.finditer(match.group(2)):
                if item.group(1) not in KEYWORDS:
                    modules[match.group(1)]["instances"][item.group(2)] = item.group(1)
    return modules


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The simulator's own command and options come from the caller, which
# must make it dump the whole design with its arrays to the named file.
def simulate(source, command_prefix, vcd, log_path):
    with open(os.path.join(source, "design.json")) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    plusargs = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
    if plusargs is None:
        fail("design.json has no workload run")
    period = design["clocks"][0]["period_ns"]
    includes = [f"+incdir+{path}" for path in design.get("inc") or []]
    command = shlex.split(command_prefix) + includes + design["files"] + bench["files"] + plusargs.split() \
        + [f"+period_ns={period}"]
    if os.path.exists(vcd):
        os.remove(vcd)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line.strip() for line in open(log_path) if line.strip()]
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"workload run failed (exit {status}), see {log_path}")
    if not os.path.isfile(vcd):
        fail(f"the workload run wrote no {vcd}")


def read_vcd_header(vcd):
    scopes = []
    signals = []
    with open(vcd) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                bits = words[5] if len(words) > 6 else ""
                signals.append((tuple(scopes), words[4], int(words[2]), words[3], bits))
            elif words[0] == "$enddefinitions":
                return signals
    fail(f"{vcd} has no end of definitions")


# Every change of a watched signal is kept as (time, value). The value
# before a time is what an edge at that time samples.
def read_vcd_changes(vcd, watched):
    changes = {code: [] for code in watched}
    time = 0
    in_body = False
    with open(vcd) as dump:
        for line in dump:
            if not in_body:
                in_body = line.startswith("$enddefinitions")
                continue
            if not line.strip():
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
            elif first in "bBrR":
                value, code = line[1:].split()
                if code in changes:
                    changes[code].append((time, value))
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in changes:
                    changes[code].append((time, first))
            elif first == "$":
                if line.split()[0] not in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment"):
                    fail(f"unparsed line in {vcd}: {line.strip()}")
            else:
                fail(f"unparsed line in {vcd}: {line.strip()}")
    return changes, time


def edges(changes, edge):
    wanted = ("0", "1") if edge == "posedge" else ("1", "0")
    times = []
    previous = None
    for time, value in changes:
        if (previous, value) == wanted and time > 0:
            times.append(time)
        previous = value
    return times


def loads(changes, edge_times, bit=None, width=1):
    moved = set()
    previous = None
    for time, value in changes:
        if bit is not None:
            value = value.rjust(width, "0" if value[0] == "1" else value[0])[-1 - bit]
        if previous is not None and value != previous and time > 0:
            moved.add(time)
        previous = value
    return moved & edge_times


def sampled_high(changes, edge_times):
    count = 0
    index = 0
    value = None
    for time in edge_times:
        while index < len(changes) and changes[index][0] < time:
            value = changes[index][1]
            index += 1
        count += value == "1"
    return count


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Load fraction of each register bank on the workload run")
    parser.add_argument("--src", required=True, help="source tree with design.json, rtl/, tb/ and tests/")
    parser.add_argument("--vcd", required=True, help="dump of the workload run, written first when --simulator is given")
    parser.add_argument("--simulator", help="simulator command and options, without sources")
    parser.add_argument("--registers", help="register table of power_breakdown.py, for the saving column")
    parser.add_argument("--top", type=int, default=0, help="rows of the bank table, 0 for all")
    args = parser.parse_args()

    design_path = os.path.join(args.src, "design.json")
    if not os.path.isfile(design_path):
        fail(f"{design_path} is missing")
    with open(design_path) as design_file:
        design = json.load(design_file)
    vcd = os.path.abspath(args.vcd)
    if args.simulator:
        simulate(args.src, args.simulator, vcd, os.path.splitext(vcd)[0] + ".log")
    elif not os.path.isfile(vcd):
        fail(f"{vcd} is missing")
    files = [os.path.join(args.src, path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    modules = read_rtl(files)
    top = design["top"]
    if top not in modules:
        fail(f"top {top} not found in the RTL")

    signals = read_vcd_header(vcd)
    by_scope = defaultdict(dict)
    for scopes, reference, width, code, bits in signals:
        by_scope[scopes][reference] = (code, width, bits)
    roots = [scopes for scopes in by_scope if len(scopes) == 2 and scopes[1] == "dut"]
    if len(roots) != 1:
        fail(f"{vcd} has {len(roots)} scopes of the design under test")
    root = roots[0]

    # Module of each scope below the design, a generate scope taking its parent's
    module_of = {root: top}
    elements = []
    flop_names = {}
    for scopes in sorted(by_scope, key=len):
        if scopes[:2] != root or scopes == root:
            continue
        parent = module_of.get(scopes[:-1])
        if parent is None:
            continue
        name = re.sub(r"\[\d+\]$", "", scopes[-1])
        module_of[scopes] = modules.get(parent, {"instances": {}})["instances"].get(name, parent)
    instance_scopes = {root}
    for scopes, module in module_of.items():
        parent = modules.get(module_of.get(scopes[:-1]), {"instances": {}})
        if scopes != root and re.sub(r"\[\d+\]$", "", scopes[-1]) in parent["instances"]:
            instance_scopes.add(scopes)
    for scopes, module in module_of.items():
        registers = modules.get(module, {}).get("registers", {})
        for reference, (code, width, bits) in by_scope[scopes].items():
            name = re.sub(r"(\[\d+\])+$", "", reference)
            if name in registers:
                elements.append((scopes, reference, name, width, code, registers[name]))
                flop_names[(scopes, reference)] = netlist_names(scopes, root, instance_scopes, reference, width, bits)

    # Every register of every simulated module must appear in the dump in
    # some instance, since a parameter may leave out a generate branch.
    dumped = defaultdict(set)
    for scopes, module in module_of.items():
        dumped[module] |= {re.sub(r"(\[\d+\])+$", "", reference) for reference in by_scope[scopes]}
    for module in set(module_of.values()) & set(modules):
        missing = set(modules[module]["registers"]) - dumped[module]
        if missing:
            fail(f"registers of {module} not in the dump: {', '.join(sorted(missing))}")

    # A clock declared in a generate loop that writes one entry of an array
    # declared outside it sits in the loop scope of the entry's index. A
    # packed vector written bit by bit from such a loop is split by bit.
    def find_clock(scopes, reference, width, clock):
        start = scopes
        while len(scopes) >= len(root):
            if clock in by_scope[scopes]:
                return [(None, by_scope[scopes][clock][0], scopes)]
            scopes = scopes[:-1]
        inner = {}
        for child in by_scope:
            loop = re.fullmatch(r".*\[(\d+)\]", child[-1]) if child[:-1] == start else None
            if loop and clock in by_scope[child] and module_of.get(child) == module_of[start]:
                inner[int(loop.group(1))] = child
        index = re.fullmatch(r".*?\[(\d+)\]", reference)
        if index and int(index.group(1)) in inner:
            child = inner[int(index.group(1))]
            return [(None, by_scope[child][clock][0], child)]
        if not index and sorted(inner) == list(range(width)):
            return [(bit, by_scope[inner[bit]][clock][0], inner[bit]) for bit in range(width)]
        nested = [child for child in by_scope if child[:len(start)] == start and clock in by_scope[child]
                  and module_of.get(child) == module_of[start]]
        if not nested:
            fail(f"clock {clock} of {'.'.join(start)}.{reference} not found")
        return [(None, [by_scope[child][clock][0] for child in nested], nested)]

    # The simulator dumps one code for a net under all its names, and the
    # shortest name is the one given.
    net_names = {}
    for scopes, reference, width, code, bits in signals:
        if scopes[:2] != root:
            continue
        name = ".".join(scopes[len(root):] + (reference,))
        if code not in net_names or name.count(".") < net_names[code].count("."):
            net_names[code] = name

    clocks = {}
    for index, (scopes, reference, name, width, code, (clock, edge)) in enumerate(elements):
        clocks[index] = [(bit, clock_code, edge, clock_scope, clock)
                         for bit, clock_code, clock_scope in find_clock(scopes, reference, width, clock)]

    # The kit model holds its own core below, with the same pins.
    srams = {}
    for scopes, references in sorted(by_scope.items(), key=lambda item: len(item[0])):
        if "A_MEN" in references and "A_CLK" in references and scopes[:2] == root:
            if not any(scopes[:depth] in srams for depth in range(len(scopes))):
                srams[scopes] = (references["A_CLK"][0], references["A_MEN"][0])
    if not srams:
        fail("no SRAM with A_CLK and A_MEN in the dump")

    watched = {code for (_, _, _, _, code, _) in elements}
    for parts in clocks.values():
        for part in parts:
            watched |= set(part[1]) if isinstance(part[1], list) else {part[1]}
    for clock_code, enable_code in srams.values():
        watched |= {clock_code, enable_code}
    changes, end_time = read_vcd_changes(vcd, watched)
    if end_time <= 0:
        fail(f"{vcd} holds no time")
    seconds = end_time * 1e-12

    edge_cache = {}
    def edge_times(code, edge):
        if (code, edge) not in edge_cache:
            edge_cache[(code, edge)] = set(edges(changes[code], edge))
        return edge_cache[(code, edge)]

    # Bank: one RTL variable of one unit, with the entries of an array and
    # of generate loops taken together
    # Where the RTL computes which loop's clock writes an entry, the clock
    # is the one at whose edges most changes of the entry fall (a reset
    # changes it between edges). An entry that never changes takes the
    # busiest of them, so that its weight is not understated.
    def pick_clock(entry_changes, candidates, edge):
        moved = {time for time, _ in entry_changes[1:] if time > 0}
        fits = {candidate: len(moved & edge_times(candidate, edge)) for candidate in candidates}
        best = max(fits.values())
        fitting = [candidate for candidate in candidates if fits[candidate] == best]
        guessed[0] += len(fitting) > 1
        return max(fitting, key=lambda candidate: len(edge_times(candidate, edge)))

    guessed = [0]
    banks = defaultdict(lambda: {"width": 0, "weighted": 0.0, "any": set(), "edges": set(), "entries": 0,
                                 "clocks": set(), "rate": 0.0})
    for index, (scopes, reference, name, width, code, _) in enumerate(elements):
        below = scopes[len(root):]
        if below and below[0] == "u_core":
            below = below[1:]
        unit = re.sub(r"\[\d+\]$", "", below[0]) if below else "top"
        path = ".".join(re.sub(r"\[\d+\]$", "[*]", scope) for scope in below)
        bank = banks[(unit, f"{path}.{name}" if path else name)]
        bank["entries"] += 1
        bank.setdefault("flops", []).extend(flop_names[(scopes, reference)])
        for bit, clock_code, edge, clock_scope, clock in clocks[index]:
            if isinstance(clock_code, list):
                clock_code = pick_clock(changes[code], clock_code, edge)
            times = edge_times(clock_code, edge)
            moved = loads(changes[code], times, bit, width)
            bits = width if bit is None else 1
            bank["width"] += bits
            bank["weighted"] += bits * len(moved) / len(times) if times else 0.0
            bank["any"] |= moved
            bank["edges"] |= times
            bank["clocks"].add(net_names[clock_code] + ("" if edge == "posedge" else " (falling)"))
            bank["rate"] += bits * len(times) / seconds

    register_power = read_register_table(args.registers) if args.registers else None

    rows = []
    for (unit, name), bank in banks.items():
        # A bank whose clock stood still in the run has no fraction.
        if not bank["edges"]:
            rows.append((0.0, unit, name, bank, None, None, None))
            continue
        fraction = bank["weighted"] / bank["width"]
        any_fraction = len(bank["any"]) / len(bank["edges"])
        weight = bank["rate"] * (1 - fraction)
        saving = None
        if register_power is not None:
            saving = 0.0
            matched = 0
            for flop in bank["flops"]:
                if flop in register_power:
                    pin_power, tree_power = register_power[flop]
                    saving += (pin_power + tree_power) * (1 - fraction)
                    matched += 1
            saving = (saving, matched)
        rows.append((weight, unit, name, bank, fraction, any_fraction, saving))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))

    print(f"Workload run {vcd}, {seconds * 1e9:.0f} ns, {len(banks)} banks of {sum(b['width'] for b in banks.values())} bits.")
    if guessed[0]:
        print(f"{guessed[0]} entries that never changed took the busiest of their possible clocks.")
    print()
    header = ["Bank", "Unit", "Bits", "Entries", "Clock", "Clock (MHz)", "Load fraction", "Any entry",
              "Weight (Gbit/s)"]
    if register_power is not None:
        header += ["Flops matched", "Saving if gated (uW)"]
    table = []
    shown = rows if args.top <= 0 else rows[:args.top]
    for weight, unit, name, bank, fraction, any_fraction, saving in shown:
        if fraction is None:
            line = [name, unit, str(bank["width"]), str(bank["entries"]), clock_name(bank), "0", "no edge", "no edge", "0"]
            if register_power is not None:
                line += ["-", "-"]
            table.append(line)
            continue
        line = [name, unit, str(bank["width"]), str(bank["entries"]), clock_name(bank),
                f"{bank['rate'] / bank['width'] / 1e6:.2f}",
                f"{fraction:.5f}", f"{any_fraction:.5f}", f"{weight / 1e9:.2f}"]
        if saving is not None:
            line += [str(saving[1]), f"{saving[0] * 1e6:.1f}"]
        table.append(line)
    print_table(header, table)

    print()
    print("SRAM enable duty (A_MEN sampled high at the rising edge of A_CLK).")
    print()
    sram_rows = []
    for scopes, (clock_code, enable_code) in sorted(srams.items()):
        times = sorted(edge_times(clock_code, "posedge"))
        if not times:
            fail(f"A_CLK of {'.'.join(scopes)} never toggles")
        high = sampled_high(changes[enable_code], times)
        sram_rows.append([".".join(scopes[len(root):]), str(len(times)), str(high), f"{high / len(times):.4f}"])
    print_table(["SRAM", "Clock edges", "Enabled", "Duty"], sram_rows)

    if register_power is not None:
        unmatched = [name for (_, _, name, _, _, _, saving) in rows if saving is not None and saving[1] == 0]
        if unmatched:
            print()
            print(f"Banks without flops in the netlist ({len(unmatched)}): {', '.join(unmatched)}")
        named = {flop for bank in banks.values() for flop in bank["flops"]}
        outside = sorted(set(register_power) - named)
        if outside:
            print()
            print(f"Netlist flops in no bank ({len(outside)}), for example: {', '.join(outside[:4])}")


def clock_name(bank):
    return ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", name) for name in bank["clocks"]}))


# Synthesis names a flop by its instance path, then its generate scopes
# joined by dots, the variable and the bit, with a suffix for the cell
# kind that is dropped here.
def netlist_names(scopes, root, instance_scopes, reference, width, bits):
    path = ""
    for depth in range(len(root) + 1, len(scopes) + 1):
        path += scopes[depth - 1] + ("/" if scopes[:depth] in instance_scopes else ".")
    span = re.fullmatch(r"\[(\d+):(\d+)\]", bits)
    if width == 1 and not bits:
        return [path + reference]
    if span is None:
        indices = range(width)
    else:
        high, low = int(span.group(1)), int(span.group(2))
        indices = range(min(high, low), max(high, low) + 1)
    return [f"{path}{reference}[{index}]" for index in indices]


def read_register_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "cell", "clock_pin_w", "tree_share_w"]:
            fail(f"{path} is not a register table")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            table[re.sub(r"\$_\w*$", "", fields[0])] = (float(fields[2]), float(fields[3]))
    return table


if __name__ == "__main__":
    main()
