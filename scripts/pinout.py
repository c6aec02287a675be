#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pinout.py : pinout by pad from the layout DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

CHIP_DIR = Path(__file__).resolve().parent.parent
DEFAULT_DEF = CHIP_DIR / "build/flow/place/cm_chip.def"
DEFAULT_RING = CHIP_DIR / "flow/pad_ring.tcl"
DEFAULT_OUT = CHIP_DIR / "doc/pinout.rst"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
DEFAULT_LEFS = [PLATFORM_LEF / "sg13g2_io.lef", PLATFORM_LEF / "bondpad_70x70.lef"]

EDGES = ["north", "east", "south", "west"]
EDGE_ORDER = {
    "north": "west to east",
    "east": "south to north",
    "south": "west to east",
    "west": "south to north",
}
BOND_PREFIX = "IO_BOND_"

# Supply pad cells have no pad pin, so the net they bring in is known only
# from the cell. The bond pad's special net is checked against it.
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}


class PinoutError(Exception):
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
            raise PinoutError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": None}
            elif macro and words and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                macros[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return macros


def read_ring(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PinoutError(f"cannot read the ring script {path}: {error.strerror}")
    order = {}
    for edge, names in re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", text):
        order[edge] = names.split()
    missing = [edge for edge in EDGES if edge not in order]
    if missing:
        raise PinoutError(f"{path} gives no pad order for the {', '.join(missing)} edge")
    return order


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise PinoutError(f"{path} has no complete {name} section")
    statements = []
    current = None
    for token in match.group(2).split():
        if current is None:
            if token != "-":
                raise PinoutError(f"{path}: unexpected '{token}' in {name}")
            current = []
        elif token == ";":
            statements.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise PinoutError(f"{path}: unterminated statement in {name}")
    if len(statements) != int(match.group(1)):
        raise PinoutError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def connections(statement):
    pairs = []
    index = 1
    while index < len(statement) and statement[index] != "+":
        if statement[index] != "(" or index + 3 >= len(statement) or statement[index + 3] != ")":
            raise PinoutError(f"unreadable connection in net {statement[0]}")
        pairs.append((statement[index + 1], statement[index + 2]))
        index += 4
    return pairs


def option(statement, key):
    for index, token in enumerate(statement[:-1]):
        if token == "+" and statement[index + 1] == key and index + 2 < len(statement):
            return statement[index + 2]
    return None


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PinoutError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise PinoutError(f"{path} is not a text DEF")

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if units is None or die is None:
        raise PinoutError(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": [int(value) / scale for value in die.groups()],
        "components": {},
        "pins": {},
        "nets": {},
        "special_nets": {},
    }

    for statement in def_section(text, "COMPONENTS", path):
        name, master = statement[0], statement[1]
        place = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                try:
                    x = int(statement[index + 2]) / scale
                    y = int(statement[index + 3]) / scale
                    place = (x, y, statement[index + 5])
                except (IndexError, ValueError):
                    raise PinoutError(f"{path}: unreadable placement of {name}")
        design["components"][name] = {"master": master, "place": place}

    for statement in def_section(text, "PINS", path):
        design["pins"][statement[0]] = {
            "net": option(statement, "NET"),
            "direction": option(statement, "DIRECTION") or "",
            "use": option(statement, "USE") or "SIGNAL",
        }

    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special_nets")):
        for statement in def_section(text, section, path):
            design[key][statement[0]] = connections(statement)
    return design


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def centre(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def nearest_edge(point, die):
    x, y = point
    distances = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    return min(distances, key=distances.get)


def build_pinout(design, macros, ring):
    errors = []
    components = design["components"]

    def is_pad(master):
        lef = macros.get(master)
        return lef is not None and lef["class"].startswith("PAD") and lef["class"] != "PAD SPACER"

    # Connectivity
    # Port nets may be written as special nets, so both sections are searched.
    port_of_net = {}
    for pin, fields in design["pins"].items():
        port_of_net.setdefault(fields["net"], []).append(pin)
    net_pins = {}
    for section in ("nets", "special_nets"):
        for net, pairs in design[section].items():
            net_pins.setdefault(net, []).extend(pairs)
    net_of_pin = {}
    for net, pairs in net_pins.items():
        for instance, pin in pairs:
            if instance not in ("*", "PIN"):
                net_of_pin[(instance, pin)] = net

    has_bond_pads = any(name.startswith(BOND_PREFIX) for name in components)

    rows = {}
    placed_pads = set()
    for edge in EDGES:
        rows[edge] = []
        previous = None
        for slot, name in enumerate(ring[edge]):
            instance = "u_pad_" + name.replace("[", "_").replace("]", "")
            where = f"{edge} slot {slot}"
            component = components.get(instance)
            if component is None:
                errors.append(f"pad {instance} ({name}, {where}) is not in the DEF")
                continue
            placed_pads.add(instance)
            master = component["master"]
            if not is_pad(master):
                errors.append(f"{instance} ({where}) is a {master}, not a pad cell of the LEF")
                continue
            if component["place"] is None:
                errors.append(f"pad {instance} ({where}) is not placed")
                continue
            if macros[master]["size"] is None:
                errors.append(f"the LEF gives no size for {master}")
                continue

            pad_centre = centre(component, macros)
            found_edge = nearest_edge(pad_centre, design["die"])
            if found_edge != edge:
                errors.append(f"pad {instance} belongs on the {edge} edge and is placed on the {found_edge} edge")
            along = pad_centre[0] if edge in ("north", "south") else pad_centre[1]
            if previous is not None and along <= previous:
                errors.append(f"pad {instance} ({where}) is out of the ring order along the {edge} edge")
            previous = along

            bond_centre = None
            bond = BOND_PREFIX + instance
            if has_bond_pads:
                if bond not in components or components[bond]["place"] is None:
                    errors.append(f"pad {instance} ({where}) has no placed bond pad {bond}")
                elif components[bond]["master"] not in macros or macros[components[bond]["master"]]["size"] is None:
                    errors.append(f"the LEF gives no size for the bond pad {components[bond]['master']}")
                else:
                    bond_centre = centre(components[bond], macros)

            if master in SUPPLY_NETS:
                net = SUPPLY_NETS[master]
                ports = port_of_net.get(net, [])
                if not ports:
                    errors.append(f"supply pad {instance} ({where}) brings {net}, which is no port of the DEF")
                    continue
                if has_bond_pads and net_of_pin.get((bond, "pad")) not in (None, net):
                    errors.append(f"bond pad {bond} is on {net_of_pin[(bond, 'pad')]}, its pad cell {master} brings {net}")
                use = design["pins"][ports[0]]["use"]
                rows[edge].append((slot, instance, master, net, use.lower(), pad_centre, bond_centre))
                continue

            net = net_of_pin.get((instance, "pad"))
            ports = port_of_net.get(net, []) if net else []
            if len(ports) != 1:
                errors.append(f"pad {instance} ({where}) reaches {len(ports)} ports instead of one")
                continue
            port = ports[0]
            if port != name:
                errors.append(f"pad {instance} ({where}) carries port {port}, the ring script puts {name} there")
            direction = design["pins"][port]["direction"]
            pad_class = macros[master]["class"].split()[-1]
            if pad_class != direction:
                errors.append(f"port {port} is {direction or 'without direction'} on a {master} pad")
            if has_bond_pads and (bond, "pad") not in net_pins.get(net, []):
                errors.append(f"bond pad {bond} is not on the net of port {port}")
            short = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction, direction.lower())
            rows[edge].append((slot, instance, master, port, short, pad_centre, bond_centre))

    # Pads outside the ring order
    for name, component in sorted(components.items()):
        if is_pad(component["master"]) and name not in placed_pads:
            errors.append(f"pad {name} of the DEF has no slot in the ring script")

    # Ports without a pad
    padded = {row[3] for edge in EDGES for row in rows[edge]}
    for pin, fields in sorted(design["pins"].items()):
        if fields["use"] in ("POWER", "GROUND"):
            if fields["net"] not in padded:
                errors.append(f"supply port {pin} has no supply pad")
        elif pin not in padded:
            pads = [instance for instance, pin_name in net_pins.get(fields["net"], [])
                    if pin_name == "pad" and instance in components and is_pad(components[instance]["master"])]
            if not pads:
                errors.append(f"port {pin} has no pad")

    if errors:
        raise PinoutError("\n".join(errors))
    return rows, has_bond_pads


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(title, header, body):
    columns = list(zip(*([header] + body)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in body] + [rule]


def relative(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(CHIP_DIR))
    except ValueError:
        return str(path)


def write_pinout(rows, has_bond_pads, design, def_path, out_path):
    def_name = relative(def_path)
    command = "make pinout"
    if os.path.abspath(def_path) != str(DEFAULT_DEF):
        command += f" PINOUT_DEF={def_name}"
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    all_rows = [row for edge in EDGES for row in rows[edge]]
    supply = [row for row in all_rows if row[4] in ("power", "ground")]
    per_edge = {len(rows[edge]) for edge in EDGES}
    per_edge_text = f"{per_edge.pop()} on each edge" if len(per_edge) == 1 else "on four edges"

    lines = [
        f".. Generated by '{command}' (scripts/pinout.py) from {def_name}. Do not edit.",
        ".. ----------------------------------------------------------------------------",
        ".. pinout.rst : pinout of the chip by pad",
        ".. ----------------------------------------------------------------------------",
        "",
        "==================",
        "Bushbuck-CM pinout",
        "==================",
        "",
    ]
    text = (
        f"The die is {die_width:,.0f} x {die_height:,.0f} um. It holds {len(all_rows)} pads, "
        f"{per_edge_text}, of which {len(all_rows) - len(supply)} carry signals and {len(supply)} "
        "supplies. The tables give the pads of each edge by slot. Slots are counted from 0 at the "
        "west end of the north and south edges and at the south end of the east and west edges. "
        "Coordinates are in um from the south-west corner of the die and give the centre of the "
        + ("pad cell and of its bond pad. " if has_bond_pads else "pad cell. ")
        + "The ports are described in \"Bushbuck-CM interface\", section 1, and the supplies in "
        "\"Bushbuck-CM integration notes\", section 1."
    )
    lines += textwrap.wrap(text, width=90) + [""]

    header = ["Slot", "Pad instance", "Cell", "Port or net", "Dir", "Pad x", "Pad y"]
    if has_bond_pads:
        header += ["Bond pad x", "Bond pad y"]
    for number, edge in enumerate(EDGES, start=1):
        title = f"{number}. {edge.capitalize()} edge"
        lines += [title, "=" * len(title), ""]
        lines += [f"The {edge} edge holds the pads below, from {EDGE_ORDER[edge]}.", ""]
        body = []
        for slot, instance, master, port, direction, pad_centre, bond_centre in rows[edge]:
            cells = [str(slot), f"``{instance}``", f"``{master}``", f"``{port}``", direction,
                     f"{pad_centre[0]:.1f}", f"{pad_centre[1]:.1f}"]
            if has_bond_pads:
                cells += [f"{bond_centre[0]:.1f}", f"{bond_centre[1]:.1f}"]
            body.append(cells)
        lines += table(f"{edge.capitalize()} edge pads", header, body) + [""]

    try:
        Path(out_path).write_text("\n".join(lines))
    except OSError as error:
        raise PinoutError(f"cannot write {out_path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Pinout by pad from the layout DEF.")
    parser.add_argument("--def", dest="def_path", default=str(DEFAULT_DEF), help="placed or final DEF")
    parser.add_argument("--ring", default=str(DEFAULT_RING), help="pad ring script with the pad order")
    parser.add_argument("--lef", action="append", help="pad and bond pad LEF, repeatable")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="reStructuredText output")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef or DEFAULT_LEFS)
        ring = read_ring(args.ring)
        design = read_def(args.def_path)
        rows, has_bond_pads = build_pinout(design, macros, ring)
        write_pinout(rows, has_bond_pads, design, args.def_path, args.out)
    except PinoutError as error:
        for line in str(error).splitlines():
            print(f"pinout: ERROR {line}", file=sys.stderr)
        print(f"pinout: FAIL, {args.out} not written", file=sys.stderr)
        return 1

    count = sum(len(rows[edge]) for edge in EDGES)
    print(f"pinout: {count} pads from {relative(args.def_path)} written to {relative(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
