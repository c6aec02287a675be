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
DEFAULT_DEF = CHIP_DIR / "build/flow/final/cm_chip.def"
DEFAULT_RING = CHIP_DIR / "flow/pad_ring.tcl"
DEFAULT_RTL = CHIP_DIR / "rtl/cm_chip.sv"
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
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# Supply pad cells have no pad pin, so the net they bring in is known only
# from the cell. The bond pad's special net is checked against it.
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Scan ports of the interface, section 1: chain k runs from dbus_d[k] to
# cand_d[k] while test_mode is 1.
SCAN_INPUTS = [f"dbus_d[{k}]" for k in range(8)]
SCAN_OUTPUTS = [f"cand_d[{k}]" for k in range(8)]
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"

# Roles in test mode that the DEF cannot show, from the interface and the
# design plan, section 2.2
TEST_ROLES = {
    "clk_core": "clock of every register",
    "rst_n": "resets every register directly",
    "clk_out": "forwards clk_core",
}

# Clock inputs that reach only the functional side of the test clock
# multiplexers, which the DEF confirms
UNUSED_IN_TEST = ["dbus_clk", "tbus_clk", "spi_sclk"]

REPEATER = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf|inv|clkinv)\w*")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "p2c")
MUX = re.compile(r"^sg13g2_mux2_\d+$")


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


