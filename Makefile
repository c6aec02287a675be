# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the Bushbuck-CM chip
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        ?= build
SIGNOFF_CFG  := signoff/cm_chip.toml
PYTHON       ?= python3
# a Python with the klayout module, for the mask comparison
PYTHON_EXE   ?= python3

# ----------------------------------------------------------------------------
# Flow and kit
# ----------------------------------------------------------------------------

# FLOW_HOME is the flow's folder with platforms/ihp-sg13g2, and PDK_ROOT the
# folder that holds the IHP SG13G2 kit (ihp-sg13g2/libs.ref)
ifneq ($(filter-out help clean,$(or $(MAKECMDGOALS),help)),)
  ifeq ($(strip $(FLOW_HOME)),)
    $(error FLOW_HOME is not set: set it to the flow's folder that holds platforms/ihp-sg13g2)
  endif
  ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib),)
    $(error FLOW_HOME=$(FLOW_HOME) has no platforms/ihp-sg13g2/lib)
  endif
  ifeq ($(strip $(PDK_ROOT)),)
    $(error PDK_ROOT is not set: set it to the folder that holds ihp-sg13g2/libs.ref)
  endif
  ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref),)
    $(error PDK_ROOT=$(PDK_ROOT) has no ihp-sg13g2/libs.ref)
  endif
endif

-include tools/tools.mk
-include flow/flow.mk
-include flow/power.mk

.PHONY: help ci ci-function ci-spares cases bench mutants early clean

help:
	@echo "make ci              checks run on every landing (see .ci/run)"
	@echo "make bench           sign-off function checks on the RTL"
	@echo "make handover        testbench runs with the hand-over assertion"
	@echo "make synth | place   synthesis, flow through global placement"
	@echo "make early           sign-off constraint checks on the placed design"
	@echo "make die-size        die side by the ring and by 56% utilization"
	@echo "make cell-count      cells of the synthesized netlist by unit"
	@echo "make readout-queue   readout time and BUSY probability by L1A rate"
	@echo "make signoff         full rebuild to GDS and sign-off (outside CI)"
	@echo "make bus-plan        bus plan table of the routed layout"
	@echo "make pinout          pinout by pad from the final DEF"
	@echo "make doc-check       bus plan and pinout against the routed layout"
	@echo "make views           hand-off views of the routed layout"
	@echo "make spare-check     spare clusters and their reach on the final DEF"
	@echo "make patch-final     metal revision of PATCH_SOURCE's table on the final layout"
	@echo "make patch-nets      nets of the metal revision that differ from the base"
	@echo "make mask-compare    layer-by-layer XOR of the metal revision and its base GDS"
	@echo "make revision-trial  bit 0 of the revision code turned, then its mask comparison"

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
# Cell count
# ----------------------------------------------------------------------------

# Cells of the synthesized netlist by unit, read from its instance paths
COUNT_LIBS    = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: cell-count

cell-count: $(SYNTH_NETLIST)
	$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST) $(COUNT_LIBS)

# ----------------------------------------------------------------------------
# Readout queue
# ----------------------------------------------------------------------------

# Mean L1A rates in kHz at which the derandomizer's BUSY is estimated
READOUT_RATES ?= 100 130

.PHONY: readout-queue

readout-queue:
	$(PYTHON) scripts/readout_queue.py $(addprefix --rate ,$(READOUT_RATES))

# ----------------------------------------------------------------------------
# Supply pads
# ----------------------------------------------------------------------------

# Each supply pad's current in the sign-off IR run against its DC limit
PAD_EM_RUN   ?= $(BUILD)/signoff/cm_chip

.PHONY: pad-em

pad-em:
	$(PYTHON) scripts/pad_em.py $(PAD_EM_RUN)

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------

# The pinout is read from the final DEF as it stands, without a rebuild of
# the layout.
PINOUT_DEF   ?= $(FINAL_DEF)
PINOUT_OUT   ?= doc/pinout.rst

.PHONY: pinout

pinout:
	$(PYTHON) scripts/pinout.py --def $(PINOUT_DEF) --out $(PINOUT_OUT)

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

BUS_DIR      = $(BUILD)/bus_plan
BUS_PLAN    ?= doc/bus_plan.rst
BUS_COMMAND ?= make bus-plan
BUS_DB      ?= $(FINAL_ODB)
BUS_SPEF_slow ?= $(FINAL_DIR)/cm_chip_slow.spef
BUS_SPEF_fast ?= $(FINAL_DIR)/cm_chip_fast.spef
TCLSH       ?= tclsh

.PHONY: bus-plan

