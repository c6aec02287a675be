# ----------------------------------------------------------------------------
# config.mk : flow settings for the chip, by stage
# ----------------------------------------------------------------------------

export DESIGN_NAME             =  cm_chip
export DESIGN_NICKNAME         =  cm_chip
export PLATFORM                =  ihp-sg13g2

export CHIP_DIR                ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export CHIP_FLOW_DIR           =  $(CHIP_DIR)/flow

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

PDK_REF                        =  $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR                       =  $(PDK_REF)/sg13g2_sram
SRAM_MACROS                    =  RM_IHPSG13_1P_1024x64_c2_bm_bist \
                                  RM_IHPSG13_1P_1024x32_c2_bm_bist \
                                  RM_IHPSG13_1P_512x64_c2_bm_bist \
                                  RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS         =  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS          =  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES          =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES           =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES               =  $(SLOW_LIB_FILES)

# Pads are instantiated, never inferred.
export DONT_USE_CELLS          =  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES           ?= $(wildcard $(CHIP_DIR)/rtl/*.sv)
export SDC_FILE                ?= $(CHIP_DIR)/constraints/cm_chip_flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core, square. The pad ring takes 320 um (bond pads and seal-ring
# offset of 140 um, pad cells of 180 um), and the core ring 17.5 um inside it.
# A pad row holds 21 pads of 80 um and two 1 um fillers between pads that may
# not abut.
export DIE_SIDE                =  2322
export DIE_AREA                =  0 0 2322 2322
export CORE_AREA               =  337.5 337.5 1984.5 1984.5

# The revision code's tie pairs are held before the floorplan step sweeps
# dead logic and splits tie fanout.
export PRE_FLOORPLAN_TCL       =  $(CHIP_FLOW_DIR)/revision_cells.tcl
export FOOTPRINT_TCL           =  $(CHIP_FLOW_DIR)/pad_ring.tcl
export IO_BONDPAD_SIZE         =  70
export IO_SEALRING_OFFSET      =  70

# SRAM slices and matrix region
export MACRO_PLACEMENT_TCL     =  $(CHIP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO        =  20 20
export EDGE_STRIP              =  50
export SLICE_EDGE_GAP          =  20
export SLICE_CHANNEL           =  120
export MATRIX_DENSITY          =  0.5

export TAPCELL_TCL             =  $(CHIP_FLOW_DIR)/rows.tcl
export PDN_TCL                 =  $(CHIP_FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           =  0.60
export DONT_BUFFER_PORTS       =  1
export GPL_TIMING_DRIVEN       =  1
export GPL_ROUTABILITY_DRIVEN  =  1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops become scan flops after the floorplan, before the grid connects their
# supplies. The pads fix every pin, so the flow skips its first global
# placement, and the chains are stitched after the timing-driven one, before
# repair buffers scan_en and the scan nets.
export POST_FLOORPLAN_TCL      =  $(CHIP_FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL   =  $(CHIP_FLOW_DIR)/global_place_post.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells for metal-only changes go in after the scan stitch
# (flow/spare_cells.tcl, plan section 14). Every standard cell at global
# placement, and the core edge beside every signal pad, lies within
# SPARE_RADIUS um of a cluster, leaving 20 um of the 200 um that the final
# layout must hold for later moves. The cover is computed on SPARE_BIN um
# bins, and a cluster is packed into rows of SPARE_ROW_WIDTH um. The pad
# region is the cells within SPARE_PAD_REACH of the candidate and readout
# pads, a slice's region those within SPARE_SLICE_REACH of its SRAMs.
export SPARE_RADIUS            =  180
export SPARE_BIN               =  20
export SPARE_ROW_WIDTH         =  20
export SPARE_PAD_REACH         =  200
export SPARE_SLICE_REACH       =  200

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
export MIN_ROUTING_LAYER       =  Metal2
export MAX_ROUTING_LAYER       =  Metal5

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN       =  0.1
export SKIP_REPORT_METRICS     =  1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters
# are no larger. Buffers every 150 um gave the core tree 16 levels and
# 1.4 ns of insertion delay; at 600 um it has 7 levels and 1.1 ns, with the
# slew at the registers still under 120 ps.
export CTS_CLUSTER_SIZE        =  8
export CTS_CLUSTER_DIAMETER    =  60
export CTS_BUF_DISTANCE        =  600

# Ports are timed against the clock at their pins, so repair waits until the
# constraints have been read again over the built tree.
export SKIP_CTS_REPAIR_TIMING  =  1
export PRE_CTS_TCL             =  $(CHIP_FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL            =  $(CHIP_FLOW_DIR)/clock_tree.tcl
export CHIP_SDC                =  $(SDC_FILE)

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    =  $(CHIP_FLOW_DIR)/route_layers.tcl

# Repair after the tree runs one corner a session (flow/repair.tcl). The
# router's own repair would load both corners again.
export SKIP_INCREMENTAL_REPAIR =  1
export MAX_REPAIR_ANTENNAS_ITER_GRT =  5
export MAX_REPAIR_ANTENNAS_ITER_DRT =  3

# Plain fill only: the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS              =  sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    =  $(CHIP_FLOW_DIR)/port_layers.tcl
