#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py : spare-cell clusters of the final layout
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import sys
from pathlib import Path

CHIP_DIR = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
DEFAULT_LEFS = [PLATFORM_LEF / name for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] \
    + sorted(SRAM_LEF.glob("RM_IHPSG13_1P_*.lef"))

REGIONS = ["matrix", "pads", "readout", "slice_c", "slice_d", "slice_t", "trigger"]
CONTENTS = [("dff", "sg13g2_dfrbp_1", 2), ("mux", "sg13g2_mux2_1", 1), ("xor", "sg13g2_xor2_1", 1),
            ("nand", "sg13g2_nand2_1", 2), ("nor", "sg13g2_nor2_1", 2), ("inv", "sg13g2_inv_1", 2),
            ("aoi", "sg13g2_a21oi_1", 1), ("buf", "sg13g2_buf_2", 1)]
TIE_CELL = "sg13g2_tielo"
TIE_FANOUT = 8
CLOCK_PAD = "u_pad_clk_core"
SPARE_TYPES = [cell for _, cell, _ in CONTENTS] + [TIE_CELL]

SPARE_NAME = re.compile(rf"^(spare_({'|'.join(REGIONS)})_\d\d)_([a-z]+)(\d+)$")
TIE_NET = re.compile(rf"^(spare_({'|'.join(REGIONS)})_\d\d)_lo\d+$")
PAD_NAME = re.compile(r"^u_pad_(cand_d_\d+|clk_out|ro_d|ro_busy)$")
SRAM_NAME = re.compile(r"u_ram_([dtc])/u_mem$")
READOUT_NAME = re.compile(r"^u_core/(u_fmt|u_spi|u_regs)/")
PLUS = re.compile(r"\s\+\s")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros[words[1]] = {"class": "", "size": None, "inputs": [], "outputs": []}
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name and pin is None:
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                pin[words[0].lower()] = words[1].rstrip(";")
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3].rstrip(";")))
    return macros


def read_config(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    values = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", text, re.M))
    try:
        core = [float(word) for word in values["CORE_AREA"].split()]
        pad_reach = float(values["SPARE_PAD_REACH"])
        slice_reach = float(values["SPARE_SLICE_REACH"])
    except (KeyError, ValueError):
        raise CheckError(f"{path} lacks a readable CORE_AREA, SPARE_PAD_REACH or SPARE_SLICE_REACH")
    if len(core) != 4:
        raise CheckError(f"{path}: CORE_AREA is not four numbers")
    return {"core": core, "pad_reach": pad_reach, "slice_reach": slice_reach}


def def_statements(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{path} has no complete {name} section")
    statements = [piece.strip() for piece in match.group(2).split(";") if piece.strip()]
    if len(statements) != int(match.group(1)) or any(not item.startswith("- ") for item in statements):
        raise CheckError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    try:
        text = Path(path).read_text().replace("\\", "")
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CheckError(f"{path} is not a text DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise CheckError(f"{path} has no UNITS")
    scale = float(units.group(1))
    design = {"rows": [int(y) / scale for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)],
              "regions": {}, "components": {}, "nets": {}}

    for statement in def_statements(text, "REGIONS", path):
        box = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if box is None:
            raise CheckError(f"{path}: unreadable region '{statement[:60]}'")
        design["regions"][box.group(1)] = [int(value) / scale for value in box.groups()[1:]]

    for statement in def_statements(text, "COMPONENTS", path):
        words = statement.split()
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: unreadable placement of {words[1]}")
        design["components"][words[1]] = (words[2], place)

    # Power connections of SPECIALNETS join too, so that a signal pin on a
    # supply net is not taken for an open one.
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section, path):
            plus = PLUS.search(statement)
            words = (statement[:plus.start()] if plus else statement).split()
            if (len(words) - 2) % 4 or any(words[k] != "(" or words[k + 3] != ")" for k in range(2, len(words), 4)):
                raise CheckError(f"{path}: unreadable connections of net {words[1]}")
            pairs = [(words[k + 1], words[k + 2]) for k in range(2, len(words), 4)]
            design["nets"].setdefault(words[1], []).extend(pair for pair in pairs if pair[0] != "*")
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box_of(master, place, macros):
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def box_distance(x, y, box):
    return max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])


