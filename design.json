{
 "top": "cm_chip",
 "files": [
  "rtl/cm_sync.sv",
  "rtl/cm_clkmux.sv",
  "rtl/cm_clkgate.sv",
  "rtl/cm_sram_1024x64.sv",
  "rtl/cm_sram_1024x32.sv",
  "rtl/cm_sram_512x64.sv",
  "rtl/cm_sram_512x32.sv",
  "rtl/cm_clkrst.sv",
  "rtl/cm_capture.sv",
  "rtl/cm_ttc.sv",
  "rtl/cm_align.sv",
  "rtl/cm_decluster.sv",
  "rtl/cm_majority.sv",
  "rtl/cm_matrix.sv",
  "rtl/cm_select.sv",
  "rtl/cm_cand_tx.sv",
  "rtl/cm_latency_buffer.sv",
  "rtl/cm_derandomizer.sv",
  "rtl/cm_formatter.sv",
  "rtl/cm_spi.sv",
  "rtl/cm_revcode.sv",
  "rtl/cm_regs.sv",
  "rtl/cm_core.sv",
  "rtl/cm_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.2375,
   "target_ns": 6.2375
  },
  {
   "port": "dbus_clk",
   "period_ns": 12.475,
   "target_ns": 12.475
  },
  {
   "port": "tbus_clk",
   "period_ns": 12.475,
   "target_ns": 12.475
  },
  {
   "port": "spi_sclk",
   "period_ns": 100,
   "target_ns": 100
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cm_tb",
  "files": [
   "tb/cm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=regs",
   "+test=trigger",
   "+test=l1a_busy",
   "+test=resets",
   "+test=ro_latency",
   "+test=seu",
   "+test=pairing",
   "+test=phases",
   "+test=slip",
   "+test=cand_train",
   "+test=queue_loss"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/cm_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cm_chip_func.sdc",
   "constraints/cm_chip_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Design of the Coincidence Matrix ASIC of the ATLAS Barrel Level-1 Muon Trigger (LECC 2002)",
   "Dynamic Derandomizing Buffer (FastRICH readout, FPGA Developers' Forum 2026)"
  ]
 }
}