def read_rtl_ports(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PinoutError(f"cannot read the RTL {path}: {error.strerror}")
    header = re.search(r"\bmodule\s+cm_chip\s*\((.*?)\);", text, re.S)
    if header is None:
        raise PinoutError(f"{path} has no module cm_chip")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", line)
        if match is None:
            raise PinoutError(f"{path}: unreadable port '{line}'")
        direction, high, low, name = match.groups()
        short = {"input": "in", "output": "out", "inout": "inout"}[direction]
        if high is None:
            ports[name] = short
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = short
    return ports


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
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.net_pins = {}
        self.pin_net = {}
        for section in ("nets", "special_nets"):
            for net, pairs in design[section].items():
                self.net_pins.setdefault(net, []).extend(pairs)
                for instance, pin in pairs:
                    if instance not in ("*", "PIN"):
                        self.pin_net[(instance, pin)] = net

    def master(self, instance):
        return self.components[instance]["master"]

    def loads(self, net, parity=0, depth=0):
        """Cell pins that a net reaches through repeaters, with the number of
        inversions on the way (0 or 1)."""
        reached = []
        for instance, pin in self.net_pins.get(net, []):
            if instance in ("*", "PIN") or instance not in self.components or pin in OUTPUT_PINS:
                continue
            master = self.master(instance)
            if master.startswith("sg13g2_antenna"):
                continue
            repeater = REPEATER.match(master)
            if repeater and pin == "A":
                inverting = "inv" in repeater.group(1)
                output = self.pin_net.get((instance, "Y" if inverting else "X"))
                if output is not None and depth < 64:
                    reached += self.loads(output, parity ^ inverting, depth + 1)
            elif not repeater:
                reached.append((instance, pin, parity))
        return reached

    def source(self, net):
        """Driver of a net, followed back through repeaters, with its parity."""
        parity = 0
        for _ in range(64):
            drivers = [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                       if instance not in ("*", "PIN") and instance in self.components
                       and pin in OUTPUT_PINS]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            repeater = REPEATER.match(self.master(instance))
            if not repeater:
                return instance, pin, parity
            parity ^= "inv" in repeater.group(1)
            net = self.pin_net.get((instance, "A"))
            if net is None:
                return None
        return None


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


def pad_name(instance):
    return re.sub(r"_(\d+)$", r"[\1]", instance[len("u_pad_"):])


def build_pinout(design, macros, ring, rtl_ports):
    errors = []
    components = design["components"]

    def is_pad(master):
        lef = macros.get(master)
        return lef is not None and lef["class"].startswith("PAD") and lef["class"] != "PAD SPACER"

    # Port nets may be written as special nets, so both sections are searched.
    netlist = Netlist(design)
    port_of_net = {}
    for pin, fields in design["pins"].items():
        port_of_net.setdefault(fields["net"], []).append(pin)

    # Pads by edge, in the order of their centres along it
    by_edge = {edge: [] for edge in EDGES}
    for instance, component in sorted(components.items()):
        master = component["master"]
        if not is_pad(master):
            continue
        if component["place"] is None:
            errors.append(f"pad {instance} is not placed")
            continue
        if macros[master]["size"] is None:
            errors.append(f"the LEF gives no size for {master}")
            continue
        pad_centre = centre(component, macros)
        edge = nearest_edge(pad_centre, design["die"])
        along = pad_centre[0] if edge in ("north", "south") else pad_centre[1]
        by_edge[edge].append((along, instance, pad_centre))

    rows = []
    for edge in EDGES:
        pads = sorted(by_edge[edge])
        names = [pad_name(instance) for _, instance, _ in pads]
        for name in ring[edge]:
            if name not in names:
                errors.append(f"pad {name} of the ring script's {edge} edge is not on that edge")
        for name in names:
            if name not in ring[edge]:
                errors.append(f"pad {name} on the {edge} edge has no slot there in the ring script")
        if sorted(names) == sorted(ring[edge]) and names != ring[edge]:
            slot = next(index for index, (found, planned) in enumerate(zip(names, ring[edge])) if found != planned)
            errors.append(f"the {edge} edge holds {names[slot]} in slot {slot}, "
                          f"where the ring script puts {ring[edge][slot]}")
        for slot, (_, instance, pad_centre) in enumerate(pads):
            where = f"{edge} slot {slot}"
            component = components[instance]
            master = component["master"]

            bond = BOND_PREFIX + instance
            bond_centre = None
            if bond not in components or components[bond]["place"] is None:
                errors.append(f"pad {instance} ({where}) has no placed bond pad {bond}")
            elif macros.get(components[bond]["master"], {}).get("size") is None:
                errors.append(f"the LEF gives no size for the bond pad {components[bond]['master']}")
            else:
                bond_centre = centre(components[bond], macros)
                axis = 0 if edge in ("north", "south") else 1
                if nearest_edge(bond_centre, design["die"]) != edge or \
                        abs(bond_centre[axis] - pad_centre[axis]) > 1.0:
                    errors.append(f"bond pad {bond} does not face its pad cell ({where})")

            row = {
                "edge": edge, "slot": slot, "instance": instance, "master": master,
                "orientation": component["place"][2], "bond": bond_centre, "role": "",
            }

            if master in SUPPLY_NETS:
                net = SUPPLY_NETS[master]
                ports = port_of_net.get(net, [])
                if not ports:
                    errors.append(f"supply pad {instance} ({where}) brings {net}, which is no port of the DEF")
                    continue
                if netlist.pin_net.get((bond, "pad")) not in (None, net):
                    errors.append(f"bond pad {bond} is on {netlist.pin_net[(bond, 'pad')]}, "
                                  f"its pad cell {master} brings {net}")
                row.update(name=net, direction=design["pins"][ports[0]]["use"].lower(), drive="", supply=True)
                rows.append(row)
                continue

            net = netlist.pin_net.get((instance, "pad"))
            ports = port_of_net.get(net, []) if net else []
            if len(ports) != 1:
                errors.append(f"pad {instance} ({where}) reaches {len(ports)} ports instead of one")
                continue
            port = ports[0]
            if port != pad_name(instance):
                errors.append(f"pad {instance} ({where}) carries port {port}")
            direction = design["pins"][port]["direction"]
            pad_class = macros[master]["class"].split()[-1]
            if pad_class != direction:
                errors.append(f"port {port} is {direction or 'without direction'} on a {master} pad")
            short = DIRECTIONS.get(direction, direction.lower())
            if rtl_ports.get(port) != short:
                errors.append(f"port {port} is {short} in the DEF and {rtl_ports.get(port, 'absent')} in the RTL")
            if (bond, "pad") not in netlist.net_pins.get(net, []):
                errors.append(f"bond pad {bond} is not on the net of port {port}")
            drive = re.search(r"(\d+)mA", master)
            if short != "in" and drive is None:
                errors.append(f"the drive of output pad cell {master} is not known")
            row.update(name=port, direction=short, drive=f"{drive.group(1)} mA" if drive else "", supply=False)
            rows.append(row)

    # Ports without a pad
    padded = {row["name"] for row in rows}
    for pin, fields in sorted(design["pins"].items()):
        if pin not in padded and fields["net"] not in padded:
            errors.append(f"port {pin} has no pad")
    for port in sorted(set(rtl_ports) - set(design["pins"])):
        errors.append(f"port {port} of the RTL is not in the DEF")

    if errors:
        raise PinoutError("\n".join(errors))
    return rows, netlist


# ----------------------------------------------------------------------------
# Scan and test mode
# ----------------------------------------------------------------------------

def trace_test(rows, netlist):
    errors = []
    pad_of = {row["name"]: row for row in rows if not row["supply"]}
    for name in SCAN_INPUTS + SCAN_OUTPUTS + [SCAN_ENABLE, TEST_MODE] + list(TEST_ROLES) + UNUSED_IN_TEST:
        if name not in pad_of:
            raise PinoutError(f"test port {name} has no pad")

    def core_net(name, pin):
        net = netlist.pin_net.get((pad_of[name]["instance"], pin))
        if net is None:
            raise PinoutError(f"pad of {name} has no {pin} net")
        return net

    # Multiplexers that test_mode selects, with the input it picks in test mode
    test_muxes = {}
    for instance, pin, parity in netlist.loads(core_net(TEST_MODE, "p2c")):
        if pin == "S" and MUX.match(netlist.master(instance)):
            test_muxes[instance] = "A0" if parity else "A1"

    # Scan flops (those with a scan data pin), and the scan flops and clock
    # gates that scan_en reaches through their test enable
    scan_flops = {instance for (instance, pin) in netlist.pin_net if pin == "SCD"}
    test_enabled = {instance for (instance, pin) in netlist.pin_net if pin == "SCE"}
    enabled = {instance for instance, pin, _ in netlist.loads(core_net(SCAN_ENABLE, "p2c")) if pin == "SCE"}
    if not scan_flops:
        raise PinoutError("the DEF holds no scan flop")
    if enabled != test_enabled:
        errors.append(f"scan_en reaches {len(enabled)} of the {len(test_enabled)} test enable pins")

    # Each chain from its scan input through the scan data pins to the test
    # multiplexer ahead of its scan output pad
    chains = []
    for chain, (scan_in, scan_out) in enumerate(zip(SCAN_INPUTS, SCAN_OUTPUTS)):
        driver = netlist.source(core_net(scan_out, "c2p"))
        if driver is None or driver[0] not in test_muxes:
            errors.append(f"{scan_out} is not driven by a multiplexer that test_mode selects")
            continue
        end = (driver[0], test_muxes[driver[0]])
        heads = [instance for instance, pin, _ in netlist.loads(core_net(scan_in, "p2c")) if pin == "SCD"]
        if len(heads) != 1:
            errors.append(f"{scan_in} reaches {len(heads)} scan data pins instead of one")
            continue
        flop = heads[0]
        seen = set()
        while True:
            if flop in seen:
                errors.append(f"chain {chain} from {scan_in} closes on itself")
                break
            seen.add(flop)
            outputs = [netlist.pin_net[(flop, pin)] for pin in ("Q", "Q_N") if (flop, pin) in netlist.pin_net]
            steps = []
            for net in outputs:
                for instance, pin, _ in netlist.loads(net):
                    if pin == "SCD" or (instance, pin) == end:
                        steps.append((instance, pin))
            if len(steps) != 1:
                errors.append(f"chain {chain} from {scan_in} has {len(steps)} next steps after "
                              f"{flop.replace(chr(92), '')}")
                break
            if steps[0] == end:
                chains.append((chain, scan_in, scan_out, len(seen)))
                break
            flop = steps[0][0]
    if errors:
        raise PinoutError("\n".join(errors))
    in_chains = sum(length for *_, length in chains)
    if in_chains != len(scan_flops):
        raise PinoutError(f"the chains hold {in_chains} of the {len(scan_flops)} scan flops")

    # Clock inputs that only the functional side of a test multiplexer takes
    for name in UNUSED_IN_TEST:
        for instance, pin, _ in netlist.loads(core_net(name, "p2c")):
            if instance not in test_muxes or pin in ("S", test_muxes[instance]):
                raise PinoutError(f"{name} reaches {instance.replace(chr(92), '')}/{pin}, "
                                  "which test mode uses")

    roles = dict(TEST_ROLES)
    for chain, scan_in, scan_out, _ in chains:
        roles[scan_in] = f"scan in, chain {chain}"
        roles[scan_out] = f"scan out, chain {chain}"
    roles[SCAN_ENABLE] = "scan shift enable"
    roles[TEST_MODE] = "test mode when 1"
    for name in UNUSED_IN_TEST:
        roles[name] = "not used"
    for row in rows:
        row["role"] = roles.get(row["name"], "") if not row["supply"] else ""
    return chains, len(scan_flops), len(test_muxes), len(test_enabled - scan_flops)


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


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""]


