#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py : hand-off views against the layout and sign-off
# ----------------------------------------------------------------------------

import argparse
import hashlib
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

CHIP_DIR = Path(__file__).resolve().parent.parent
CONTEXT_SCRIPT = CHIP_DIR / "scripts/views_context.tcl"
TIMER_TIMEOUT_S = 900

# Masters that carry no logic and stay out of the netlist view
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "PAD SPACER", "COVER"}

# Liberty tables interpolate between characterised slews and loads, which
# moves a port's slack by a few picoseconds against the flat timing.
PORT_TOLERANCE_NS = 0.025

# An output timed against the forwarded clock launches from a register whose
# clock path shares about 2.4 ns (slow) with clk_out. The flat timing removes
# the 5% early and late derates on that shared path, and the model cannot,
# because its arcs to the output and to clk_out are separate. The model may
# be up to a tenth of that path more pessimistic there, never optimistic.
FORWARDED_PESSIMISM_NS = 0.30

# The sign-off writes the constraints it read with fF as the capacitance
# unit, the views with the library's pF.
SIGNOFF_CAP_PER_VIEW_CAP = 1000.0


class CheckError(Exception):
    pass


def micron(value):
    return round(float(value) * 1000)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN \S+ (\S+) (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    abstract = {
        "name": macro.group(1),
        "size": (micron(size.group(1)), micron(size.group(2))),
        "foreign": (micron(foreign.group(1)), micron(foreign.group(2))) if foreign else (0, 0),
        "origin": (micron(origin.group(1)), micron(origin.group(2))) if origin else (0, 0),
        "pins": {},
    }
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END\n", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None or len(words) != 6:
                        raise CheckError(f"{path}: pin {name} has a shape it cannot read: {line.strip()}")
                    shapes.append((layer, tuple(micron(value) for value in words[1:5])))
                elif words:
                    raise CheckError(f"{path}: pin {name} has a port line it cannot read: {line.strip()}")
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        abstract["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not abstract["pins"]:
        raise CheckError(f"{path}: no PIN")
    return abstract


def read_layer_map(path):
    layers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words
        layer = (int(number), int(datatype))
        if name == "NAME":
            layers.setdefault(purposes.split("/")[0], {})["label"] = layer
        elif name == "DIEAREA":
            layers.setdefault(name, {})["drawing"] = layer
        elif purposes == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = layer
        elif purposes.startswith("NET,"):
            layers.setdefault(name, {})["drawing"] = layer
    if "DIEAREA" not in layers:
        raise CheckError(f"{path}: no DIEAREA layer")
    return layers


def read_layer_property(path, name):
    text = path.read_text()
    found = re.search(r"<name>" + re.escape(name) + r"</name>\s*<source>(\d+)/(\d+)", text)
    if not found:
        raise CheckError(f"{path}: no layer {name}")
    return int(found.group(1)), int(found.group(2))


def read_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            found = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            classes[name] = found.group(1).strip() if found else ""
    return classes


def read_def(path):
    components = {}
    pins = {}
    die = None
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-":
                pin = words[1].replace("\\", "")
                pins[pin] = {"direction": "", "use": "SIGNAL"}
                current = pin
            if section == "PINS" and "+" in words:
                for key, field in (("DIRECTION", "direction"), ("USE", "use")):
                    if key in words:
                        pins[current][field] = words[words.index(key) + 1]
    if die is None or not components or not pins:
        raise CheckError(f"{path}: no DIEAREA, COMPONENTS or PINS")
    return {"die": die, "components": components, "pins": pins}


def read_netlist(path):
    text = path.read_text()
    header = re.search(r"^module (\S+) \((.*?)\);\n(.*?)\n\n", text, re.S | re.M)
    if not header:
        raise CheckError(f"{path}: no module header")
    ports = {}
    declarations = []
    for line in header.group(3).splitlines():
        found = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if not found:
            raise CheckError(f"{path}: declaration it cannot read: {line.strip()}")
        direction, _, high, low, name = found.groups()
        declarations.append(line.strip())
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    connections = {}
    for master, name, body in re.findall(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", text, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        instances[name] = master
        connections[name] = {pin: [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")]
                             for pin, nets in re.findall(r"\.(\w+)\((\{.*?\}|[^()]*)\)", body, re.S)}
    if not instances:
        raise CheckError(f"{path}: no instance")
    return {"name": header.group(1), "ports": ports, "declarations": declarations, "instances": instances,
            "connections": connections}


def read_cell_pins(paths):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        for line in path.read_text().splitlines():
            words = line.strip()
            found = re.match(r"(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)", words)
            if found and words.endswith("{"):
                kind, name = found.groups()
                if kind == "cell" and depth == 1:
                    cell = name
                    cells[cell] = {"state": False, "pins": {}}
                elif kind == "pin" and depth == 2 and cell:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and depth == 2 and cell:
                    cells[cell]["state"] = True
            direction = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', words)
            if direction and pin and depth == 3:
                cells[cell]["pins"][pin] = direction.group(1)
            depth += words.count("{") - words.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    if not cells:
        raise CheckError("no cell in the cell Liberty")
    return cells


def input_cones(netlist, cells):
    """Timing endpoints that each input port reaches through logic alone."""
    loads = {}
    for instance, pins in netlist["connections"].items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((instance, pin))
    cones = {}
    for port, direction in netlist["ports"].items():
        if direction != "input":
            continue
        endpoints = set()
        waiting = [port]
        seen = {port}
        while waiting:
            net = waiting.pop()
            for instance, pin in loads.get(net, []):
                cell = cells.get(netlist["instances"][instance])
                if cell is None:
                    endpoints.add(instance + "/")
                    continue
                if cell["pins"].get(pin) != "input":
                    continue
                if cell["state"]:
                    endpoints.add(f"{instance}/{pin}")
                    continue
                for out_pin, out_nets in netlist["connections"][instance].items():
                    if cell["pins"].get(out_pin) == "output":
                        for out_net in out_nets:
                            if out_net not in seen:
                                seen.add(out_net)
                                waiting.append(out_net)
        cones[port] = endpoints
    return cones


def read_liberty_pins(path):
    text = path.read_text()
    pins = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.S | re.M):
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": body.count("timing()")}
    if not pins:
        raise CheckError(f"{path}: no pin")
    return pins


def read_signoff_slacks(path):
    slacks = {}
    endpoints = {}
    ended = False
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}: slack line it cannot read: {line.strip()}")
            side, _, at_port, slack, endpoint, startpoint = fields[1:]
            key = (endpoint, side)
            endpoints[key] = min(float(slack), endpoints.get(key, float("inf")))
            port = endpoint if at_port == "1" else startpoint
            if "/" in port:
                continue
            key = (port, side)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not ended:
        raise CheckError(f"{path}: the sign-off timing facts are not complete")
    if not slacks:
        raise CheckError(f"{path}: no port path")
    return slacks, endpoints


def cone_bound(cone, endpoints, side):
    """Worst sign-off slack at the endpoints of a cone, a floor for its port."""
    worst = float("inf")
    instances = {endpoint for endpoint in cone if endpoint.endswith("/")}
    for (endpoint, end_side), slack in endpoints.items():
        if end_side != side:
            continue
        if endpoint in cone or endpoint[:endpoint.rfind("/") + 1] in instances:
            worst = min(worst, slack)
    return worst


def sdc_commands(path):
    text = path.read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


# ----------------------------------------------------------------------------
# Layout of the sign-off run
# ----------------------------------------------------------------------------

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_identity(args, report):
    report_path = args.signoff / "report.json"
    run = json.loads(report_path.read_text())
    inputs = run.get("inputs") or {}
    # A metal revision's run also reads its start DEF; the layout is the one
    # at the views' own path
    root = Path(__file__).resolve().parent.parent
    for suffix, path in ((".gds", args.gds), (".def", args.def_file)):
        candidates = [name for name in inputs if name.endswith(suffix)]
        judged = [name for name in candidates
                  if (root / name).resolve() == Path(path).resolve()] if len(candidates) > 1 else candidates
        if len(judged) != 1:
            raise CheckError(f"{report_path}: {len(judged)} of its inputs ending in {suffix} are {path}")
        if file_digest(path) != inputs[judged[0]]:
            report.fail("identity", f"{path} is not the {judged[0]} that the sign-off run read")
    report.note("identity", f"GDS and DEF against the inputs of sign-off run {run.get('name')}, "
                f"verdict {run.get('verdict')}")


# ----------------------------------------------------------------------------
# Abstract against the GDS
# ----------------------------------------------------------------------------

def check_abstract(args, report):
    abstract = read_abstract(args.views / "cm_chip.lef")
    layers = read_layer_map(args.layer_map)
    opening = read_layer_property(args.layer_props, "Passiv.drawing")
    layout = kdb.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]

    def layer_index(pair):
        return layout.find_layer(*pair)

    # Outline
    width, height = abstract["size"]
    outline = kdb.Box(0, 0, width, height)
    if abstract["foreign"] != (0, 0) or abstract["origin"] != (0, 0):
        report.fail("abstract", f"the abstract's origin is not the GDS origin "
                    f"({abstract['foreign']}, {abstract['origin']})")
    die_layer = layer_index(layers["DIEAREA"]["drawing"])
    die_boxes = [] if die_layer is None else [shape.bbox() for shape in top.shapes(die_layer).each()]
    if die_boxes != [outline]:
        report.fail("abstract", f"outline {outline} against the GDS die area {die_boxes}")
    if top.bbox() != outline:
        report.fail("abstract", f"outline {outline} against the GDS extent {top.bbox()}")

    # Pins on their pad metal
    opening_layer = layer_index(opening)
    checked = 0
    for name, pin in sorted(abstract["pins"].items()):
        for layer_name, rect in pin["shapes"]:
            box = kdb.Box(*rect)
            where = f"{name} on {layer_name} at {box}"
            if layer_name not in layers or not {"drawing", "pin", "label"} <= set(layers[layer_name]):
                report.fail("abstract", f"{where}: layer not in the layer map")
                continue
            pin_layer = layer_index(layers[layer_name]["pin"])
            label_layer = layer_index(layers[layer_name]["label"])
            metal_layer = layer_index(layers[layer_name]["drawing"])
            if None in (pin_layer, label_layer, metal_layer, opening_layer):
                report.fail("abstract", f"{where}: the GDS lacks the pin, label, metal or opening layer")
                continue
            pin_boxes = [shape.bbox() for shape in top.shapes(pin_layer).each_overlapping(box)]
            if box not in pin_boxes:
                report.fail("abstract", f"{where}: no pin shape of that box in the GDS ({pin_boxes})")
            labels = [shape.text_string for shape in top.shapes(label_layer).each_overlapping(box)
                      if shape.is_text()]
            if name not in labels:
                report.fail("abstract", f"{where}: no label {name} inside it in the GDS ({labels})")
            metal = kdb.Region(top.begin_shapes_rec_overlapping(metal_layer, box)).merged()
            if not (kdb.Region(box) - metal).is_empty():
                report.fail("abstract", f"{where}: not covered by {layer_name} in the GDS")
            openings = kdb.Region(top.begin_shapes_rec_overlapping(opening_layer, box))
            if openings.is_empty() or not (openings - kdb.Region(box)).is_empty():
                report.fail("abstract", f"{where}: no passivation opening within it in the GDS")
            checked += 1

    # Every pin label of the GDS is a pin of the abstract
    for layer_name, purposes in layers.items():
        if not {"pin", "label"} <= set(purposes) or layer_index(purposes["label"]) is None:
            continue
        for shape in top.shapes(layer_index(purposes["label"])).each():
            if shape.is_text() and shape.text_string not in abstract["pins"]:
                report.fail("abstract", f"GDS label {shape.text_string} on {layer_name} "
                            f"is not a pin of the abstract")

    # Same pins as the DEF
    layout_pins = read_def(args.def_file)["pins"]
    if set(layout_pins) != set(abstract["pins"]):
        missing = sorted(set(layout_pins) - set(abstract["pins"]))
        extra = sorted(set(abstract["pins"]) - set(layout_pins))
        report.fail("abstract", f"pins against the DEF: missing {missing}, extra {extra}")

    signals = sum(1 for pin in abstract["pins"].values() if pin["use"] == "SIGNAL")
    report.note("abstract", f"outline {width / 1000:g} x {height / 1000:g} um, {len(abstract['pins'])} pins "
                f"({signals} signal), {checked} bond-pad shapes checked against {args.gds.name}")


# ----------------------------------------------------------------------------
# Netlist against the DEF
# ----------------------------------------------------------------------------

def check_netlist(args, report):
    netlist = read_netlist(args.views / "cm_chip.v")
    layout = read_def(args.def_file)
    classes = read_classes(args.lef)

    unknown = sorted({master for master in layout["components"].values() if master not in classes})
    if unknown:
        raise CheckError(f"masters without an abstract: {unknown[:5]}")
    logical = {name: master for name, master in layout["components"].items()
               if classes[master] not in PHYSICAL_CLASSES}
    if len(netlist["instances"]) != len(logical):
        report.fail("netlist", f"{len(netlist['instances'])} instances against {len(logical)} in the DEF")
    missing = sorted(set(logical) - set(netlist["instances"]))
    extra = sorted(set(netlist["instances"]) - set(logical))
    if missing or extra:
        report.fail("netlist", f"missing {len(missing)} {missing[:3]}, extra {len(extra)} {extra[:3]}")
    changed = sorted(name for name in set(logical) & set(netlist["instances"])
                     if logical[name] != netlist["instances"][name])
    if changed:
        report.fail("netlist", f"{len(changed)} instances of another master, such as {changed[0]}")

    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    if len(netlist["ports"]) != len(signal_pins):
        report.fail("netlist", f"{len(netlist['ports'])} ports against {len(signal_pins)} signal pins in the DEF")
    for name, pin in sorted(signal_pins.items()):
        if netlist["ports"].get(name) != pin["direction"].lower():
            report.fail("netlist", f"port {name}: {netlist['ports'].get(name)} "
                        f"against {pin['direction']} in the DEF")
    report.note("netlist", f"{len(netlist['instances'])} instances and {len(netlist['ports'])} ports, "
                f"the DEF's {len(layout['components'])} components less "
                f"{len(layout['components']) - len(logical)} without logic")


# ----------------------------------------------------------------------------
# Parasitics against those the sign-off read
# ----------------------------------------------------------------------------

def check_parasitics(args, report):
    for corner in args.corners:
        view = args.views / f"cm_chip_{corner}.spef"
        read = args.signoff / "parasitics" / f"{corner}.spef"
        if not read.is_file():
            raise CheckError(f"{read} is missing")
        lines = 0
        with open(view) as ours, open(read) as theirs:
            for line, (mine, signed) in enumerate(itertools.zip_longest(ours, theirs), start=1):
                if mine and signed and mine.startswith("*DATE") and signed.startswith("*DATE"):
                    continue
                if mine != signed:
                    report.fail("parasitics", f"{view.name} differs from the sign-off's {read.name} "
                                f"at line {line}")
                    break
                lines = line
            else:
                unit = next((text.strip() for text in open(view) if text.startswith("*C_UNIT")), "no C_UNIT")
                report.note("parasitics", f"{view.name}: {lines} lines as the sign-off read them, {unit}")


# ----------------------------------------------------------------------------
# Constraints against those the sign-off read
# ----------------------------------------------------------------------------

def normal_sdc(path, cap_scale):
    normal = []
    for command in sdc_commands(path):
        command = command.replace("\\", "")
        if command.startswith("set_load"):
            words = command.split()
            at = words.index("-pin_load") + 1
            words[at] = f"{float(words[at]) * cap_scale:.4f}"
            command = " ".join(words)
        command = re.sub(r"(?<![\w\[])-?\d+\.\d+", lambda number: f"{float(number.group(0)):.4f}", command)
        normal.append(command)
    return sorted(normal)


def check_constraints(args, report):
    for mode in args.modes:
        view = args.views / f"cm_chip_{mode}.sdc"
        ours = normal_sdc(view, SIGNOFF_CAP_PER_VIEW_CAP)
        for corner in args.corners:
            read = args.signoff / "timing" / mode / corner / "effective.sdc"
            if not read.is_file():
                raise CheckError(f"{read} is missing")
            theirs = normal_sdc(read, 1.0)
            only_ours = sorted(set(ours) - set(theirs))
            only_theirs = sorted(set(theirs) - set(ours))
            if only_ours or only_theirs or len(ours) != len(theirs):
                report.fail("constraints", f"{view.name} against {mode}/{corner}: {len(only_ours)} commands "
                            f"not read by the sign-off (such as {only_ours[:1]}), {len(only_theirs)} missing "
                            f"(such as {only_theirs[:1]})")
        report.note("constraints", f"{view.name}: {len(ours)} commands, as the sign-off read them at "
                    f"{len(args.corners)} corners")


# ----------------------------------------------------------------------------
# Timing models against the sign-off's port paths
# ----------------------------------------------------------------------------

def context_constraints(view_sdc):
    """Mode constraints as they apply to the model, and what was changed."""
    commands = sdc_commands(view_sdc)
    inner = {}
    port_clocks = {}
    for command in commands:
        if command.startswith("create_clock"):
            name = re.search(r"-name (\S+)", command).group(1)
            port = re.search(r"\[get_ports \{?([^}\]]+)\}?\]$", command)
            if port:
                port_clocks[port.group(1)] = name

    lines = []
    forwarded = {}
    for command in commands:
        if command.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", command).group(1)
            source = re.search(r"-source \[get_(ports|pins) \{?([^}\]]+)\}?\]", command)
            divide = re.search(r"-divide_by (\d+)", command)
            target = re.search(r"\[get_(ports|pins) \{?([^}\]]+)\}?\]$", command)
            if not (source and divide and target):
                raise CheckError(f"generated clock it cannot read: {command}")
            if target.group(1) == "pins":
                # A clock on an inner pin has no pin in the model
                inner[target.group(2).replace("\\", "")] = (name, source.group(2), int(divide.group(1)))
                continue
            if source.group(1) == "pins":
                pin = source.group(2).replace("\\", "")
                if pin not in inner:
                    raise CheckError(f"generated clock from an inner pin that is not a clock: {command}")
                _, inner_source, inner_divide = inner[pin]
                master = port_clocks.get(inner_source)
                if master is None:
                    raise CheckError(f"{inner_source} carries no clock: {command}")
                divide_by = int(divide.group(1)) * inner_divide
                lines.append(f"create_generated_clock -name {name} -source [get_ports {{{inner_source}}}] "
                             f"-divide_by {divide_by} [get_ports {{{target.group(2)}}}]")
                # The model launches every output on its master clock, while the
                # chip launches them on the divided clock
                lines.append(f"set_multicycle_path -setup -start {divide_by} "
                             f"-from [get_clocks {{{master}}}] -to [get_clocks {{{name}}}]")
                lines.append(f"set_multicycle_path -hold -start {divide_by - 1} "
                             f"-from [get_clocks {{{master}}}] -to [get_clocks {{{name}}}]")
                forwarded[name] = master
                continue
        words = set(re.split(r"[\s{}\[\]]+", command))
        if any(name in words for name, _, _ in inner.values()):
            if command.split()[0] in ("set_clock_uncertainty", "set_propagated_clock"):
                continue
            raise CheckError(f"constraint on a clock that the model lacks: {command}")
        if "get_pins" in command:
            raise CheckError(f"constraint on an inner pin: {command}")
        lines.append(command)

    asynchronous = set()
    for command in commands:
        found = re.match(r"set_max_delay -ignore_clock_latency -from \[get_ports \{?([^}\]]+)\}?\] \S+$", command)
        if found:
            asynchronous.add(found.group(1))
    input_clocks = {}
    for command in commands:
        found = re.match(r"set_input_delay \S+ -clock \[get_clocks \{?([^}\]]+)\}?\]"
                         r".*\[get_ports \{?([^}\]]+)\}?\]$", command)
        if found:
            input_clocks[found.group(2)] = found.group(1)
    return "\n".join(lines) + "\n", forwarded, asynchronous, input_clocks


def wrapper_netlist(netlist):
    names = []
    for declaration in netlist["declarations"]:
        names.append(declaration.rstrip(";").split()[-1])
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    body = "\n".join(f"  {declaration}" for declaration in netlist["declarations"])
    return (f"module cm_chip_context ({', '.join(names)});\n{body}\n\n"
            f"  {netlist['name']} u_chip (\n    {connections});\nendmodule\n")


def run_context(args, corner, wrapper, context_sdc):
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    (work / "cm_chip_context.v").write_text(wrapper)
    (work / "cm_chip_context.sdc").write_text(context_sdc)
    slacks_path = work / "slacks.tsv"
    slacks_path.unlink(missing_ok=True)
    environment = dict(os.environ,
                       VIEW_TECH_LEF=str(args.tech_lef),
                       VIEW_LEF=str(args.views / "cm_chip.lef"),
                       VIEW_CELL_LIB=str(args.cell_lib_dir / f"sg13g2_stdcell_{corner}.lib"),
                       VIEW_LIB=str(args.views / f"cm_chip_{corner}.lib"),
                       VIEW_WRAPPER=str(work / "cm_chip_context.v"),
                       VIEW_CONTEXT_SDC=str(work / "cm_chip_context.sdc"),
                       VIEW_SLACKS=str(slacks_path))
    command = shlex.split(args.timer) + [str(CONTEXT_SCRIPT)]
    with open(work / "context.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMER_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: the timer ran past {TIMER_TIMEOUT_S} s")
    if result.returncode != 0 or not slacks_path.is_file():
        raise CheckError(f"{corner}: the timer failed, see {work / 'context.log'}")
    slacks = {}
    clocks = {}
    for line in slacks_path.read_text().splitlines():
        side, port, slack, clock = line.split("\t")
        key = (port, side)
        if float(slack) < slacks.get(key, float("inf")):
            slacks[key] = float(slack)
            clocks[key] = clock
    return slacks, clocks


def check_models(args, report):
    netlist = read_netlist(args.views / "cm_chip.v")
    context_sdc, forwarded, asynchronous, input_clocks = context_constraints(args.views / "cm_chip_func.sdc")
    wrapper = wrapper_netlist(netlist)
    cones = input_cones(netlist, read_cell_pins(args.cell_lib))

    for corner in args.corners:
        model = args.views / f"cm_chip_{corner}.lib"
        pins = read_liberty_pins(model)
        if {name: pin["direction"] for name, pin in pins.items()} != netlist["ports"]:
            report.fail("models", f"{model.name}: pins differ from the netlist's ports")
        for port in sorted(asynchronous):
            if pins.get(port, {}).get("arcs"):
                report.fail("models", f"{model.name}: asynchronous {port} has arcs")

        signoff, endpoints = read_signoff_slacks(args.signoff / "timing/func" / corner / "sta.tsv")
        model_slacks, model_clocks = run_context(args, corner, wrapper, context_sdc)

        exact = bounded = unlisted = 0
        worst = {}
        seen = {"inputs and spi_miso": [], "outputs on clk_out": []}
        for key in sorted(set(signoff) | set(model_slacks)):
            port, side = key
            theirs = signoff.get(key)
            ours = model_slacks.get(key)
            where = f"{corner} {side} {port}"
            # The model's arcs of an asynchronous port were checked above, and the
            # context times only its pad driver
            if port in asynchronous:
                if theirs is not None:
                    report.note("models", f"{where}: asynchronous, no arc in the model, bounded from "
                                f"the pad in sign-off with {theirs:+.3f} ns")
                continue
            if ours is None or (theirs is None and netlist["ports"].get(port) != "input"):
                report.fail("models", f"{where}: sign-off {theirs}, model {ours}")
                continue
            if netlist["ports"][port] == "output":
                pessimism = FORWARDED_PESSIMISM_NS if model_clocks[key] in forwarded else PORT_TOLERANCE_NS
                if -pessimism <= ours - theirs <= PORT_TOLERANCE_NS:
                    exact += 1
                    seen["outputs on clk_out" if model_clocks[key] in forwarded
                         else "inputs and spi_miso"].append(ours - theirs)
                else:
                    report.fail("models", f"{where}: model {ours:+.3f} against sign-off {theirs:+.3f} ns")
                continue

            # An input's sign-off figure is the worst path that the sign-off lists
            # with it as the start. Where its own worst endpoint lists another
            # start, the model is lower, and is held between the worst slack at
            # the endpoints it reaches and that figure, while the worst of each
            # input clock is compared outright.
            floor = cone_bound(cones[port], endpoints, side)
            if ours < floor - PORT_TOLERANCE_NS:
                report.fail("models", f"{where}: model {ours:+.3f} below the worst sign-off slack "
                            f"{floor:+.3f} ns at the endpoints it reaches")
                continue
            if theirs is None:
                unlisted += 1
                continue
            if ours - theirs > PORT_TOLERANCE_NS:
                report.fail("models", f"{where}: model {ours:+.3f} above sign-off {theirs:+.3f} ns")
                continue
            if ours - theirs < -PORT_TOLERANCE_NS:
                bounded += 1
            else:
                exact += 1
                seen["inputs and spi_miso"].append(ours - theirs)
            group = (input_clocks.get(port, "-"), side)
            mine, listed = worst.get(group, (float("inf"), float("inf")))
            worst[group] = (min(mine, ours), min(listed, theirs))

        for (clock, side), (ours, theirs) in sorted(worst.items()):
            if abs(ours - theirs) > PORT_TOLERANCE_NS:
                report.fail("models", f"{corner} {side} inputs on {clock}: worst {ours:+.3f} in the model "
                            f"against {theirs:+.3f} ns in sign-off")
        for group, differences in seen.items():
            if differences:
                report.note("models", f"{corner}: {group}, model minus sign-off from "
                            f"{1000 * min(differences):+.0f} to {1000 * max(differences):+.0f} ps "
                            f"over {len(differences)} port paths")
        report.note("models", f"{corner}: {exact} port paths within tolerance of sign-off; {bounded} "
                    f"input paths below the path that sign-off lists for them and {unlisted} that it lists "
                    f"under other starts, each within the worst slack of the endpoints it reaches")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = {}
        self.notes = {}

    def fail(self, check, text):
        self.failures.setdefault(check, []).append(text)

    def note(self, check, text):
        self.notes.setdefault(check, []).append(text)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout and sign-off.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="cell, pad, bond pad and SRAM abstracts")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--layer-map", type=Path, required=True)
    parser.add_argument("--layer-props", type=Path, required=True)
    parser.add_argument("--cell-lib-dir", type=Path, required=True, help="cell Liberty of every corner")
    parser.add_argument("--cell-lib", type=Path, nargs="+", required=True,
                        help="cell and pad Liberty of one corner, for the pin directions")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--only", nargs="+",
                        choices=["identity", "abstract", "netlist", "parasitics", "constraints", "models"])
    args = parser.parse_args()

    checks = {"identity": check_identity, "abstract": check_abstract, "netlist": check_netlist,
              "parasitics": check_parasitics, "constraints": check_constraints, "models": check_models}
    report = Report()
    for name, check in checks.items():
        if args.only and name not in args.only:
            continue
        try:
            check(args, report)
        except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError, RuntimeError) as error:
            report.fail(name, f"cannot run: {error}")

    for name in checks:
        if args.only and name not in args.only:
            continue
        failures = report.failures.get(name, [])
        for text in report.notes.get(name, []):
            print(f"views_check: {name}: {text}")
        for text in failures[:20]:
            print(f"views_check: {name}: FAIL {text}")
        if len(failures) > 20:
            print(f"views_check: {name}: FAIL and {len(failures) - 20} more")
        print(f"views_check: {name}: {'FAIL' if failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
