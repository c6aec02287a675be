# ----------------------------------------------------------------------------
# handover.mk : testbench runs with the hand-over check bound
# ----------------------------------------------------------------------------

HANDOVER_DIR      ?= $(XCHECK_ROOT)/build/handover
HANDOVER_TESTS     = $(basename $(notdir $(wildcard $(XCHECK_ROOT)/tests/cases/*.hex)))
HANDOVER_OPTIONS   = --top cm_tb --seed 1 --timescale 1ns/1ps \
                     --cache $(HANDOVER_DIR)/cache -DFUNCTIONAL
HANDOVER_FILES     = -f $(XCHECK_RTL_LIST) $(XCHECK_MODELS) \
                     $(XCHECK_ROOT)/tb/cm_tb.sv $(XCHECK_ROOT)/tb/cm_handover_check.sv

.PHONY: handover

$(HANDOVER_DIR):
	mkdir -p $@

# A run passes on exit 0 with the testbench's closing line, no failure line,
# and the line by which the check reports that it was bound.
handover: | $(HANDOVER_DIR)
	@test -n "$(HANDOVER_TESTS)" || { echo "handover: no cases in tests/cases"; exit 1; }
	@cd $(XCHECK_ROOT) && status=0; \
	for test in $(HANDOVER_TESTS); do \
	  log=$(HANDOVER_DIR)/$$test.log; \
	  timeout $(XCHECK_TIMEOUT) $(POPPY) sim $(HANDOVER_OPTIONS) $(HANDOVER_FILES) \
	    +test=$$test > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^INFO hand-over check bound" $$log \
	     && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "handover $$test: pass"; \
	  else \
	    echo "handover $$test: FAIL (exit $$code), see $$log"; \
	    grep -m 4 "BENCH FAIL\|ERROR" $$log; \
	    status=1; \
	  fi; \
	done; \
	echo "handover: $(words $(HANDOVER_TESTS)) runs, exit $$status"; \
	exit $$status
