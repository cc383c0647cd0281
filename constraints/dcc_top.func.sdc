set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# MODE
# The flow sets ::sdc_scan_free to leave scan_en free, so that its repair also meets hold on the shift
# paths, which sign-off times in the shift mode.
if {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
  # Functional operation: scan multiplexers select functional data and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}
# Functional operation: the clamps follow the mode controller, which stays live and timed.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir analysis.sdc]
source [file join $constraints_dir dcc_top.ports.sdc]
source [file join $constraints_dir dcc_top.crossings.sdc]