def paragraph(text):
    return textwrap.wrap(text, width=90) + [""]


def relative(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(CHIP_DIR))
    except ValueError:
        return str(path)


def write_pinout(rows, chains, scan_flops, test_muxes, clock_gates, design, out_path):
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    supply = [row for row in rows if row["supply"]]
    counts = {len([row for row in rows if row["edge"] == edge]) for edge in EDGES}
    per_edge = f"{counts.pop()} on each edge" if len(counts) == 1 else "on four edges"

    # The header names no path or date, so that a rebuild of the same layout
    # gives the same file.
    lines = [
        ".. Generated by 'make pinout' (scripts/pinout.py) from the final DEF. Do not edit.",
        ".. ----------------------------------------------------------------------------",
        ".. pinout.rst : pinout of the chip by pad",
        ".. ----------------------------------------------------------------------------",
        "",
        "==================",
        "Bushbuck-CM pinout",
        "==================",
        "",
    ]
    lines += paragraph(
        f"The die is {die_width:,.0f} x {die_height:,.0f} um and holds {len(rows)} pads, "
        f"{per_edge}, of which {len(rows) - len(supply)} carry signals and {len(supply)} supplies. "
        "Every pad cell has a bond pad outside it, toward the die edge, which is the bonding "
        "target. The pads, their cells and bond pads, their nets and the scan chains are read "
        "from the routed DEF, and the port directions are checked against the RTL. The ports are "
        "described in \"Bushbuck-CM interface\", section 1, and the supplies, board loads and "
        "test mode in \"Bushbuck-CM integration notes\".")

    lines += section(1, "Edges")
    lines += paragraph(
        "Slots are counted from 0 along each edge in the direction given below. Coordinates "
        "are in um from the south-west corner of the die.")
    body = []
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        orientations = sorted({row["orientation"] for row in on_edge})
        body.append([edge.capitalize(), str(len(on_edge)),
                     str(len([row for row in on_edge if not row["supply"]])),
                     str(len([row for row in on_edge if row["supply"]])),
                     EDGE_ORDER[edge], ", ".join(orientations)])
    lines += table("Edges", ["Edge", "Pads", "Signal", "Supply", "Slot order", "Pad cell orientation"],
                   body) + [""]

    lines += section(2, "Pads")
    lines += paragraph(
        "Every pad is listed below by edge and slot, with the centre of its bond pad. Drive is "
        "the output current of the pad cell. Test mode gives the pad's role while ``test_mode`` is 1, "
        "and a dash where the pad has none.")
    header = ["Edge", "Slot", "Signal or rail", "Dir", "Drive", "Pad cell", "Pad instance",
              "Bond pad x", "Bond pad y", "Test mode"]
    body = []
    for row in rows:
        body.append([row["edge"].capitalize(), str(row["slot"]), f"``{row['name']}``", row["direction"],
                     row["drive"] or "-", f"``{row['master']}``", f"``{row['instance']}``",
                     f"{row['bond'][0]:.1f}", f"{row['bond'][1]:.1f}", row["role"] or "-"])
    lines += table("Pads", header, body) + [""]

    lines += section(3, "Supply pads")
    lines += paragraph("The supply pads of each rail are listed below by edge and slot.")
    body = []
    for net in sorted({row["name"] for row in supply}, key=lambda name: list(SUPPLY_NETS.values()).index(name)):
        pads = [row for row in supply if row["name"] == net]
        body.append([f"``{net}``", pads[0]["direction"], f"``{pads[0]['master']}``", str(len(pads)),
                     ", ".join(f"{row['edge']} {row['slot']}" for row in pads)])
    lines += table("Supply pads", ["Rail", "Use", "Pad cell", "Pads", "Slots"], body) + [""]

    lines += section(4, "Scan chains")
    lines += paragraph(
        "Each chain below is traced in the DEF from its scan input pad through the scan data "
        "pins of its flops, past buffers and delay cells, to the multiplexer ahead of its scan "
        f"output pad. The chains hold all {scan_flops:,} scan flops of the DEF, and ``scan_en`` "
        f"reaches the scan enable of every one and the test enable of each of the {clock_gates} "
        f"clock gates. ``test_mode`` selects {test_muxes} multiplexers, the scan outputs among them.")
    body = [[str(chain), f"``{scan_in}``", f"``{scan_out}``", str(length)]
            for chain, scan_in, scan_out, length in chains]
    lines += table("Scan chains", ["Chain", "Scan in", "Scan out", "Flops"], body)

    try:
        Path(out_path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise PinoutError(f"cannot write {out_path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Pinout by pad from the layout DEF.")
    parser.add_argument("--def", dest="def_path", default=str(DEFAULT_DEF), help="routed DEF")
    parser.add_argument("--ring", default=str(DEFAULT_RING), help="pad ring script with the pad order")
    parser.add_argument("--rtl", default=str(DEFAULT_RTL), help="chip top with the port directions")
    parser.add_argument("--lef", action="append", help="pad and bond pad LEF, repeatable")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="reStructuredText output")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef or DEFAULT_LEFS)
        ring = read_ring(args.ring)
        rtl_ports = read_rtl_ports(args.rtl)
        design = read_def(args.def_path)
        rows, netlist = build_pinout(design, macros, ring, rtl_ports)
        chains, scan_flops, test_muxes, clock_gates = trace_test(rows, netlist)
        write_pinout(rows, chains, scan_flops, test_muxes, clock_gates, design, args.out)
    except PinoutError as error:
        for line in str(error).splitlines():
            print(f"pinout: ERROR {line}", file=sys.stderr)
        print(f"pinout: FAIL, {args.out} not written", file=sys.stderr)
        return 1

    print(f"pinout: {len(rows)} pads and {len(chains)} scan chains from {relative(args.def_path)} "
          f"written to {relative(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
