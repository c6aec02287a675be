#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : scan shift simulation of a gate netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SCRIPT_DIR = Path(__file__).resolve().parent
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL_LIBS = ["sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
SRAM_MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} ended with {result.returncode}, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True,
                    help="command that builds a simulation from Verilator's options")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
netlist = Path(args.netlist).resolve()
text = netlist.read_text()

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Cells come from the kit's Liberty functions. The SRAMs are empty shells:
# shifting never reads them, and their outputs read 0.
reads = [f"read_liberty -ignore_miss_func {PLATFORM_LIB / lib}" for lib in CELL_LIBS]
reads += [f"read_liberty -lib {SRAM_LIB / (macro + '_typ_1p20V_25C.lib')}" for macro in SRAM_MACROS]
run(["yosys", "-q", "-p", "; ".join(reads) + f"; write_verilog -noattr {work / 'cells.v'}"
     + f"; write_verilog -noattr -blackboxes {work / 'srams.v'}"], work / "cells.log")

# Pad-ring cells that have no Liberty at all (corners, fillers, bond pads)
# get shells too. A cell that has Liberty but no model is an error.
GATE_MODEL = SCRIPT_DIR / "scan_flush_gate.v"
defined = set()
for model in (work / "cells.v", work / "srams.v", GATE_MODEL):
    defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
liberty_cells = set()
for lib in [PLATFORM_LIB / lib for lib in CELL_LIBS]:
    liberty_cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", lib.read_text(), re.M))
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
shells = {}
for match in instance.finditer(text):
    module = match.group(1)
    if module in defined or module in ("module", "input", "output", "wire", "assign"):
        continue
    if module in liberty_cells:
        fail(f"{module} has Liberty but no model in {work / 'cells.v'}")
    ports = re.findall(r"\.(\w+)\s*\(\s*[^{(),]*\)", match.group(3))
    if re.search(r"\.\w+\s*\(\s*\{", match.group(3)):
        fail(f"{module} has a bus port and no model")
    shells.setdefault(module, set()).update(ports)
with open(work / "shells.v", "w") as output:
    for module, ports in sorted(shells.items()):
        names = sorted(ports)
        output.write(f"module {module}({', '.join(names)});\n")
        for name in names:
            output.write(f"  input {name};\n")
        output.write("endmodule\n")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
if scan_flops == 0:
    fail(f"no scan flops in {netlist}")
longest = -(-scan_flops // CHAINS)
cycles = longest + 2 * args.margin

build = work / "obj_dir"
run(shlex.split(args.simulator) + ["--binary", "--timing", "--top-module", "scan_flush_tb",
     "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
     "--x-assign", "unique", "--x-initial", "unique",
     "-j", str(args.threads), "--build-jobs", str(args.threads), "-CFLAGS", "-O1",
     "-Mdir", str(build), f"-GCYCLES={cycles}", f"-GSEED={args.seed}",
     str(work / "cells.v"), str(work / "srams.v"), str(GATE_MODEL), str(work / "shells.v"), str(netlist),
     str(SCRIPT_DIR / "scan_flush_tb.sv")],
    work / "verilate.log")
run([str(build / "Vscan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
    work / "shift.log")

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Chain k must return the bits given at dbus_d[k] on cand_d[k], each one
# after exactly as many cycles as the chain holds flops.
scan_in = []
scan_out = []
for line in (work / "shift.log").read_text().splitlines():
    fields = line.split()
    if fields and fields[0] == "SHIFT":
        scan_in.append(int(fields[2], 16))
        scan_out.append(int(fields[3], 16))
if len(scan_in) != cycles:
    fail(f"{len(scan_in)} of {cycles} shift cycles in {work / 'shift.log'}")

lengths = []
for chain in range(CHAINS):
    sent = [(value >> chain) & 1 for value in scan_in]
    seen = [(value >> chain) & 1 for value in scan_out]
    matches = [delay for delay in range(1, cycles - args.margin + 1)
               if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, cycles))]
    if len(matches) != 1:
        wrong = min(sum(seen[cycle] != sent[cycle - delay] for cycle in range(delay, cycles))
                    for delay in range(1, cycles - args.margin + 1))
        fail(f"chain {chain} (dbus_d[{chain}] to cand_d[{chain}]) returns no shifted copy of its "
             f"input: at best {wrong} of {cycles - longest} bits wrong")
    lengths.append(matches[0])
    print(f"scan_flush: chain {chain}  {matches[0]} flops, {cycles - matches[0]} bits compared")

if sum(lengths) != scan_flops:
    fail(f"the chains hold {sum(lengths)} flops, the netlist {scan_flops}")
if max(lengths) - min(lengths) > 1:
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
print(f"scan_flush: PASS {CHAINS} chains, {scan_flops} scan flops, {cycles} cycles at 50 ns")
