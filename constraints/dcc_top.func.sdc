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

# CLAMP ENABLE
# The clamp register changes only while the clamp cells pass zeros (the tiles leave reset as the
# clamps open) or while the output stage discards the blocks in flight (it masks them with the
# clamp register itself as the clamps close). A change that passes a clamp cell's enable is never
# captured in its first cycle, so the enable tree across the die has two core cycles. The RTL's
# clamp_change assertion checks this in every bench run.
set clamp_register [get_cells {u_control.clamp$*}]
set clamp_enables [get_pins {u_clamp_*.g_bit*.u_and/B}]
set_multicycle_path -setup 2 -from $clamp_register -through $clamp_enables
# Clamp enable: the hold check stays at the launch edge of those paths.
set_multicycle_path -hold 1 -from $clamp_register -through $clamp_enables
