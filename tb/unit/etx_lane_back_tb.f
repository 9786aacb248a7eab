rtl/etx_pkg.sv
rtl/etx_coder_pkg.sv
rtl/etx_lps_table.sv
rtl/etx_sig8x8_table.sv
rtl/etx_ctx_init_rom.sv
rtl/etx_coef_store.sv
rtl/etx_binarizer.sv
rtl/etx_coder_low.sv
rtl/etx_out_buffer.sv
rtl/etx_regfile_64x64.sv
rtl/etx_ram_256x64.sv
rtl/etx_arith_coder.sv
rtl/macro_models/fakeregfile_64x64.v
rtl/macro_models/fakeram_256x64.v
tb/unit/etx_lane_back_tb.sv