# A corner's SPEF from the final extraction, as flow-timing writes it
$(FINAL_DIR)/cm_chip_%.spef: $(FINAL_DIR)/cm_chip.spef
	$(call corner_spef,$<,$*,$@)

# One session of one corner, in the functional mode
bus_session = BUS_DB=$(BUS_DB) BUS_SPEF=$(BUS_SPEF_$(1)) BUS_CAP_SCALE=$(CAP_SCALE_$(1)) \
	  BUS_SDC=constraints/cm_chip_func.sdc BUS_CORNER=$(1) BUS_TABLE=$(BUS_DIR)/buses_$(1).txt \
	  $(PINNED) $(PNR_RUN) scripts/bus_plan.tcl > $(BUS_DIR)/bus_plan_$(1).log 2>&1 \
	  || { tail -5 $(BUS_DIR)/bus_plan_$(1).log; exit 1; }

# Setup at the slow corner and hold at the fast corner, one session each
bus-plan: $(BUS_DB) $(BUS_SPEF_slow) $(BUS_SPEF_fast)
	mkdir -p $(BUS_DIR)
	rm -f $(BUS_DIR)/buses_slow.txt $(BUS_DIR)/buses_fast.txt
	$(call bus_session,slow)
	$(call bus_session,fast)
	BUS_SETUP=$(BUS_DIR)/buses_slow.txt BUS_HOLD=$(BUS_DIR)/buses_fast.txt \
	  BUS_DESIGN_PLAN=doc/plan.rst BUS_COMMAND="$(BUS_COMMAND)" BUS_PLAN=$(BUS_PLAN) \
	  $(TCLSH) scripts/bus_plan_doc.tcl

# ----------------------------------------------------------------------------
# Documents against the database
# ----------------------------------------------------------------------------

# Both documents are written again into the build folder from the final
# layout and compared with the committed copies, which this target never
# writes. A missing database or a failed generator fails it too.
DOC_CHECK_DIR = $(BUILD)/doc_check
# the committed bus plan of the layout checked
DOC_BUS_PLAN ?= doc/bus_plan.rst

.PHONY: doc-check

doc-check:
	rm -rf $(DOC_CHECK_DIR)
	mkdir -p $(DOC_CHECK_DIR)
	$(MAKE) --no-print-directory bus-plan BUS_PLAN=$(DOC_CHECK_DIR)/$(notdir $(DOC_BUS_PLAN)) BUS_DIR=$(DOC_CHECK_DIR)
	$(MAKE) --no-print-directory pinout PINOUT_DEF=$(FINAL_DEF) PINOUT_OUT=$(DOC_CHECK_DIR)/pinout.rst
	$(PYTHON) scripts/doc_check.py $(DOC_BUS_PLAN)=$(DOC_CHECK_DIR)/$(notdir $(DOC_BUS_PLAN)) \
	  doc/pinout.rst=$(DOC_CHECK_DIR)/pinout.rst

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR    = $(BUILD)/views
VIEW_LOGS    = $(VIEWS_DIR)/logs
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   = func shift
VIEW_FILES   = cm_chip.gds cm_chip.lef cm_chip.v \
               $(foreach mode,$(VIEW_MODES),cm_chip_$(mode).sdc) \
               $(foreach corner,$(VIEW_CORNERS),cm_chip_$(corner).spef cm_chip_$(corner).lib)

# The kit's extraction rules hold one model, so one extraction serves every
# corner. Each corner's file scales its capacitance through the SPEF unit, as
# the sign-off times its max and min RC corners.
VIEW_CAP_slow_1p08V_125C = 1.12
VIEW_CAP_typ_1p20V_25C   = 1
VIEW_CAP_fast_1p32V_m40C = 0.88

.PHONY: views

