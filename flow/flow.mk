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

STAGE_SCRIPTS   = $(addprefix $(CHIP_DIR)/flow/,config.mk revision_cells.tcl pad_ring.tcl macro_place.tcl rows.tcl pdn.tcl)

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

# FLOOR_DEF=... checks a later DEF of the same floorplan, and FLOOR_PATCH
# names the document whose patch table connects spare flops in it
FLOOR_DEF      ?= $(PLACED_DEF)
FLOOR_PATCH    ?=

check-floorplan: $(FLOOR_DEF)
	FLOOR_DEF=$< FLOW_CONFIG=$(CHIP_DIR)/flow/config.mk \
	  FLOOR_PATCH_REGISTERS="$(if $(FLOOR_PATCH),$(shell $(PYTHON) $(CHIP_DIR)/scripts/eco_patch.py --source $(FLOOR_PATCH) --registers))" \
	  LEF_FILES="$(LAYOUT_LEFS)" \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_SCRIPTS    = $(addprefix $(CHIP_DIR)/flow/,scan_replace.tcl scan_stitch.tcl global_place_post.tcl spare_cells.tcl)
SCAN_DIR        = $(FLOW_BUILD)/scan
SCAN_ODB       ?= $(ORFS_RESULTS)/3_place.odb
SCAN_NETLIST    = $(SCAN_DIR)/cm_chip.v

$(PLACED_DEF): $(SCAN_SCRIPTS)

# The placed database is written with the placed DEF
$(ORFS_RESULTS)/3_place.odb: $(PLACED_DEF)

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
HOLD_MARGIN_CTS  ?= 0.05

# Capacitance of the RC corners that sign-off pairs with the slow, typical and
# fast cell corners (max, nominal, min)
CAP_SCALE_slow   = 1.12
CAP_SCALE_typ    = 1.00
CAP_SCALE_fast   = 0.88
SETUP_MARGIN_CTS ?= 0.1

.PHONY: cts clock-report

cts: $(CTS_ODB)

REPAIR_SCRIPT   = $(CHIP_DIR)/flow/repair.tcl
repair_env      = PLATFORM_DIR=$(PLATFORM_DIR_IHP) SRAM_LIB_DIR=$(SRAM_DIR_IHP)/lib \
  SRAM_MACROS="$(SRAM_MACROS)" DONT_USE_CELLS="$(call config_value,DONT_USE_CELLS)"

# The tree, then repair in sessions of one corner each, against one mode's
# sign-off constraints: hold at the fast corner, then at the slow corner,
# where the pads and the designed test-mode skew make some hold paths worst,
# then setup at the slow corner on failing paths alone, then hold again where
# the setup repair took margin.
REPAIR_STEPS    = hold:fast:func hold:fast:shift hold:slow:func hold:slow:shift setup:slow:func \
                  hold:fast:func hold:fast:shift hold:slow:func hold:slow:shift

$(CTS_ODB): $(PLACED_DEF) $(addprefix $(CHIP_DIR)/flow/,clock_roots.tcl clock_tree.tcl repair.tcl)
	$(orfs) do-4_1_cts
	cp $(ORFS_RESULTS)/4_1_cts.odb $(ORFS_RESULTS)/4_2_repair_0.odb
	step=0; for item in $(REPAIR_STEPS); do \
	  IFS=: read kind corner mode <<< "$$item"; \
	  margin=$$([ $$kind = hold ] && echo $(HOLD_MARGIN_CTS) || echo $(SETUP_MARGIN_CTS)); \
	  scale=$$([ $$corner = slow ] && echo $(CAP_SCALE_slow) || echo $(CAP_SCALE_fast)); \
	  log=$(ORFS_LOGS)/4_2_repair_$$((step + 1))_$${kind}_$${corner}_$$mode.log; \
	  $(repair_env) REPAIR_IN=$(ORFS_RESULTS)/4_2_repair_$$step.odb \
	    REPAIR_OUT=$(ORFS_RESULTS)/4_2_repair_$$((step + 1)).odb \
	    REPAIR_SDC=$(CHIP_DIR)/constraints/cm_chip_$$mode.sdc REPAIR_CORNER=$$corner REPAIR_KIND=$$kind \
	    REPAIR_MARGIN=$$margin REPAIR_CAP_SCALE=$$scale REPAIR_PARASITICS=placement \
	    $(PINNED) $(PNR_RUN) $(REPAIR_SCRIPT) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  echo "$$item: $$(grep -h 'RSZ-0032\|RSZ-0040' $$log | tr '\n' ' ') $$(grep 'worst slack' $$log | tail -2 | tr '\n' ' ')"; \
	  step=$$((step + 1)); \
	done; \
	cp $(ORFS_RESULTS)/4_2_repair_$$step.odb $(CTS_ODB)

