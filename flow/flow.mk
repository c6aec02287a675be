# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout through global placement
# ----------------------------------------------------------------------------

CHIP_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD     ?= $(CHIP_DIR)/build/flow
NUM_CORES      ?= 8
CPU_SET        ?= 0-7
PINNED          = taskset -c $(CPU_SET)

config_value    = $(shell sed -n 's/^export $(1) *= *//p' $(CHIP_DIR)/flow/config.mk)

PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR_IHP     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS      = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
                   RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES      ?= $(wildcard $(CHIP_DIR)/rtl/*.sv)
SDC_FILE       ?= $(CHIP_DIR)/constraints/cm_chip_flow.sdc
SYNTH_DIR       = $(FLOW_BUILD)/synth
SYNTH_NETLIST   = $(SYNTH_DIR)/cm_chip.v

synth_env = SYNTH_THREADS=$(NUM_CORES) \
  SYNTH_TOP=cm_chip \
  SYNTH_RTL="$(RTL_FILES)" \
  SYNTH_SDC="$(SDC_FILE)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) \
  SYNTH_DONT_USE="$(call config_value,DONT_USE_CELLS)" \
  SYNTH_LIBS="$(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lib/$(m)_slow_1p08V_125C.lib)" \
  SYNTH_LEFS="$(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef \
    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lef/$(m).lef)"

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) $(CHIP_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(synth_env) $(PINNED) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ORFS_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/cm_chip/base
ORFS_LOGS       = $(FLOW_BUILD)/logs/ihp-sg13g2/cm_chip/base
PLACE_DIR       = $(FLOW_BUILD)/place
PLACED_DEF      = $(PLACE_DIR)/cm_chip.def
PLACED_IMAGE    = $(PLACE_DIR)/cm_chip.png
LAYOUT_LEFS     = $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef $(PLATFORM_DIR_IHP)/lef/bondpad_70x70.lef \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lef/$(m).lef)

orfs = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_DIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  SDC_FILE=$(SDC_FILE)

.PHONY: floorplan place picture congestion check-floorplan

floorplan: $(SYNTH_NETLIST)
	$(orfs) floorplan

place: $(PLACED_DEF)

STAGE_SCRIPTS   = $(addprefix $(CHIP_DIR)/flow/,config.mk pad_ring.tcl macro_place.tcl rows.tcl pdn.tcl)

$(PLACED_DEF): $(SYNTH_NETLIST) $(STAGE_SCRIPTS)
	$(orfs) place
	mkdir -p $(PLACE_DIR)
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_DEF=$@ \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/write_def.tcl > $(PLACE_DIR)/write_def.log 2>&1

# Global route of the placed design, for its overflow and hot spots
congestion: $(PLACED_DEF)
	rm -f $(PLACE_DIR)/congestion.rpt
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  CONGESTION_REPORT=$(PLACE_DIR)/congestion.rpt ROUTE_GUIDES=$(PLACE_DIR)/route.guide \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/global_route.tcl > $(PLACE_DIR)/global_route.log 2>&1
	grep -A12 "Final congestion report" $(PLACE_DIR)/global_route.log

# The layout tool draws no picture, so the open OpenROAD renders the DEF.
picture: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF)
	LEF_FILES="$(LAYOUT_LEFS)" \
	  PLACED_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/save_image.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@

check-floorplan: $(PLACED_DEF)
	FLOOR_DEF=$< FLOW_CONFIG=$(CHIP_DIR)/flow/config.mk \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/check_floorplan.tcl
