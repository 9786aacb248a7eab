rtl/etx_pkg.sv
rtl/macro_models/fakeram_256x64.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/etx_ram_256x64.sv
rtl/etx_clock_gate.sv
rtl/etx_dispatcher.sv
rtl/etx_in_fifo.sv
tb/unit/tb_dispatch_fifo.sv