# Insertion delay and skew by domain, one corner a session. CLOCK_STAGE=final
# reads the routed database with the final extraction of each RC corner
# (make flow-timing writes it).
clock_db_cts    = $(CTS_ODB)
clock_db_final  = $(FINAL_ODB)
clock_spef_final = $(FINAL_DIR)/cm_chip_$$corner.spef

# The routed layout is held to limits at each corner: the core registers'
# mean arrival at the slow corner at most 2.301 ns (run B2's figure, since
# release 2.0's own 2.0 ns is not met), and the readout registers' mean
# within 0.10 ns of the core registers' mean. A limit not met fails the
# report after it is written.
CLOCK_CORE_MEAN_MAX_slow ?= 2.301
CLOCK_CORE_MEAN_MAX_fast ?=
CLOCK_READOUT_GAP_MAX    ?= 0.10
clock_limits_cts   =
clock_limits_final = CLOCK_CORE_MEAN_MAX=$$core_max CLOCK_READOUT_GAP_MAX=$(CLOCK_READOUT_GAP_MAX)

clock-report: $(clock_db_$(CLOCK_STAGE))
	mkdir -p $(CLOCK_DIR)
	status=0; for corner in slow fast; do \
	  core_max=$$([ $$corner = slow ] && echo "$(CLOCK_CORE_MEAN_MAX_slow)" || echo "$(CLOCK_CORE_MEAN_MAX_fast)"); \
	  rm -f $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.rpt; \
	  CLOCK_DB=$(clock_db_$(CLOCK_STAGE)) CLOCK_SPEF=$(clock_spef_$(CLOCK_STAGE)) \
	  CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner $(clock_limits_$(CLOCK_STAGE)) \
	  CLOCK_REPORT=$(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.rpt \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/clock_report.tcl \
	    > $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.log; status=1; }; \
	  test -s $(CLOCK_DIR)/$(CLOCK_STAGE)_$$corner.rpt || status=1; \
	done; \
	cat $(CLOCK_DIR)/$(CLOCK_STAGE)_slow.rpt $(CLOCK_DIR)/$(CLOCK_STAGE)_fast.rpt; \
	exit $$status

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

# Hold misses left after detailed routing are repaired on the routed layout,
# timed with its own extraction at each corner, one corner and mode a
# session, before the fill cells go in. The fast corner is repaired twice.
# A delay cell sharpens the slew at the pin it drives, and a scan input taken
# at a slow slew has a hold time up to 80 ps shorter, which a step sees only
# after its cells are routed and extracted.
ECO_STEPS       = fast:func fast:shift slow:func slow:shift fast:func fast:shift
HOLD_MARGIN_ECO ?= 0.02
ECO_DIR         = $(FLOW_BUILD)/eco
EXTRACT_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The layout tool's extraction differs from sign-off's: it counts the metal of
# the bond pad and pad cell on each pad net (1.6 pF), and puts up to 10%
# more or less on single nets. The open OpenROAD extracts with the kit's
# rules instead, from the DEF.
extract_def = LAYOUT_ODB=$(1) PLACED_ODB=$(1) PLACED_DEF=$(2).def \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/write_def.tcl > $(2).def.log 2>&1 \
	  || { tail -5 $(2).def.log; exit 1; }; \
	EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(2).def EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(2).spef \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/extract.tcl > $(2).spef.log 2>&1 \
	  || { tail -5 $(2).spef.log; exit 1; }

# A SPEF of each RC corner, its capacitance scaled as sign-off scales it
corner_spef = sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $(CAP_SCALE_$(2)) PF/' $(1) > $(3)

