# willamette-etx, three-lane derivative: the 800 MHz block's function
# with three transcode lanes and 11 macros, in an outline of its own.
# Kit and corners: ASAP7, timed at SS (0.63 V, 100 C), TT and FF.
kind = "block"
kit = "asap7"

# The specification estimated about 50,000 instances for three lanes.
# The first synthesis counted 158,277 cells at three lanes, and the
# two-lane netlist has grown about 3.6% since, so the planned size is
# corrected to about 165,000 synthesized cells. The ceiling is twice that.
cells = 330000

[limits]
# 3% per rail at 1.25 times full-load power. Static drop scales with
# current, so the bar at the full-load workload is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7. M8 and M9 carry power from the bumps.
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# IR estimates at 800 MHz: 1.2 mW for each 256-word macro, 0.6 mW for the others.
fakeram_256x128 = 1.2
fakeram_256x64 = 1.2
fakeregfile_64x64 = 0.6
fakeram7_64x256 = 0.6

# Clocks. Functional mode: core at 800 MHz, register port at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift: both clocks at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, functional mode.
# Each link's figure holds for all of its signals, tready and the lane credit included.
# Input stream, west edge: 500 ps.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Output stream, south edge: 560 ps, since the storage DMA sits farther away.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Register port, southwest corner: 5 ns each way on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode, held to the input stream's budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift: every port gets half of the 10 ns shift cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every mode: a mid-size driver at each input, and a
# few pins and a short wire at each output.
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: each of the three lanes sustains at least 0.9 bins per cycle
# on the full-load workload.
[[goal]]
figure = "bench_lane_bin_rate"
min = 0.9

# Outline: by the specification's rule (a 3:2 box, 53% starting
# utilization over the L), about 82,000 um2 for about 23,000 um2 of cells
# and 9,281 um2 of macros. The box may not pass 90,000 um2.
[[goal]]
figure = "die_area_um2"
max = 90000
