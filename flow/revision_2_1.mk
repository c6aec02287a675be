# ----------------------------------------------------------------------------
# revision_2_1.mk : release 2.1, metal revision 1 of release 2.0
# ----------------------------------------------------------------------------

# Release 2.0's RTL, testbench and scripts stay as they are, so this
# checkout's flow rebuilds its layout. The release 2.1 change is a patch of
# a copy of the sources (eco/) and a patch table (plan section 14.9) that the
# metal-revision stage applies to release 2.0's final database.
REV_BUILD       = $(CHIP_DIR)/build/rev_2_1
REV_SRC         = $(REV_BUILD)/src
REV_LAYOUT      = $(REV_BUILD)/layout
REV_CFG         = signoff/cm_chip_2_1.toml
REV_CODE        = 0x11
REV_PATCHES     = $(addprefix $(CHIP_DIR)/eco/,release_2_1_rtl.patch release_2_1_tests.patch)
REV_BASE_SUM    = $(CHIP_DIR)/runs/release_2_0_final_def.sha256

# The revision's sign-off runs beside the base's, on cores of its own
REV_CPU_SET    ?= 8-14
REV_CORES      ?= 7

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

REV_STAMP       = $(REV_SRC)/.patched
REV_DESIGN      = $(REV_BUILD)/design.json
REV_INPUTS      = $(RTL_FILES) $(CHIP_DIR)/design.json \
                  $(wildcard $(CHIP_DIR)/tb/* $(CHIP_DIR)/tests/cases/* $(CHIP_DIR)/model/*.py)

.PHONY: revision-sources revision-synth revision revision-bench revision-checks \
        revision-launch revision-finish

revision-sources: $(REV_DESIGN)

$(REV_STAMP): $(REV_PATCHES) $(REV_INPUTS)
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)
	cd $(CHIP_DIR) && cp -r rtl tb tests model design.json $(REV_SRC)/
	for patch in $(REV_PATCHES); do \
	  patch -d $(REV_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch \
	    || { echo "revision: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Bench paths of the copy count from the project root
$(REV_DESIGN): $(REV_STAMP) $(CHIP_DIR)/scripts/revision_design.py
	$(PYTHON) $(CHIP_DIR)/scripts/revision_design.py --design $(REV_SRC)/design.json \
	  --root $(CHIP_DIR) --out $@

# ----------------------------------------------------------------------------
# Patched RTL synthesized, the reference of the patched layout
# ----------------------------------------------------------------------------

# The synthesis rule of the flow builds it, in a make whose flow folder is
# the revision's and whose RTL is the patched copy
REV_SYNTH       = $(REV_BUILD)/synth/cm_chip.v

revision-synth: $(REV_STAMP)
	$(MAKE) --no-print-directory -C $(CHIP_DIR) synth FLOW_BUILD=$(REV_BUILD) \
	  RTL_FILES="$(addprefix $(REV_SRC)/rtl/,$(notdir $(RTL_FILES)))"

# ----------------------------------------------------------------------------
# Metal-revision stage on release 2.0's final layout
# ----------------------------------------------------------------------------

# The base must be release 2.0's final layout as run F9 wrote it
REV_BASE_OK     = $(REV_BUILD)/base_def.ok

$(REV_BASE_OK): $(FINAL_DEF) $(REV_BASE_SUM)
	cd $(FINAL_DIR) && sha256sum --strict -c $(REV_BASE_SUM) \
	  || { echo "revision: the base is not release 2.0's final layout"; exit 1; }
	mkdir -p $(dir $@)
	touch $@

$(PATCH_ODB): $(REV_BASE_OK)

revision: $(REV_DESIGN) revision-synth $(PATCH_GDS) $(PATCH_DEF)

# ----------------------------------------------------------------------------
# Checks of the patched layout
# ----------------------------------------------------------------------------

# The project's checks run on the patched layout in a make of their own,
# in which the final layout's names point to the patched files. Their rules
# then lead back to release 2.0's layout, which is older, so nothing of the
# flow is built again there. The patch stage's names point elsewhere.
REV_SIGNOFF_OUT = $(CHIP_DIR)/build/signoff/cm_chip_2_1
REV_SECTION     = $(PATCH_SOURCE) --section $(PATCH_SECTION)
REV_VARS        = FINAL_ODB=$(PATCH_FINAL_ODB) FINAL_DEF=$(PATCH_DEF) FINAL_GDS=$(PATCH_GDS) \
                  FINAL_DIR=$(REV_LAYOUT)/final PATCH_OUT=$(REV_BUILD)/unused BUILD=$(REV_BUILD) \
                  TIMING_DIR=$(REV_LAYOUT)/timing CLOCK_DIR=$(REV_LAYOUT)/clock \
                  FLOOR_DEF=$(PATCH_DEF) FLOOR_PATCH="$(REV_SECTION)" FLOOR_REVISION=$(REV_CODE) \
                  SPARE_DEF=$(PATCH_DEF) SPARE_PATCH="$(PATCH_SOURCE) --patch-section $(PATCH_SECTION)" \
                  SCAN_ODB=$(PATCH_FINAL_ODB) SCAN_DIR=$(REV_LAYOUT)/scan_final XCHECK_DIR=$(REV_BUILD)/xcheck \
                  EQCHECK_PLACED_DB=$(PATCH_FINAL_ODB) EQCHECK_ROOT=$(REV_SRC) EQCHECK_DIR=$(REV_BUILD)/eqcheck \
                  SIGNOFF_OUT=$(REV_SIGNOFF_OUT) PAD_EM_RUN=$(REV_SIGNOFF_OUT) \
                  DOC_BUS_PLAN=$(REV_BUS_PLAN) BUS_COMMAND="make revision-bus-plan"
REV_SCRIPTS     = $(SIGNOFF_SCRIPTS_BASE) patch-nets mask-compare

revision-checks: revision
	status=0; \
	for target in $(filter-out patch-nets mask-compare,$(REV_SCRIPTS)); do \
	  $(MAKE) --no-print-directory -C $(CHIP_DIR) $$target $(REV_VARS) \
	    || { echo "revision: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) clock-report CLOCK_STAGE=final $(REV_VARS) || status=1; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) patch-nets || { echo "revision: patch-nets failed"; status=1; }; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) mask-compare || { echo "revision: mask-compare failed"; status=1; }; \
	exit $$status

# The bus plan of the patched layout, whose slacks differ from release
# 2.0's by a few ps
REV_BUS_PLAN    = doc/bus_plan_2_1.rst

.PHONY: revision-bus-plan

revision-bus-plan: revision
	$(MAKE) --no-print-directory -C $(CHIP_DIR) bus-plan $(REV_VARS) BUS_PLAN=$(REV_BUS_PLAN) \
	  BUS_DIR=$(REV_BUILD)/bus_plan

# RTL bench of the patched copy, as CI runs it
revision-bench: $(REV_DESIGN)
	signoff run $(REV_CFG) --only lock,design,bench --out $(BUILD)/signoff/rev_2_1_bench

# ----------------------------------------------------------------------------
# Sign-off of both releases
# ----------------------------------------------------------------------------

# make signoff builds the revision once release 2.0's layout stands, starts
# its sign-off command in the background on cores of its own, runs the
# base's command and checks, then waits for the revision's command and runs
# the checks of the patched layout. A failed build or run of the revision
# fails the target at the end, after the base's checks.
SIGNOFF_SCRIPTS_BASE := $(SIGNOFF_SCRIPTS)
SIGNOFF_SCRIPTS      += revision-finish
REV_STATUS      = $(REV_BUILD)/signoff.status
REV_PID         = $(REV_BUILD)/signoff.pid
REV_LOG         = $(REV_BUILD)/signoff.log

signoff: revision-launch

revision-launch:
	mkdir -p $(REV_BUILD)
	rm -f $(REV_STATUS) $(REV_PID)
	if $(MAKE) --no-print-directory -C $(CHIP_DIR) revision; then \
	  cd $(CHIP_DIR) && \
	  ( taskset -c $(REV_CPU_SET) signoff run $(REV_CFG) --out $(REV_SIGNOFF_OUT) -j $(REV_CORES) $(SIGNOFF_FLAGS); \
	    echo $$? > $(REV_STATUS) ) > $(REV_LOG) 2>&1 < /dev/null & \
	  echo $$! > $(REV_PID); \
	else \
	  echo "revision: the patched layout was not built"; \
	  echo build > $(REV_STATUS); \
	fi

# A run that ends without writing its status fails
revision-finish:
	while ! test -s $(REV_STATUS) && kill -0 $$(cat $(REV_PID) 2>/dev/null || echo none) 2>/dev/null; do \
	  sleep 30; \
	done
	grep "^PASS \|^FAIL \|^SIGNOFF\|^ERROR" $(REV_LOG) || true
	status=0; \
	test "$$(cat $(REV_STATUS) 2>/dev/null)" = 0 || { echo "revision: sign-off of $(REV_CFG) failed"; status=1; }; \
	$(MAKE) --no-print-directory -C $(CHIP_DIR) revision-checks || status=1; \
	exit $$status
