set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# MODE
# Functional operation: scan multiplexers select functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the clamps follow the mode controller.
set_case_analysis 0 [get_ports scan_mode]

# Bypass with PD_CMP off: the controller's bypass select holds 1, so each group's input bus is gated
# into its result bus and no tile receives a block. The kit's flops have only QN, which carries the
# inverse of the register, so QN is held at 0.
set_case_analysis 0 [get_pins {u_control.bypass$*/QN}]
# Bypass with PD_CMP off: the controller's clamp enable holds 1, so every tile output is forced to zero
# and carries no data. QN carries the inverse of the register, as above.
set_case_analysis 0 [get_pins {u_control.clamp$*/QN}]

source [file join $constraints_dir analysis.sdc]
source [file join $constraints_dir dcc_top.ports.sdc]
source [file join $constraints_dir dcc_top.crossings.sdc]