def nearest(xs, ys, x, y):
    best = math.inf
    start = bisect.bisect_left(xs, x)
    for index in range(start, len(xs)):
        if xs[index] - x >= best:
            break
        best = min(best, math.hypot(xs[index] - x, ys[index] - y))
    for index in range(start - 1, -1, -1):
        if x - xs[index] >= best:
            break
        best = min(best, math.hypot(x - xs[index], ys[index] - y))
    return best


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def region_rules(design, macros, config):
    if "matrix_region" not in design["regions"]:
        raise CheckError("the DEF has no matrix_region")
    if not design["rows"] or max(design["rows"]) >= config["core"][3]:
        raise CheckError("the DEF rows do not lie inside the configured CORE_AREA")
    pads, slices = [], {}
    for name, (master, place) in design["components"].items():
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"master {master} of {name} is not in the LEF files")
        if PAD_NAME.match(name) and place:
            pads.append(box_of(master, place, macros))
        if macros[master]["class"] == "BLOCK":
            sram = SRAM_NAME.search(name)
            if sram is None or place is None:
                raise CheckError(f"block {name} is not a placed slice SRAM")
            box = box_of(master, place, macros)
            old = slices.get(sram.group(1), box)
            slices[sram.group(1)] = (min(old[0], box[0]), min(old[1], box[1]),
                                     max(old[2], box[2]), max(old[3], box[3]))
    if not pads or sorted(slices) != ["c", "d", "t"]:
        raise CheckError("candidate and readout pads or the c, d and t SRAM slices are missing")
    return {"matrix": design["regions"]["matrix_region"], "core_yh": config["core"][3],
            "pad_span": (min(box[0] for box in pads), max(box[2] for box in pads)),
            "slices": [(key, slices[key]) for key in sorted(slices)],
            "pad_reach": config["pad_reach"], "slice_reach": config["slice_reach"]}


def region_of(name, x, y, rules):
    if box_distance(x, y, rules["matrix"]) == 0.0:
        return "matrix"
    xl, xh = rules["pad_span"]
    if max(0.0, xl - x, x - xh) + (rules["core_yh"] - y) <= rules["pad_reach"]:
        return "pads"
    if READOUT_NAME.match(name):
        return "readout"
    distance, key = min((box_distance(x, y, box), key) for key, box in rules["slices"])
    return f"slice_{key}" if distance <= rules["slice_reach"] else "trigger"


def read_patch(path, section=None):
    # the patch table's own reader, so that the check reads what the ECO read
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import eco_patch
    patch = {}
    try:
        rows = eco_patch.read_table(path, section)
    except SystemExit as error:
        raise CheckError(str(error))
    for row in rows:
        # a row without a cluster moves loads to a cell that is no spare
        if not row["Cluster"]:
            continue
        if len(row["Spare"]) != 1 or len(row["Output"]) != 1:
            raise CheckError(f"{path}: patch row {row['Spare']} needs one spare and one output")
        inputs = [eco_patch.pin_net(text, row["Spare"][0]) for text in row["Inputs"]]
        output = eco_patch.pin_net(row["Output"][0], row["Spare"][0])
        loads = [tuple(text.rsplit("/", 1)) for text in row["Loads"]]
        patch[row["Spare"][0]] = {"inputs": inputs, "output": output, "loads": loads}
    if not patch:
        raise CheckError(f"{path}: the patch table is empty")
    return patch


