# ASYNCHRONOUS INPUTS
# Each bound below is one period of clk in the mode: 943 ps in func and bypass, 10 ns in shift, where
# power good is held while the chains shift and its path through the clamps ends at scan_out.
set core_period [get_property [get_clocks clk] period]

# rst_n reaches only the first stage of the core reset synchronizer, which passes both its edges to
# clk, so the core reset is a clk register. The wire is bounded to one core period.
set reset_first_stage [get_pins {u_sync_reset.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage
# rst_n has no clock, so the first stage has no hold relation to it.
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# pwr_cmp_good is the regulator's level, sampled by a two-flop synchronizer and, in scan mode, gating
# the clamps directly. Its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports pwr_cmp_good]
# pwr_cmp_good has no clock and changes only as a slow level, so it has no hold check.
set_false_path -hold -from [get_ports pwr_cmp_good]

# CLOCK CROSSINGS
# The MODE request crosses from ring_clk to clk as a level through a two-flop synchronizer. The wire
# into its first stage is bounded to one core period, so a change lands within a known number of cycles.
set ring_to_core [get_pins {u_control.u_sync_mode.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# The clocks are asynchronous, so the first stage has no hold relation to ring_clk.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Each status bit crosses from clk to ring_clk as a level through its own two-flop synchronizer, with
# the wire into the first stage bounded to one core period like the request. The bits of one change
# leave u_control on one clk edge, so the bound also keeps their arrivals within one core period of
# each other, well inside a ring cycle. The node's qualifier of bit 2 relies on this.
set core_to_ring [get_pins {u_ring.u_sync_*.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# The clocks are asynchronous, so the first stages have no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