# The layout tool's own extraction gives about 9% more capacitance than the
# sign-off's on the same DEF, so OpenROAD extracts the views from the DEF.
# Each timing model is written in a session of its own corner, from the
# functional constraints without their board drivers, because the model
# would count the driving cell into every arc.
views: $(FINAL_ODB)
	for file in $(FINAL_DEF) $(FINAL_GDS); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEW_LOGS)
	cp $(FINAL_GDS) $(VIEWS_DIR)/cm_chip.gds
	VIEW_DB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR) \
	  $(PINNED) $(PNR_RUN) scripts/views_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/layout.log; exit 1; }
	VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_RULES=$(PLATFORM_DIR_IHP)/rcx_patterns.rules \
	  VIEW_SPEF=$(VIEW_LOGS)/cm_chip.spef \
	  $(PINNED) openroad -no_splash -exit scripts/views_parasitics.tcl > $(VIEW_LOGS)/parasitics.log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/parasitics.log; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAP_$(corner)) PF/' \
	  $(VIEW_LOGS)/cm_chip.spef > $(VIEWS_DIR)/cm_chip_$(corner).spef && \
	  grep -q '^\*C_UNIT $(VIEW_CAP_$(corner)) PF$$' $(VIEWS_DIR)/cm_chip_$(corner).spef &&) true
	rm -f $(VIEW_LOGS)/cm_chip.spef
	for mode in $(VIEW_MODES); do \
	  VIEW_DB=$(FINAL_ODB) VIEW_MODE_SDC=constraints/cm_chip_$$mode.sdc \
	  VIEW_SDC=$(VIEWS_DIR)/cm_chip_$$mode.sdc \
	  $(PINNED) $(PNR_RUN) scripts/views_constraints.tcl > $(VIEW_LOGS)/$$mode.log 2>&1 \
	    || { tail -5 $(VIEW_LOGS)/$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell' constraints/cm_chip_func.sdc > $(VIEW_LOGS)/cm_chip_func_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DB=$(FINAL_ODB) VIEW_SPEF=$(VIEWS_DIR)/cm_chip_$$corner.spef \
	  VIEW_SDC=$(VIEW_LOGS)/cm_chip_func_model.sdc VIEW_CORNER=$$corner \
	  VIEW_LIB=$(VIEWS_DIR)/cm_chip_$$corner.lib VIEW_CLOCK_LIB=$(VIEW_LOGS)/cm_chip_$${corner}_clock.lib \
	  $(PINNED) $(PNR_RUN) scripts/views_timing.tcl > $(VIEW_LOGS)/$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_LOGS)/$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/views_clock_arc.py --model $(VIEWS_DIR)/cm_chip_$$corner.lib \
	    --clock-model $(VIEW_LOGS)/cm_chip_$${corner}_clock.lib --pin clk_out || exit 1; \
	done
	for file in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	# Views against the GDS, the DEF and the sign-off run of the same layout
	$(PINNED) $(PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --def $(FINAL_DEF) \
	  --gds $(VIEWS_DIR)/cm_chip.gds --lef $(LAYOUT_LEFS) --tech-lef $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef \
	  --layer-map $(PLATFORM_DIR_IHP)/sg13g2.map --layer-props $(PLATFORM_DIR_IHP)/sg13g2.lyp \
	  --cell-lib-dir $(PLATFORM_DIR_IHP)/lib \
	  --cell-lib $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib --signoff $(SIGNOFF_OUT) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --timer "$(PNR_RUN)" --work $(VIEW_LOGS)/check
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare clusters of a DEF as it stands (the final one by default): contents,
# ties, clock, open outputs, and the distance from every standard cell to the
# nearest spare of each type. The self-test plants faults in copies of the
# same DEF and fails unless the check catches each of them.
SPARE_DEF    ?= $(FINAL_DEF)
SPARE_DIR     = $(BUILD)/spare_check
SPARE_REPORT ?= $(SPARE_DIR)/spare_check.txt
# SPARE_PATCH names a document whose patch table connects spares in the
# DEF. The final layout has every spare tied.
SPARE_PATCH  ?=
spare_check   = $(PINNED) $(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --lef $(LAYOUT_LEFS) \
	  --config flow/config.mk $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

.PHONY: spare-check spare-check-self-test

spare-check:
	mkdir -p $(SPARE_DIR)
	$(spare_check) --out $(SPARE_REPORT) --csv $(SPARE_REPORT:.txt=.csv)

spare-check-self-test:
	$(spare_check) --self-test

# ----------------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------------

# Layer-by-layer XOR of a metal revision against its base GDS, both as
# they stand. Any difference on a layer below Metal1 fails it.
MASK_BASE    ?= $(PATCH_BASE_GDS)
MASK_NEW     ?= $(PATCH_GDS)
MASK_OUT     ?= $(PATCH_OUT)/mask_compare

.PHONY: mask-compare

mask-compare:
	$(PINNED) $(PYTHON_EXE) scripts/mask_compare.py --base $(MASK_BASE) --new $(MASK_NEW) \
	  --out $(MASK_OUT) --threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

ci-spares: $(PLACED_DEF)
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(PLACED_DEF) SPARE_PATCH= SPARE_REPORT=$(SPARE_DIR)/placed.txt
	$(MAKE) --no-print-directory spare-check-self-test SPARE_DEF=$(PLACED_DEF) SPARE_PATCH=

ci: ci-function xcheck handover place check-floorplan ci-spares scan-flush xcheck-netlist early equivalence

clean:
	rm -rf $(BUILD)/*