def check(design, macros, config, max_distance, patch=None):
    rules = region_rules(design, macros, config)
    components, nets = design["components"], design["nets"]
    patch = patch or {}
    failures = []
    notes = []

    # Connectivity
    pin_net = {}
    for net, pairs in nets.items():
        for pair in pairs:
            pin_net[pair] = net

    # Standard cells and spares
    cells, clusters = [], {}
    for name, (master, place) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match is None:
                failures.append(f"{name} is not a spare name")
                continue
            clusters.setdefault(match.group(1), {})[name] = (master, place)
            if place is None:
                failures.append(f"{name} is unplaced")
        elif macros[master]["class"] == "CORE":
            if place is None:
                failures.append(f"standard cell {name} is unplaced")
                continue
            x, y = centre(box_of(master, place, macros))
            cells.append((name, x, y, region_of(name, x, y, rules)))
    if not clusters:
        failures.append("no spare cells")
    if not cells:
        failures.append("no standard cells")

    # Cluster contents and connections
    tie_nets = {}
    for net in nets:
        match = TIE_NET.match(net)
        if match:
            tie_nets.setdefault(match.group(1), []).append(net)
        elif net.startswith("spare_"):
            failures.append(f"net {net} is not a spare tie net")
    for prefix in tie_nets:
        if prefix not in clusters:
            failures.append(f"tie nets of {prefix} belong to no cluster")
    complete = set()
    for prefix, members in sorted(clusters.items()):
        errors = []
        expected = {f"{prefix}_{label}{k}": cell for label, cell, count in CONTENTS for k in range(count)}
        loads = sum(len(macros[cell]["inputs"]) for cell in expected.values())
        expected.update({f"{prefix}_tie{k}": TIE_CELL for k in range(math.ceil(loads / TIE_FANOUT))})
        for name in sorted(set(expected) | set(members)):
            if name not in members:
                errors.append(f"{name} is missing")
            elif name not in expected:
                errors.append(f"{name} is not a member of a cluster")
            elif members[name][0] != expected[name]:
                errors.append(f"{name} is {members[name][0]}, not {expected[name]}")
        own_nets = set(tie_nets.get(prefix, []))
        for name, (master, _) in members.items():
            if name in patch:
                errors += patched_errors(name, master, patch[name], pin_net, nets, macros)
                continue
            for pin in macros[master]["outputs"]:
                net = pin_net.get((name, pin))
                if master == TIE_CELL and net not in own_nets:
                    errors.append(f"{name} {pin} is not on a tie net of its cluster")
                elif master != TIE_CELL and net is not None:
                    errors.append(f"output {name} {pin} is on net {net}")
            # clock pins included, until a patch moves one to a leaf
            for pin in macros[master]["inputs"]:
                net = pin_net.get((name, pin))
                if net not in own_nets:
                    errors.append(f"input {name} {pin} is on {net or 'no net'}, not a tie net of its cluster")
        for net in sorted(own_nets):
            pairs = nets[net]
            ties = [pair for pair in pairs if pair[0] in members and members[pair[0]][0] == TIE_CELL]
            others = [pair for pair in pairs if pair not in ties]
            if len(ties) != 1:
                errors.append(f"tie net {net} has {len(ties)} tie cells")
            if len(others) > TIE_FANOUT:
                errors.append(f"tie net {net} drives {len(others)} inputs, more than {TIE_FANOUT}")
            for inst, pin in others:
                if inst not in members or inst in patch or pin not in macros[members[inst][0]]["inputs"]:
                    errors.append(f"tie net {net} drives {inst} {pin}")
        failures += [f"{prefix}: {error}" for error in errors]
        if not errors:
            complete.add(prefix)
    for name in sorted(set(patch) - {name for members in clusters.values() for name in members}):
        failures.append(f"{name} of the patch table is not a spare of this layout")

    # Distance from each standard cell to the nearest spare of each type that
    # the patch left free
    distances = {cell: {} for cell in SPARE_TYPES}
    for cell in SPARE_TYPES:
        points = sorted(centre(box_of(master, place, macros)) for members in clusters.values()
                        for name, (master, place) in members.items()
                        if master == cell and place and name not in patch)
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        for _, x, y, region in cells:
            distance = nearest(xs, ys, x, y)
            distances[cell].setdefault("all", []).append(distance)
            distances[cell].setdefault(region, []).append(distance)
    table = {cell: {region: (max(values), percentile(values, 0.95)) for region, values in per_region.items()}
             for cell, per_region in distances.items()}
    # After a patch the free spares' reach is reported, and the plan gives
    # the types that no longer reach every cell
    for cell in SPARE_TYPES:
        worst = table[cell].get("all", (math.inf,))[0]
        if worst > max_distance:
            (notes if patch else failures).append(
                f"{cell} worst distance {worst:.0f} um exceeds {max_distance:.0f} um")

    # Clusters by region. The pads region also holds the core edge below each
    # candidate and readout pad, where repair puts the pads' buffers after
    # placement and which the spare cover takes in.
    region_cells = {}
    for _, x, y, region in cells:
        region_cells.setdefault(region, []).append((x, y))
    core_xl, _, core_xh, core_yh = config["core"]
    for name, (master, place) in components.items():
        if PAD_NAME.match(name) and place:
            pad_x = centre(box_of(master, place, macros))[0]
            region_cells.setdefault("pads", []).append((min(max(pad_x, core_xl + 1), core_xh - 1), core_yh - 1))
    for region in sorted(region_cells):
        if not any(prefix.startswith(f"spare_{region}_") for prefix in complete):
            failures.append(f"region {region} has no complete cluster")
    for prefix, members in sorted(clusters.items()):
        boxes = [box_of(master, place, macros) for master, place in members.values() if place]
        if not boxes:
            continue
        x, y = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes)))
        region = SPARE_NAME.match(next(iter(members))).group(2)
        gap = min((math.hypot(x - cx, y - cy) for cx, cy in region_cells.get(region, [])), default=math.inf)
        if gap > max_distance:
            failures.append(f"{prefix} stands {gap:.0f} um from the nearest {region} cell")

    counts = {}
    for members in clusters.values():
        for name, (master, _) in members.items():
            region = SPARE_NAME.match(name).group(2)
            counts[(master, region)] = counts.get((master, region), 0) + 1
    # Reach of each patched spare: the farthest driver of its inputs or load
    # of its output
    reach = {}
    for name, entry in patch.items():
        if name not in components or components[name][1] is None:
            continue
        x, y = centre(box_of(components[name][0], components[name][1], macros))
        ends = [pair for _, net in entry["inputs"] for pair in nets.get(net, [])
                if pair[0] in components and pair[1] in macros[components[pair[0]][0]]["outputs"]]
        ends += [pair for pair in nets.get(entry["output"][1], []) if pair[0] != name]
        far = 0.0
        for inst, _ in ends:
            if inst in components and components[inst][1] is not None:
                other = centre(box_of(components[inst][0], components[inst][1], macros))
                far = max(far, math.hypot(other[0] - x, other[1] - y))
        reach[name] = far

    result = {"counts": counts, "clusters": clusters, "complete": complete, "table": table,
              "region_cells": {region: len(points) for region, points in region_cells.items()},
              "patch": patch, "reach": reach, "notes": notes}
    return failures, result