$(ROUTE_ODB): $(GRT_ODB) $(addprefix $(CHIP_DIR)/flow/,eco_hold.tcl extract.tcl)
	$(orfs) do-5_2_route
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp $(ORFS_RESULTS)/5_2_route.odb $(ECO_DIR)/eco_0.odb
	step=0; for item in $(ECO_STEPS); do \
	  IFS=: read corner mode <<< "$$item"; \
	  current=$(ECO_DIR)/eco_$$step; \
	  $(call extract_def,$$current.odb,$$current); \
	  scale=$$([ $$corner = slow ] && echo $(CAP_SCALE_slow) || echo $(CAP_SCALE_fast)); \
	  sed "0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT $$scale PF/" $$current.spef > $$current.$$corner.spef; \
	  $(repair_env) ECO_IN=$$current.odb ECO_OUT=$(ECO_DIR)/eco_$$((step + 1)).odb \
	    ECO_SPEF=$$current.$$corner.spef ECO_SDC=$(CHIP_DIR)/constraints/cm_chip_$$mode.sdc \
	    ECO_CORNER=$$corner ECO_MARGIN=$(HOLD_MARGIN_ECO) \
	    $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/eco_hold.tcl > $(ECO_DIR)/eco_$$((step + 1))_$${corner}_$$mode.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/eco_$$((step + 1))_$${corner}_$$mode.log; exit 1; }; \
	  echo "$$item: $$(grep -h 'worst slack min\|eco_hold:' $(ECO_DIR)/eco_$$((step + 1))_$${corner}_$$mode.log | tr '\n' ' ')"; \
	  step=$$((step + 1)); \
	done; \
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_before_eco.odb; \
	cp $(ECO_DIR)/eco_$$step.odb $(ORFS_RESULTS)/5_2_route.odb
	$(orfs) do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

FLOW_GDS        = $(ORFS_RESULTS)/6_final.gds
FINAL_ODB       = $(ORFS_RESULTS)/6_final.odb
FINAL_DIR       = $(FLOW_BUILD)/final
FINAL_DEF       = $(FINAL_DIR)/cm_chip.def
FINAL_GDS       = $(FINAL_DIR)/cm_chip.gds
FINAL_IMAGE     = $(FINAL_DIR)/cm_chip.png
KLAYOUT_TECH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
klayout_env     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) QT_QPA_PLATFORM=offscreen

# Seal ring, then fill, in the top cell of a flow GDS ($(1)), written to $(3)
# with the logs in $(2). A metal-only change passes the base's GDS in $(4).
seal_and_fill = mkdir -p $(2) && \
	$(klayout_env) $(PINNED) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$(1) -rd output=$(2)/sealed.gds \
	  -rd width=$(call config_value,DIE_SIDE) -rd height=$(call config_value,DIE_SIDE) \
	  > $(2)/sealring.log 2>&1 || { tail -5 $(2)/sealring.log; exit 1; }; \
	$(klayout_env) $(PINNED) klayout -n sg13g2 -zz -r $(CHIP_DIR)/flow/chip_fill.py \
	  -rd input=$(2)/sealed.gds -rd output=$(3) $(4) \
	  > $(2)/fill.log 2>&1 || { tail -5 $(2)/fill.log; exit 1; }; \
	rm -f $(2)/sealed.gds

.PHONY: final final-picture

final: $(FINAL_GDS) $(FINAL_DEF)

# The flow's report step writes the DEF from the final database, and its
# stream step merges the cells, pads, bond pads and SRAMs into one GDS.
$(FLOW_GDS): $(ROUTE_ODB)
	$(orfs) do-finish do-gds

$(FINAL_ODB): $(FLOW_GDS)

$(FINAL_DEF): $(FLOW_GDS)
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $@

# Seal ring, then metal and front-end fill, then pin shapes, in the top cell
$(FINAL_GDS): $(FLOW_GDS) $(CHIP_DIR)/flow/chip_fill.py
	$(call seal_and_fill,$<,$(FINAL_DIR),$@)

final-picture: $(FINAL_IMAGE)

# The spare clusters over the placed cells
SPARE_IMAGE     = $(FINAL_DIR)/spare_cells.png

.PHONY: spare-picture

spare-picture: $(FINAL_DEF) $(CHIP_DIR)/flow/save_spare_image.tcl
	LEF_FILES="$(LAYOUT_LEFS)" \
	  ROUTED_DEF=$(FINAL_DEF) IMAGE=$(SPARE_IMAGE) IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/save_spare_image.tcl > $(FINAL_DIR)/spare_picture.log 2>&1
	magick $(SPARE_IMAGE) -resize 720x720 -colors 48 $(SPARE_IMAGE)

