# ----------------------------------------------------------------------------
# views_timing.tcl : Liberty timing model of the chip at one corner
# ----------------------------------------------------------------------------

# Inputs from the environment
#   VIEW_DB         final database
#   VIEW_SPEF       its extracted parasitics at this corner
#   VIEW_SDC        functional constraints without board drivers
#   VIEW_CORNER     slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   VIEW_LIB        model written here
#   VIEW_CLOCK_LIB  model of the forwarded clock alone, written here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# One corner a session. With several loaded, a generated clock's latency
# mixes them and the fast model would get slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow_1p08V_125C {
    set pad_view  sg13g2_io_slow_1p08V_3p0V_125C
    set sram_view slow_1p08V_125C
  }
  typ_1p20V_25C {
    set pad_view  sg13g2_io_typ_1p2V_3p3V_25C
    set sram_view typ_1p20V_25C
  }
  fast_1p32V_m40C {
    set pad_view  sg13g2_io_fast_1p32V_3p6V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    puts stderr "views_timing: unknown corner $corner"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $io_lib/$pad_view.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}

read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PNR_TIMER_TCL)
read_spef $::env(VIEW_SPEF)

# rst_n is bounded from its pad with the clock latency ignored, which no
# Liberty arc can state, and a setup arc to a clock pin would hide the tree
# latency in its figure. The model leaves rst_n without arcs.
set_false_path -from [get_ports rst_n]

write_timing_model -library_name cm_chip_$corner -cell_name cm_chip $::env(VIEW_LIB)

# Forwarded clock
# clk_out is a generated clock, so the model above gives it no arc. Without
# the readout clocks the divider output reaches clk_out as data, and this
# second model holds the arc from clk_core to clk_out. Its registers in the
# readout domain are unclocked here, so only the clk_out arc is taken from it.
delete_generated_clock [get_clocks {clk_out clk_rd}]
write_timing_model -library_name cm_chip_$corner -cell_name cm_chip $::env(VIEW_CLOCK_LIB)