def patched_errors(name, master, entry, pin_net, nets, macros):
    errors = []
    wanted = dict(entry["inputs"])
    wanted[entry["output"][0]] = entry["output"][1]
    for pin in macros[master]["inputs"] + macros[master]["outputs"]:
        net = pin_net.get((name, pin))
        if net != wanted.pop(pin, None):
            errors.append(f"{name} {pin} is on {net or 'no net'}, the patch table gives "
                          f"{dict(entry['inputs'] + [entry['output']]).get(pin, 'none')}")
    for pin in wanted:
        errors.append(f"{name} has no pin {pin}")
    for inst, pin in entry["loads"]:
        if pin_net.get((inst, pin)) != entry["output"][1]:
            errors.append(f"{inst} {pin} is on {pin_net.get((inst, pin)) or 'no net'}, "
                          f"not on {entry['output'][1]} of {name}")
    # plan 14.4: a flop for another domain goes on a leaf with fewer than 8 sinks
    clock = pin_net.get((name, "CLK"))
    if clock is not None and len([pair for pair in nets[clock] if pair[1] == "CLK"]) >= TIE_FANOUT:
        errors.append(f"{name} CLK is on {clock}, a leaf with 8 sinks or more")
    return errors


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def verdict(failures, result, max_distance):
    if failures:
        shown = "; ".join(failures[:4])
        return f"spare_check: FAIL {shown}" + (f"; {len(failures) - 4} more" if len(failures) > 4 else "")
    worst, cell = max((result["table"][cell]["all"][0], cell) for cell in SPARE_TYPES)
    used = f", {len(result['patch'])} connected as the patch table gives" if result["patch"] else ""
    reach = "within" if worst <= max_distance else "beyond"
    return (f"spare_check: PASS {len(result['clusters'])} clusters, {sum(result['counts'].values())} spare cells"
            f"{used}, worst distance {worst:.0f} um ({cell}) {reach} {max_distance:.0f} um")


