rtl/etx_pkg.sv
rtl/etx_coder_pkg.sv
rtl/etx_clock_gate.sv
rtl/etx_ram_256x128.sv
rtl/etx_ram_256x64.sv
rtl/etx_regfile_64x64.sv
rtl/etx_coeff_token_table.sv
rtl/etx_total_zeros_table.sv
rtl/etx_run_before_table.sv
rtl/etx_cbp_table.sv
rtl/etx_exp_golomb.sv
rtl/etx_level_decoder.sv
rtl/etx_level_value.sv
rtl/etx_bit_reader.sv
rtl/etx_parser_queue.sv
rtl/etx_header_parser.sv
rtl/etx_slice_data_parser.sv
rtl/etx_cavlc_parser.sv
rtl/etx_neighbor.sv
rtl/etx_coef_store.sv
rtl/etx_binarizer.sv
rtl/etx_sig8x8_table.sv
rtl/etx_ctx_init_rom.sv
rtl/etx_lps_table.sv
rtl/etx_coder_low.sv
rtl/etx_out_buffer.sv
rtl/etx_arith_coder.sv
rtl/etx_lane.sv
rtl/macro_models/fakeram_256x128.v
rtl/macro_models/fakeram_256x64.v
rtl/macro_models/fakeregfile_64x64.v
tb/unit/tb_lane_front.sv