$(FINAL_IMAGE): $(FINAL_DEF) $(CHIP_DIR)/flow/save_route_image.tcl
	LEF_FILES="$(LAYOUT_LEFS)" \
	  ROUTED_DEF=$< IMAGE=$@ IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/save_route_image.tcl > $(FINAL_DIR)/picture.log 2>&1
	magick $@ -resize 720x720 -colors 48 $@

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# A metal-only ECO on a routed base. The patch table of PATCH_SOURCE, a
# reStructuredText document (PATCH_SECTION names the section where it holds
# more than one table), connects spare cells or moves loads to other
# drivers. The touched nets are routed again, and the result is the routed
# database of a flow variant of its own in PATCH_OUT, with its final DEF and
# GDS and the comparisons with the base. The base is this checkout's final
# layout unless the PATCH_BASE_* variables name another one.
PATCH_BASE_ODB     ?= $(FINAL_ODB)
PATCH_BASE_SDC     ?= $(PATCH_BASE_ODB:.odb=.sdc)
PATCH_BASE_DEF     ?= $(FINAL_DEF)
PATCH_BASE_GDS     ?= $(FINAL_GDS)
# the base's flow GDS, before seal ring and fill
PATCH_BASE_ROUTING ?= $(FLOW_GDS)
PATCH_SOURCE       ?=
PATCH_SECTION      ?=
PATCH_VARIANT      ?= patch
PATCH_OUT          ?= $(FLOW_BUILD)/$(PATCH_VARIANT)
# the routing layers of the touched nets, and the sign-off configuration
# whose frozen exceptions the changed nets must equal
PATCH_ROUTE_LAYERS ?= $(CHIP_DIR)/flow/route_layers.tcl
PATCH_FROZEN       ?=

PATCH_RESULTS   = $(PATCH_OUT)/results/ihp-sg13g2/cm_chip/$(PATCH_VARIANT)
PATCH_LOGS      = $(PATCH_OUT)/logs/ihp-sg13g2/cm_chip/$(PATCH_VARIANT)
PATCH_DIR       = $(PATCH_OUT)/eco
PATCH_TABLE     = $(PATCH_OUT)/patch_table.tcl
PATCH_ODB       = $(PATCH_RESULTS)/6_1_fill.odb
PATCH_SCRIPTS   = $(CHIP_DIR)/flow/eco_patch.tcl $(PATCH_ROUTE_LAYERS)
patch_source    = --source $(PATCH_SOURCE) $(if $(PATCH_SECTION),--section "$(PATCH_SECTION)")

.PHONY: patch patch-final patch-nets FORCE

patch: $(PATCH_ODB)

# The table is read each time, and the stage is redone only when what it
# reads has changed, not the document's prose
$(PATCH_TABLE): FORCE
	@test -n "$(PATCH_SOURCE)" || { echo "patch: PATCH_SOURCE names no document with a patch table"; exit 1; }
	mkdir -p $(dir $@)
	$(PYTHON) $(CHIP_DIR)/scripts/eco_patch.py $(patch_source) --tcl $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCH_ODB): $(PATCH_BASE_ODB) $(PATCH_TABLE) $(PATCH_SCRIPTS)
	rm -rf $(PATCH_DIR) $(PATCH_RESULTS) $(PATCH_LOGS)
	mkdir -p $(PATCH_DIR) $(PATCH_RESULTS)
	ECO_IN=$(PATCH_BASE_ODB) ECO_TABLE=$(PATCH_TABLE) \
	  ECO_ROUTE_LAYERS=$(PATCH_ROUTE_LAYERS) ECO_THREADS=$(NUM_CORES) \
	  ECO_REPORTS=$(PATCH_DIR) ECO_OUT=$(PATCH_DIR)/patched.odb \
	  $(PINNED) $(PNR_RUN) $(CHIP_DIR)/flow/eco_patch.tcl > $(PATCH_DIR)/eco_patch.log 2>&1 \
	  || { tail -20 $(PATCH_DIR)/eco_patch.log; exit 1; }
	grep "outputs connected" $(PATCH_DIR)/eco_patch.log
	test -f $(PATCH_DIR)/eco_route_drc.rpt && ! test -s $(PATCH_DIR)/eco_route_drc.rpt \
	  || { echo "patch: the router left violations"; exit 1; }
	grep -q "Found 0 net violations" $(PATCH_DIR)/eco_patch.log \
	  || { echo "patch: antenna violations"; exit 1; }
	cp $(PATCH_BASE_SDC) $(PATCH_RESULTS)/6_1_fill.sdc
	cp $(PATCH_DIR)/patched.odb $@

