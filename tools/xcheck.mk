# ----------------------------------------------------------------------------
# xcheck.mk : four-state simulation of the outputs after reset
# ----------------------------------------------------------------------------

XCHECK_ROOT      := $(abspath $(TOOLS_DIR)/..)
XCHECK_DIR       ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_SEED      ?= 1
XCHECK_TIMEOUT   ?= 600
XCHECK_TB         = $(XCHECK_ROOT)/tests/xcheck_tb.sv

# A list named here replaces the RTL list, and a netlist the placed one.
XCHECK_RTL_LIST  ?= $(XCHECK_ROOT)/rtl/files.f
XCHECK_NETLIST   ?=
XCHECK_GATES      = $(or $(XCHECK_NETLIST),$(SCAN_NETLIST))

# Kit models
XCHECK_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS     = $(XCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                    $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(foreach m,$(SRAM_MACROS),$(XCHECK_KIT)/sg13g2_sram/verilog/$(m).v) \
                    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit has no model of the bond pad, which is only metal on the pad net.
XCHECK_BONDPAD    = $(XCHECK_DIR)/bondpad_70x70.v

XCHECK_OPTIONS    = --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps \
                    --cache $(XCHECK_DIR)/cache -DFUNCTIONAL

# Only exit 0 with the closing line of the testbench is a pass. The first
# errors are shown, and the whole log stays in the run folder.
xcheck_run = cd $(XCHECK_ROOT) && \
  timeout $(XCHECK_TIMEOUT) $(POPPY) sim $(XCHECK_OPTIONS) $(1) > $(XCHECK_DIR)/$(2).log 2>&1; \
  status=$$?; \
  grep -m 12 -i "error" $(XCHECK_DIR)/$(2).log; \
  grep "^xcheck:" $(XCHECK_DIR)/$(2).log || { echo "no closing line in $(XCHECK_DIR)/$(2).log"; status=1; }; \
  echo "xcheck $(2): exit $$status after $$SECONDS s"; \
  exit $$status

.PHONY: xcheck xcheck-netlist

$(XCHECK_DIR):
	mkdir -p $@

# RTL
xcheck: | $(XCHECK_DIR)
	$(call xcheck_run,-f $(XCHECK_RTL_LIST) $(XCHECK_MODELS) $(XCHECK_TB),rtl)

# Placed netlist, from X and without timing
xcheck-netlist: $(or $(XCHECK_NETLIST),scan-netlist) | $(XCHECK_DIR)
	printf 'module bondpad_70x70 (input pad);\nendmodule\n' > $(XCHECK_BONDPAD)
	$(call xcheck_run,-nospecify $(XCHECK_GATES) $(XCHECK_MODELS) $(XCHECK_BONDPAD) $(XCHECK_TB),netlist)
