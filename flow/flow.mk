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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_SCRIPTS    = $(addprefix $(CHIP_DIR)/flow/,scan_replace.tcl scan_stitch.tcl)
SCAN_DIR        = $(FLOW_BUILD)/scan
SCAN_ODB       ?= $(ORFS_RESULTS)/3_place.odb
SCAN_NETLIST    = $(SCAN_DIR)/cm_chip.v

$(PLACED_DEF): $(SCAN_SCRIPTS)

.PHONY: scan-netlist scan-flush

scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(SCAN_ODB)
	mkdir -p $(SCAN_DIR)
	LAYOUT_ODB=$< NETLIST=$@ \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1

# Every chain shifts a known pattern from dbus_d to cand_d in test mode.
scan-flush: $(SCAN_NETLIST)
	$(PINNED) $(PYTHON) $(CHIP_DIR)/scripts/scan_flush.py --netlist $< --work $(SCAN_DIR)/flush \
	  --threads $(NUM_CORES) --simulator "$(SIM_VERILATE)"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_ODB         = $(ORFS_RESULTS)/4_cts.odb
CLOCK_DIR       = $(FLOW_BUILD)/clock
CLOCK_STAGE    ?= cts
CLOCK_SDC       = $(CHIP_DIR)/constraints/cm_chip_func.sdc

.PHONY: cts clock-report

cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_DEF) $(addprefix $(CHIP_DIR)/flow/,clock_roots.tcl clock_tree.tcl)
	$(orfs) do-cts

# Insertion delay and skew by domain, one corner a session. CLOCK_STAGE=final
# reads the routed database with its extracted parasitics.
clock_db_cts    = $(CTS_ODB)
clock_db_final  = $(ORFS_RESULTS)/6_final.odb
clock_spef_final = $(ORFS_RESULTS)/6_final.spef

clock-report: $(clock_db_$(CLOCK_STAGE))
	mkdir -p $(CLOCK_DIR)
	for corner in slow fast; do \
	  CLOCK_DB=$(clock_db_$(CLOCK_STAGE)) CLOCK_SPEF=$(clock_spef_$(CLOCK_STAGE)) \
	  CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner \
	  CLOCK_REPORT=$(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.rpt \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/clock_report.tcl \
	    > $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_DIR)/$(CLOCK_STAGE)_slow.rpt $(CLOCK_DIR)/$(CLOCK_STAGE)_fast.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

GRT_ODB         = $(ORFS_RESULTS)/5_1_grt.odb
ROUTE_ODB       = $(ORFS_RESULTS)/5_route.odb

.PHONY: grt route

grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) $(CHIP_DIR)/flow/route_layers.tcl
	$(orfs) do-grt

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(GRT_ODB)
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

FLOW_GDS        = $(ORFS_RESULTS)/6_final.gds
FINAL_DIR       = $(FLOW_BUILD)/final
FINAL_DEF       = $(FINAL_DIR)/cm_chip.def
FINAL_GDS       = $(FINAL_DIR)/cm_chip.gds
FINAL_IMAGE     = $(FINAL_DIR)/cm_chip.png
KLAYOUT_TECH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
klayout_env     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) QT_QPA_PLATFORM=offscreen

.PHONY: final final-picture

final: $(FINAL_GDS) $(FINAL_DEF)

# The flow's report step writes the DEF from the final database, and its
# stream step merges the cells, pads, bond pads and SRAMs into one GDS.
$(FLOW_GDS): $(ROUTE_ODB)
	$(orfs) do-finish do-gds

$(FINAL_DEF): $(FLOW_GDS)
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $@

# Seal ring, then metal and front-end fill, then pin shapes, in the top cell
$(FINAL_GDS): $(FLOW_GDS) $(CHIP_DIR)/flow/chip_fill.py
	mkdir -p $(FINAL_DIR)
	$(klayout_env) $(PINNED) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$< -rd output=$(FINAL_DIR)/sealed.gds \
	  -rd width=$(call config_value,DIE_SIDE) -rd height=$(call config_value,DIE_SIDE) \
	  > $(FINAL_DIR)/sealring.log 2>&1 || { tail -5 $(FINAL_DIR)/sealring.log; exit 1; }
	$(klayout_env) $(PINNED) klayout -n sg13g2 -zz -r $(CHIP_DIR)/flow/chip_fill.py \
	  -rd input=$(FINAL_DIR)/sealed.gds -rd output=$@ \
	  > $(FINAL_DIR)/fill.log 2>&1 || { tail -5 $(FINAL_DIR)/fill.log; exit 1; }
	rm -f $(FINAL_DIR)/sealed.gds

final-picture: $(FINAL_IMAGE)

$(FINAL_IMAGE): $(FINAL_DEF) $(CHIP_DIR)/flow/save_route_image.tcl
	LEF_FILES="$(LAYOUT_LEFS)" \
	  ROUTED_DEF=$< IMAGE=$@ IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/save_route_image.tcl > $(FINAL_DIR)/picture.log 2>&1
	magick $@ -resize 720x720 -colors 48 $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT     = $(CHIP_DIR)/build/signoff/cm_chip

.PHONY: signoff

# From a clean checkout: synthesis to GDS, the sign-off command, then the
# project's own checks and reports on the same layout. A failure of any of
# them fails the target, after all have run. The hand-off views come last,
# since their checks read the sign-off run.
SIGNOFF_SCRIPTS = check-floorplan scan-flush xcheck-netlist bus-plan pad-em views
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# the sign-off command's record check holds later runs to.
SIGNOFF_FLAGS   ?=

signoff: $(FINAL_GDS) $(FINAL_DEF)
	status=0; \
	cd $(CHIP_DIR) && $(PINNED) signoff run signoff/cm_chip.toml --out $(SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -C $(CHIP_DIR) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) clock-report CLOCK_STAGE=final || status=1; \
	exit $$status