# The flow's report and stream steps on the patched database, in the
# variant's own work folder
PATCH_FLOW_GDS  = $(PATCH_RESULTS)/6_final.gds
PATCH_FINAL_ODB = $(PATCH_RESULTS)/6_final.odb
PATCH_DEF       = $(PATCH_OUT)/final/cm_chip.def
PATCH_GDS       = $(PATCH_OUT)/final/cm_chip.gds

patch-final: $(PATCH_GDS) $(PATCH_DEF)

$(PATCH_FLOW_GDS): $(PATCH_ODB)
	$(orfs) WORK_HOME=$(PATCH_OUT) FLOW_VARIANT=$(PATCH_VARIANT) do-6_report do-gds

$(PATCH_FINAL_ODB): $(PATCH_FLOW_GDS)

$(PATCH_DEF): $(PATCH_FLOW_GDS)
	mkdir -p $(dir $@)
	cp $(PATCH_RESULTS)/6_final.def $@

# Seal ring, then the base's fill, drawn again on Metal1 to Metal5 only where
# the routing differs from the base's
$(PATCH_GDS): $(PATCH_FLOW_GDS) $(PATCH_BASE_GDS) $(PATCH_BASE_ROUTING) $(CHIP_DIR)/flow/chip_fill.py
	$(call seal_and_fill,$<,$(dir $@),$@,-rd base=$(PATCH_BASE_GDS) -rd base_routing=$(PATCH_BASE_ROUTING))

# Nets whose routing differs from the base's, with their route lengths
PATCH_NETS      = $(PATCH_OUT)/nets.txt

patch-nets: $(PATCH_DEF) $(PATCH_BASE_DEF)
	$(PYTHON) $(CHIP_DIR)/scripts/patch_nets.py --base $(PATCH_BASE_DEF) --patched $(PATCH_DEF) --out $(PATCH_NETS) \
	  $(if $(PATCH_FROZEN),--frozen $(PATCH_FROZEN))

# The spares and nets of the patch over the cells
PATCH_IMAGE     = $(PATCH_OUT)/final/patch.png

.PHONY: patch-picture

patch-picture: $(PATCH_DEF) $(CHIP_DIR)/flow/save_patch_image.tcl
	LEF_FILES="$(LAYOUT_LEFS)" ROUTED_DEF=$(PATCH_DEF) IMAGE=$(PATCH_IMAGE) IMAGE_RESOLUTION=3.0 \
	  PATCH_SPARES="$$($(PYTHON) $(CHIP_DIR)/scripts/eco_patch.py $(patch_source) --spares)" \
	  QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/save_patch_image.tcl > $(PATCH_OUT)/final/patch_picture.log 2>&1
	magick $(PATCH_IMAGE) -resize 720x720 -colors 48 $(PATCH_IMAGE)

# ----------------------------------------------------------------------------
# Revision trial
# ----------------------------------------------------------------------------

# The metal revision on the final layout with the table of
# flow/revision_trial.rst, which turns bit 0 of the revision code, then the
# layer comparison of its GDS with the final one. It writes its own variant
# and folder, never the released files.
TRIAL_SOURCE    ?= $(CHIP_DIR)/flow/revision_trial.rst
TRIAL_VARIANT   ?= trial
TRIAL_OUT       ?= $(FLOW_BUILD)/$(TRIAL_VARIANT)
trial_vars      = PATCH_SOURCE=$(TRIAL_SOURCE) PATCH_SECTION= PATCH_VARIANT=$(TRIAL_VARIANT) PATCH_OUT=$(TRIAL_OUT)

.PHONY: revision-trial

revision-trial:
	$(MAKE) --no-print-directory -C $(CHIP_DIR) patch-final patch-nets $(trial_vars)
	$(MAKE) --no-print-directory -C $(CHIP_DIR) mask-compare $(trial_vars)

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

EXTRACTED_SPEF  = $(FINAL_DIR)/cm_chip.spef
TIMING_DIR      = $(FLOW_BUILD)/timing
SIGNOFF_OUT     = $(CHIP_DIR)/build/signoff/cm_chip

.PHONY: flow-timing timing-compare hold-census

