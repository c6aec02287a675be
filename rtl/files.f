// ----------------------------------------------------------------------------
// files.f : RTL source list in compile order
// ----------------------------------------------------------------------------
rtl/cm_sync.sv
rtl/cm_clkmux.sv
rtl/cm_clkgate.sv
rtl/cm_sram_1024x64.sv
rtl/cm_sram_1024x32.sv
rtl/cm_sram_512x64.sv
rtl/cm_sram_512x32.sv
rtl/cm_clkrst.sv
rtl/cm_capture.sv
rtl/cm_ttc.sv
rtl/cm_align.sv
rtl/cm_decluster.sv
rtl/cm_majority.sv
rtl/cm_matrix.sv
rtl/cm_select.sv
rtl/cm_cand_tx.sv
rtl/cm_latency_buffer.sv
rtl/cm_derandomizer.sv
rtl/cm_formatter.sv
rtl/cm_spi.sv
rtl/cm_revcode.sv
rtl/cm_regs.sv
rtl/cm_core.sv
rtl/cm_chip.sv
