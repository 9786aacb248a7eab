{
 "top": "willamette_etx",
 "files": [
  "rtl/etx_coder_pkg.sv",
  "rtl/etx_pkg.sv",
  "rtl/etx_arith_coder.sv",
  "rtl/etx_binarizer.sv",
  "rtl/etx_bit_reader.sv",
  "rtl/etx_cavlc_parser.sv",
  "rtl/etx_cbp_table.sv",
  "rtl/etx_clock_gate.sv",
  "rtl/etx_coder_low.sv",
  "rtl/etx_coef_store.sv",
  "rtl/etx_coeff_token_table.sv",
  "rtl/etx_ctx_init_rom.sv",
  "rtl/etx_dispatcher.sv",
  "rtl/etx_event_counters.sv",
  "rtl/etx_exp_golomb.sv",
  "rtl/etx_header_parser.sv",
  "rtl/etx_in_fifo.sv",
  "rtl/etx_lane.sv",
  "rtl/etx_level_decoder.sv",
  "rtl/etx_level_value.sv",
  "rtl/etx_lps_table.sv",
  "rtl/etx_nal_framer.sv",
  "rtl/etx_neighbor.sv",
  "rtl/etx_out_buffer.sv",
  "rtl/etx_parser_queue.sv",
  "rtl/etx_ram_256x128.sv",
  "rtl/etx_ram_256x64.sv",
  "rtl/etx_ram_64x256.sv",
  "rtl/etx_reg_bridge.sv",
  "rtl/etx_regfile_64x64.sv",
  "rtl/etx_regs.sv",
  "rtl/etx_reset_sync.sv",
  "rtl/etx_revision.sv",
  "rtl/etx_rewriter.sv",
  "rtl/etx_run_before_table.sv",
  "rtl/etx_sig8x8_table.sv",
  "rtl/etx_slice_data_parser.sv",
  "rtl/etx_sync.sv",
  "rtl/etx_total_zeros_table.sv",
  "rtl/willamette_etx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "willamette_etx_tb",
  "files": [
   "tb/willamette_etx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/errors/counts.hex",
   "tests/cases/errors/expected.hex",
   "tests/cases/errors/input.hex",
   "tests/cases/idle/counts.hex",
   "tests/cases/idle/expected.hex",
   "tests/cases/idle/input.hex",
   "tests/cases/one_lane/counts.hex",
   "tests/cases/one_lane/expected.hex",
   "tests/cases/one_lane/input.hex",
   "tests/cases/p_slices/counts.hex",
   "tests/cases/p_slices/expected.hex",
   "tests/cases/p_slices/input.hex",
   "tests/cases/short/counts.hex",
   "tests/cases/short/expected.hex",
   "tests/cases/short/input.hex",
   "tests/cases/wide/counts.hex",
   "tests/cases/wide/expected.hex",
   "tests/cases/wide/input.hex",
   "tests/cases/workload/counts.hex",
   "tests/cases/workload/expected.hex",
   "tests/cases/workload/input.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=one_lane",
   "+test=idle",
   "+test=p_slices",
   "+test=wide",
   "+test=errors",
   "+test=registers",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2 +case=wide",
   "+test=backpressure +seed=3 +case=errors",
   "+test=resets +seed=1",
   "+test=resets +seed=2 +case=one_lane +second_case=errors"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/transcoder.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "lane_bin_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}