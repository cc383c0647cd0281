set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan shift: every scan multiplexer selects its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir analysis.sdc]
source [file join $constraints_dir dcc_tile.ports.sdc]
