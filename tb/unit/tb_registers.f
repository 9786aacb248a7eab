rtl/etx_pkg.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/etx_clock_gate.sv
rtl/etx_sync.sv
rtl/etx_reset_sync.sv
rtl/etx_event_counters.sv
rtl/etx_revision.sv
rtl/etx_regs.sv
rtl/etx_reg_bridge.sv
tb/unit/tb_registers.sv
