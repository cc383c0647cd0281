set core_clock [at_mean_arrival clk]

# PARTITION BUDGETS
# A block beat leaves IN_REG or the hold register through the group bus multiplexer, and a result
# passes the clamp and the group OR into the output stage. Each crosses about 400 um of repeated top
# wiring (about 35 ps per 100 um at SS), about 300 ps with the flop and the skew between levels. The
# tile side is one pin register of about 100 ps, so the top gets 540 ps (57% of the period) on both
# sides and the tile keeps 373 ps after uncertainty.
set tile_input_budget 540
set tile_output_budget 540

# The top's shortest path into a tile pin is a flop's clock to output, the group bus select and a
# repeater, over 50 ps at FF. The inputs are held to that figure instead of 0, so the pin registers
# need no hold buffers of their own. Flat timing checks the sum.
set tile_input_hold 50

# BLOCK INPUT
set block_inputs [get_ports {rst_n blk_valid blk_data[*]}]
set_input_delay {*}$core_clock -max $tile_input_budget $block_inputs
set_input_delay {*}$core_clock -min $tile_input_hold $block_inputs

# RESULT OUTPUT
set result_outputs [get_ports {res_valid res_count[*] res_data[*]}]
set_output_delay {*}$core_clock -max $tile_output_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# SCAN
# Chains shift on the core clock. Their ports take 30% of the period in every mode, so they are
# also constrained in functional operation, where a chain end is a functional flop.
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# A free scan_en (::sdc_scan_free, in the flow) is timed like the scan inputs.
if {[info exists ::sdc_scan_free] && $::sdc_scan_free} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
