{
 "top": "cgra_tile",
 "files": [
  "rtl/cgra_pkg.sv",
  "rtl/cgra_alu_half.sv",
  "rtl/cgra_alu_unit.sv",
  "rtl/cgra_clock_gate.sv",
  "rtl/cgra_context_mem.sv",
  "rtl/cgra_drive_select.sv",
  "rtl/cgra_kernel_counter.sv",
  "rtl/cgra_mul_tree.sv",
  "rtl/cgra_mul_unit.sv",
  "rtl/cgra_operand_select.sv",
  "rtl/cgra_regfile.sv",
  "rtl/cgra_tile.sv",
  "rtl/cgra_unit_fetch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [],
 "bench": {
  "top": "cgra_tb",
  "files": [
   "rtl/cgra_pkg.sv",
   "rtl/cgra_block_order.sv",
   "rtl/cgra_central_file.sv",
   "rtl/cgra_control.sv",
   "rtl/cgra_feeder.sv",
   "rtl/cgra_fifo.sv",
   "rtl/cgra_input_writer.sv",
   "rtl/cgra_loader.sv",
   "rtl/cgra_output.sv",
   "rtl/cgra_regport.sv",
   "rtl/cgra_reset_sync.sv",
   "rtl/cgra_sequencer.sv",
   "rtl/cgra_spine_context.sv",
   "rtl/cgra_sram_256x64.sv",
   "rtl/cgra_sync.sv",
   "rtl/cgra_top.sv",
   "tb/cgra_tb_checks.sv",
   "tb/cgra_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=cmul",
   "+test=stages",
   "+test=short",
   "+test=backpressure",
   "+test=accumulate",
   "+test=resets",
   "+test=fulldepth",
   "+test=conflicts",
   "+test=streams",
   "+test=lanes_spine"
  ],
  "instance": "dut.u_tile2"
 },
 "spec": "doc/interface.rst",
 "model": "model/cgra_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/cgra_tile.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}