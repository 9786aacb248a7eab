# The functional constraints with scan_en held at 0, so that its budget starts no path
source constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