def report_lines(def_path, failures, result, max_distance):
    columns = ["all"] + REGIONS
    lines = [f"Spare cells of {def_path}", ""]
    lines += ["Spare cells by type and region", f"{'cell':16}" + "".join(f"{r:>9}" for r in REGIONS + ["total"])]
    for cell in SPARE_TYPES:
        row = [result["counts"].get((cell, region), 0) for region in REGIONS]
        lines.append(f"{cell:16}" + "".join(f"{n:9d}" for n in row + [sum(row)]))
    lines += ["", "Clusters by region", f"{'region':16}{'cells':>9}{'clusters':>9}{'complete':>9}"]
    for region in REGIONS:
        total = sum(1 for prefix in result["clusters"] if prefix.startswith(f"spare_{region}_"))
        whole = sum(1 for prefix in result["complete"] if prefix.startswith(f"spare_{region}_"))
        lines.append(f"{region:16}{result['region_cells'].get(region, 0):9d}{total:9d}{whole:9d}")
    lines += ["", f"Distance (um, straight line) from standard cells to the nearest spare, worst / 95th percentile,"
              f" limit {max_distance:.0f} um", f"{'cell':16}" + "".join(f"{c:>11}" for c in columns)]
    for cell in SPARE_TYPES:
        entries = [result["table"][cell].get(c) for c in columns]
        lines.append(f"{cell:16}" + "".join(f"{'-':>11}" if e is None or math.isinf(e[0])
                                            else f"{e[0]:6.0f}/{e[1]:<4.0f}" for e in entries))
    if result["patch"]:
        lines += ["", "Spares of the patch table, with the farthest driver of an input or load of the output (um)"]
        for name, entry in result["patch"].items():
            pins = " ".join(f"{pin}={net}" for pin, net in entry["inputs"] + [entry["output"]])
            lines.append(f"  {name:24} {result['reach'].get(name, math.nan):6.0f}  {pins}")
    lines += ["", "Notes" if result["notes"] else "No notes"] + [f"  {note}" for note in result["notes"]]
    lines += ["", "Failures" if failures else "No failures"] + [f"  {failure}" for failure in failures]
    return lines + ["", verdict(failures, result, max_distance)]


def write_csv(path, result):
    lines = ["region,cell,standard_cells,spare_cells,worst_um,p95_um"]
    for cell in SPARE_TYPES:
        for region in ["all"] + REGIONS:
            if region in result["table"][cell]:
                worst, p95 = result["table"][cell][region]
                cells = sum(result["region_cells"].values()) if region == "all" else result["region_cells"][region]
                spares = sum(n for (c, r), n in result["counts"].items() if c == cell and region in ("all", r))
                lines.append(f"{region},{cell},{cells},{spares},{worst:.1f},{p95:.1f}")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def variant(design, component_changes, net_changes):
    copy = dict(design, components=dict(design["components"]), nets=dict(design["nets"]))
    for key, changes in (("components", component_changes), ("nets", net_changes)):
        for name, value in changes.items():
            if value is None:
                del copy[key][name]
            else:
                copy[key][name] = value
    return copy


