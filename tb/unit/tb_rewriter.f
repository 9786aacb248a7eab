rtl/etx_pkg.sv
rtl/macro_models/fakeram7_64x256.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/etx_ram_64x256.sv
rtl/etx_clock_gate.sv
rtl/etx_nal_framer.sv
rtl/etx_rewriter.sv
tb/unit/tb_rewriter.sv