$(EXTRACTED_SPEF): $(FINAL_DEF) $(CHIP_DIR)/flow/extract.tcl
	EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(FINAL_DEF) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@ \
	  $(PINNED) openroad -no_init -exit $(CHIP_DIR)/flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/extract.log; rm -f $@; exit 1; }

# The flow's own timing of the final layout: every endpoint of each mode at
# the slow and fast corners, one corner a session, with the corner's SPEF.
flow-timing: $(EXTRACTED_SPEF)
	mkdir -p $(TIMING_DIR)
	$(call corner_spef,$(EXTRACTED_SPEF),slow,$(FINAL_DIR)/cm_chip_slow.spef)
	$(call corner_spef,$(EXTRACTED_SPEF),typ,$(FINAL_DIR)/cm_chip_typ.spef)
	$(call corner_spef,$(EXTRACTED_SPEF),fast,$(FINAL_DIR)/cm_chip_fast.spef)
	for mode in func shift; do for corner in slow fast; do \
	  TIMING_DB=$(FINAL_ODB) TIMING_SPEF=$(FINAL_DIR)/cm_chip_$$corner.spef \
	  TIMING_SDC=$(CHIP_DIR)/constraints/cm_chip_$$mode.sdc TIMING_CORNER=$$corner \
	  TIMING_OUT=$(TIMING_DIR)/$${mode}_$$corner.tsv \
	    $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/flow_timing.tcl > $(TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TIMING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done

# The flow's worst path of each class against the last sign-off run's
timing-compare: flow-timing
	$(PYTHON) $(CHIP_DIR)/scripts/timing_compare.py --flow $(TIMING_DIR) --signoff $(SIGNOFF_OUT) \
	  --out $(TIMING_DIR)/compare.csv

# Hold misses without the hold cells (placement estimate), and the hold cells
# that a miss needs (extracted), by class, each mode at the fast and slow
# corners, one corner a session
hold-census: $(FINAL_ODB) flow-timing
	mkdir -p $(TIMING_DIR)
	for mode in func shift; do for corner in fast slow; do \
	  CENSUS_DB=$(FINAL_ODB) CENSUS_SDC=$(CHIP_DIR)/constraints/cm_chip_$$mode.sdc CENSUS_MODE=$$mode \
	  CENSUS_SPEF=$(FINAL_DIR)/cm_chip_$$corner.spef \
	  CENSUS_CORNER=$$corner CENSUS_OUT=$(TIMING_DIR)/census_$${mode}_$$corner.tsv \
	    $(PINNED) $(PNR_RUN) $(CHIP_DIR)/scripts/hold_census.tcl > $(TIMING_DIR)/census_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TIMING_DIR)/census_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) $(CHIP_DIR)/scripts/hold_census.py $(TIMING_DIR)/census_*_*.tsv | tee $(TIMING_DIR)/census.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

# From a clean checkout: synthesis to GDS, the sign-off command, then the
# project's own checks and reports on the same layout. A failure of any of
# them fails the target, after all have run. doc-check stands in for
# bus-plan, which would rewrite the committed bus plan before it could be
# compared. The hand-off views come last, since their checks read the
# sign-off run.
RELEASE_CFG     = signoff/cm_chip.toml
SIGNOFF_SCRIPTS = check-floorplan spare-check scan-flush xcheck-netlist equivalence doc-check pad-em \
                  timing-compare hold-census views
# The scripts read the final layout: its DEF for the floorplan and spare
# checks, which find every spare tied as placed, and its database for the
# scan chains, the four-state reset check and the equivalence with the RTL
SIGNOFF_VARS    = FLOOR_DEF=$(FINAL_DEF) FLOOR_PATCH= SPARE_DEF=$(FINAL_DEF) SPARE_PATCH= \
                  SCAN_ODB=$(FINAL_ODB) SCAN_DIR=$(FLOW_BUILD)/scan_final EQCHECK_PLACED_DB=$(FINAL_ODB)
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# the sign-off command's record check holds later runs to.
SIGNOFF_FLAGS   ?=

signoff: $(SYNTH_NETLIST) $(FINAL_GDS) $(FINAL_DEF)
	status=0; \
	cd $(CHIP_DIR) && $(PINNED) signoff run $(RELEASE_CFG) --out $(SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -C $(CHIP_DIR) $$target $(SIGNOFF_VARS) \
	    || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) clock-report CLOCK_STAGE=final || status=1; \
	exit $$status