def self_test(design, macros, config, max_distance, patch=None):
    failures, result = check(design, macros, config, max_distance, patch)
    print(f"self-test unmodified: {'FAIL' if failures else 'PASS'} (expected PASS)")
    for failure in failures[:10]:
        print(f"  {failure}")
    if not result["clusters"]:
        print("spare_check: self-test FAIL, no cluster to modify")
        return 1

    # Bad copies, all made on the first cluster and its region
    components, nets = design["components"], design["nets"]
    prefix = min(prefix for prefix in result["clusters"] if not any(name in (patch or {}) for name in
                                                                   result["clusters"][prefix]))
    members = result["clusters"][prefix]
    region = re.match(r"spare_(\w+)_\d\d$", prefix).group(1)
    functional = next(net for net in sorted(nets) if not net.startswith("spare_") and len(nets[net]) > 1
                      and all(inst in components and not inst.startswith("spare_")
                              and macros[components[inst][0]]["class"] == "CORE" for inst, _ in nets[net]))
    gate_input, gate_output, clock = (f"{prefix}_nand0", "A"), (f"{prefix}_nand0", "Y"), (f"{prefix}_dff0", "CLK")
    input_net = next(net for net, pairs in nets.items() if gate_input in pairs)
    clock_net = next(net for net, pairs in nets.items() if clock in pairs)
    core_clock = next((net for net, pairs in nets.items() if (CLOCK_PAD, "p2c") in pairs), None)
    if core_clock is None:
        raise CheckError(f"{CLOCK_PAD} p2c drives no net")
    lo0, lo1 = nets[f"{prefix}_lo0"], nets[f"{prefix}_lo1"]
    tie1 = [pair for pair in lo1 if pair[0].startswith(f"{prefix}_tie")]
    x = sum(place[0] for _, place in members.values()) / len(members)
    shift = 600.0 if config["core"][2] - x > x - config["core"][0] else -600.0
    cases = {
        "spare output on a functional net": ({}, {functional: nets[functional] + [gate_output]}),
        f"every {region} cluster removed": (
            {name: None for name in components if name.startswith(f"spare_{region}_")},
            {net: None for net in nets if net.startswith(f"spare_{region}_")}),
        f"{prefix} moved {shift:+.0f} um": (
            {name: (master, (place[0] + shift, place[1], place[2])) for name, (master, place) in members.items()}, {}),
        "tie overloaded": ({}, {f"{prefix}_lo0": lo0 + [pair for pair in lo1 if pair not in tie1],
                                f"{prefix}_lo1": tie1}),
        "spare input on a functional net": ({}, {input_net: [pair for pair in nets[input_net] if pair != gate_input],
                                                 functional: nets[functional] + [gate_input]}),
        "flop clock open": ({}, {clock_net: [pair for pair in nets[clock_net] if pair != clock]}),
        "flop clock on the core clock": ({}, {clock_net: [pair for pair in nets[clock_net] if pair != clock],
                                              core_clock: nets[core_clock] + [clock]}),
    }
    if patch:
        # the first patched spare's first input moved back to a tie net of its cluster
        name = next(iter(patch))
        pin, net = patch[name]["inputs"][0]
        tie = next(tie for tie in sorted(nets) if tie.startswith(SPARE_NAME.match(name).group(1) + "_lo"))
        cases["patched spare off its net"] = ({}, {net: [pair for pair in nets[net] if pair != (name, pin)],
                                                   tie: nets[tie] + [(name, pin)]})

    # A case is caught only by a failure that the unmodified input does not
    # have, so that a failing input cannot hide a blind check.
    status = 1 if failures else 0
    for name, changes in cases.items():
        found = [item for item in check(variant(design, *changes), macros, config, max_distance, patch)[0]
                 if item not in failures]
        print(f"self-test {name}: {'FAIL' if found else 'PASS'} (expected FAIL)")
        for item in found[:3]:
            print(f"  {item}")
        status |= 0 if found else 1
    print(f"spare_check: self-test {'FAIL' if status else 'PASS'}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of the final layout.")
    parser.add_argument("--def", dest="def_path", default=str(CHIP_DIR / "build/flow/final/cm_chip.def"))
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in DEFAULT_LEFS])
    parser.add_argument("--config", default=str(CHIP_DIR / "flow/config.mk"))
    parser.add_argument("--max-distance", type=float, default=200.0, help="um, straight line")
    parser.add_argument("--out", help="text report")
    parser.add_argument("--csv", help="distances by region and cell")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--patch", help="document holding the patch table of a metal revision")
    parser.add_argument("--patch-section", help="section of the document that holds the table")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        missing = [cell for cell in SPARE_TYPES if cell not in macros]
        if missing:
            raise CheckError(f"spare cells {', '.join(missing)} are not in the LEF files")
        config = read_config(args.config)
        design = read_def(args.def_path)
        patch = read_patch(args.patch, args.patch_section) if args.patch else None
        if args.self_test:
            return self_test(design, macros, config, args.max_distance, patch)
        failures, result = check(design, macros, config, args.max_distance, patch)
    except CheckError as error:
        line = f"spare_check: FAIL {error}"
        if args.out:
            Path(args.out).write_text(line + "\n")
        print(line)
        return 1

    lines = report_lines(args.def_path, failures, result, args.max_distance)
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    if args.csv:
        write_csv(args.csv, result)
    print("\n".join(lines if not args.out else lines[-1:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
