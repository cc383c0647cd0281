set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shift: every scan multiplexer selects its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the clamps follow pwr_cmp_good, so the top chains shift whatever the tiles hold.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir analysis.sdc]
source [file join $constraints_dir dcc_top.ports.sdc]
source [file join $constraints_dir dcc_top.crossings.sdc]
