# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Bushbuck-CM chip
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF_CFG  := signoff/cm_chip.toml
PYTHON       ?= python3

-include tools/tools.mk
-include flow/flow.mk

.PHONY: help ci ci-function cases bench mutants early clean

help:
	@echo "make ci              checks run on every landing (see .ci/run)"
	@echo "make bench           sign-off function checks on the RTL"
	@echo "make synth | place   synthesis, flow through global placement"
	@echo "make early           sign-off constraint checks on the placed design"
	@echo "make die-size        die side by the ring and by 56% utilization"
	@echo "make signoff         full rebuild to GDS and sign-off (outside CI)"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j 8 --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------------------
# Constraints on the placed design
# ----------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

# The die is the larger of the 84-pad ring and the core that holds the scan
# netlist's cells and the SRAMs at 56% utilization.
DIE_LEFS      = $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef \
                $(PLATFORM_DIR_IHP)/lef/bondpad_70x70.lef \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lef/$(m).lef)

.PHONY: die-size

die-size: $(SCAN_NETLIST)
	$(PYTHON) scripts/die_size.py $(SCAN_NETLIST) $(DIE_LEFS)

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------

# The pinout is read from the DEF as it stands, without a rebuild of the
# layout. PINOUT_DEF=$(FINAL_DEF) takes it from the final layout.
PINOUT_DEF   ?= $(PLACED_DEF)

.PHONY: pinout

pinout:
	$(PYTHON) scripts/pinout.py --def $(PINOUT_DEF) --out doc/pinout.rst

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

ci: ci-function xcheck place check-floorplan scan-flush xcheck-netlist early eqcheck

clean:
	rm -rf $(BUILD)/*
