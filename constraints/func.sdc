# willamette_etx functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free, so that its port budget is timed through its buffer
# tree to the SE pin of every scan flop and clock gate. The scan flops' SI
# paths are then timed in this mode as well.

# Port budgets (ps)
set input_stream_budget 500
set output_stream_budget 560
set register_port_budget 5000
set scan_budget 500

source [file join [file dirname [info script]] interfaces.sdc]
