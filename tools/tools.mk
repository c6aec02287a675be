# ----------------------------------------------------------------------------
# tools.mk : how synthesis, layout, simulation and equivalence are called
# ----------------------------------------------------------------------------

TOOLS_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN        ?= gatesyn
LAYPNR         ?= $(shell command -v laypnr)
POPPY          ?= poppy
EQCHECK        ?= eqcheck

# Synthesis
# The script reads its inputs from the SYNTH_* variables of the caller.
SYNTH_EFFORT   ?= medium
SYNTH_RUN       = $(GATESYN) $(TOOLS_DIR)/synth.tcl
SYNTH_SUMMARY   = grep "FLOW-040"

# Layout
# The flow runs every OpenROAD step in the layout tool, which reads the same
# commands. Its databases are its own, so stages hand over DEF to other tools.
PNR_EXE         = $(LAYPNR)
PNR_RUN         = $(LAYPNR) -exit

# Sourced by every timing session of the layout tool after its constraints
export PNR_TIMER_TCL = $(TOOLS_DIR)/timer.tcl

# Equivalence
include $(TOOLS_DIR)/eqcheck.mk

# Four-state simulation after reset
include $(TOOLS_DIR)/xcheck.mk

# Testbench runs with the hand-over check
include $(TOOLS_DIR)/handover.mk

# Two-state gate simulation from Verilator's options (scan flush)
SIM_VERILATE    = $(POPPY) verilate

# RTL simulation of the workload with a value dump of every register, for
# the register bank activity (flow/power.mk)
BANK_SIM        = $(POPPY) sim --top cm_tb --timescale 1ns/1ps --cache $(BANK_DIR)/cache -DFUNCTIONAL \
                  -vcd $(BANK_VCD) +vcd_arrays $(XCHECK_MODELS)
