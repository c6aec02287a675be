# ----------------------------------------------------------------------------
# power.mk : power breakdown and register bank activity
# ----------------------------------------------------------------------------

POWER_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_RUN      ?= build/signoff/cm_chip
POWER_DIR      ?= $(POWER_ROOT)/build/power
POWER_LIBS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: power-breakdown bank-activity

# ----------------------------------------------------------------------------
# Breakdown of a sign-off run
# ----------------------------------------------------------------------------

# The sign-off database is OpenROAD's own, so the open OpenROAD reads it for
# the clock trace and the second power run.
power-breakdown:
	mkdir -p $(POWER_DIR)
	cd $(POWER_DIR) && POWER_RUN=$(abspath $(POWER_RUN)) POWER_LIBS="$(POWER_LIBS)" \
	  POWER_TABLE=$(POWER_DIR)/pins.tsv \
	  $(PINNED) openroad -no_splash -no_init -threads 1 -exit $(POWER_ROOT)/scripts/power_pins.tcl \
	  > $(POWER_DIR)/pins.log 2>&1 || (tail -20 $(POWER_DIR)/pins.log; exit 1)
	grep -q "POWER PINS DONE" $(POWER_DIR)/pins.log
	$(PYTHON) $(POWER_ROOT)/scripts/power_breakdown.py --run $(abspath $(POWER_RUN)) \
	  --pins $(POWER_DIR)/pins.tsv --registers $(POWER_DIR)/registers.tsv > $(POWER_DIR)/breakdown.rst
	cat $(POWER_DIR)/breakdown.rst

# ----------------------------------------------------------------------------
# Register banks on the workload run
# ----------------------------------------------------------------------------

BANK_SRC       ?= $(POWER_ROOT)
BANK_DIR       ?= $(POWER_DIR)/banks
BANK_REGISTERS ?= $(POWER_DIR)/registers.tsv
BANK_VCD        = $(BANK_DIR)/workload.vcd

# The saving column needs the register table of a breakdown of the same
# release, and is left out without one.
bank-activity:
	mkdir -p $(BANK_DIR)
	$(PINNED) $(PYTHON) $(POWER_ROOT)/scripts/bank_activity.py --src $(abspath $(BANK_SRC)) \
	  --vcd $(BANK_VCD) --simulator "$(BANK_SIM)" \
	  $(if $(wildcard $(BANK_REGISTERS)),--registers $(BANK_REGISTERS)) > $(BANK_DIR)/banks.rst
	cat $(BANK_DIR)/banks.rst
