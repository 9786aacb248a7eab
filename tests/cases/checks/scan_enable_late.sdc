# The functional constraints with scan_en 1,150 ps late at the port, which leaves its tree 65 ps
source constraints/func.sdc
set_input_delay {*}$clk_edge -max 1150 [get_ports scan_en]
