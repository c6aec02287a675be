# ----------------------------------------------------------------------------
# views_constraints.tcl : mode constraints resolved on the final netlist
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_DB        final database
#   VIEW_MODE_SDC  constraints of one mode
#   VIEW_SDC       constraints written here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(VIEW_DB)

# The written file states the propagated clocks of the routed tree outright
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -map_hpins $::env(VIEW_SDC)
