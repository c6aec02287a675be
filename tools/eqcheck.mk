# ----------------------------------------------------------------------------
# eqcheck.mk : placed netlist proven equal to the RTL
# ----------------------------------------------------------------------------

EQCHECK_ROOT      := $(abspath $(TOOLS_DIR)/..)
EQCHECK_DIR       ?= $(EQCHECK_ROOT)/build/eqcheck
EQCHECK_THREADS   ?= 8
EQCHECK_CPUS      ?= 0-7
EQCHECK_BUDGET    ?= 600

# A netlist named here is checked in place of the placed design.
EQCHECK_NETLIST   ?=

# The checker refuses a path through a symbolic link, so it runs in the
# real folder, with its inputs one folder below.
EQCHECK_RUN        = $(or $(realpath $(EQCHECK_DIR)),$(error $(EQCHECK_DIR) is missing))
EQCHECK_IN         = $(EQCHECK_RUN)/in

EQCHECK_PLACED_DB ?= $(ORFS_RESULTS)/3_place.odb
EQCHECK_PHYSICAL   = bondpad_* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*
EQCHECK_SCAN_MUXES = u_scan_out_*
EQCHECK_LIBS       = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(foreach m,$(SRAM_MACROS),$(SRAM_DIR_IHP)/lib/$(m)_slow_1p08V_125C.lib)

comma             := ,
space             := $(subst ,, )
EQCHECK_LIB_LIST   = $(subst $(space),$(comma)$(space),$(foreach f,$(EQCHECK_LIBS),'$(f)'))

eqcheck_write_netlist = PLACED_ODB=$(EQCHECK_PLACED_DB) NETLIST=$(EQCHECK_IN)/cm_chip_placed.v \
  PHYSICAL_CELLS="$(EQCHECK_PHYSICAL)" SCAN_OUTPUT_MUXES="$(EQCHECK_SCAN_MUXES)" \
  $(PNR_RUN) -no_init -no_splash $(TOOLS_DIR)/eqcheck_netlist.tcl > $(EQCHECK_RUN)/netlist.log 2>&1 \
  || { tail -5 $(EQCHECK_RUN)/netlist.log; exit 1; }

.PHONY: equivalence

$(EQCHECK_DIR):
	mkdir -p $@

# The database is named by the flow, which is read after this file
.SECONDEXPANSION:
equivalence: $$(if $$(EQCHECK_NETLIST),,$$(EQCHECK_PLACED_DB)) | $(EQCHECK_DIR)
	rm -rf $(EQCHECK_IN) $(EQCHECK_RUN)/job.yaml $(EQCHECK_RUN)/report.json $(EQCHECK_RUN)/eqcheck.log
	mkdir $(EQCHECK_IN)

# Placed netlist in functional mode, without bond pads and fillers
	$(if $(EQCHECK_NETLIST),cp $(EQCHECK_NETLIST) $(EQCHECK_IN)/cm_chip_placed.v,$(eqcheck_write_netlist))
	test -s $(EQCHECK_IN)/cm_chip_placed.v

# Reference
	cd $(EQCHECK_ROOT) && $(GATESYN) ref --top cm_chip $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  -o $(EQCHECK_IN)/cm_chip_ref.v --findings $(EQCHECK_RUN)/ref.findings -f rtl/files.f \
	  > $(EQCHECK_RUN)/ref.log 2>&1 || { tail -5 $(EQCHECK_RUN)/ref.log; exit 1; }

# Job
	sed -e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	  $(TOOLS_DIR)/eqcheck.yaml > $(EQCHECK_RUN)/job.yaml

# Proof
# Only exit 0 is a proof. A difference ends in 1 and a search without an
# answer in 2, so both fail the target, as does a refused job.
	cd $(EQCHECK_RUN) && \
	  taskset -c $(EQCHECK_CPUS) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  test $$status -eq 0 || grep -v "\[eqcheck\]" eqcheck.out | tail -15; \
	  sed -n 's/^.*\[eqcheck\] //p' eqcheck.out | grep -v "generated-by\|size of diff\|Please refer"; \
	  echo "eqcheck: exit $$status after $$SECONDS s"; \
	  exit $$status
