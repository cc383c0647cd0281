source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
top_layer_rc
# The top's long nets run on M6 and M7 over the tiles, so signal wires are
# estimated with M6's resistance, not the platform's average of the lower
# layers, which put a repeater every few tens of um on the buses.
set_wire_rc -signal -layer M6
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, while the trunks run on
# M4 to M7, so the tree is built and timed with M5's own resistance.
set_wire_rc -clock -layer M5

# CLOCK TREE
# The tile clock pins are macro sinks. The tree builder reads each tile's
# insertion delay from the clock-tree paths of its Liberty view and starts
# the tile's branch that much earlier than the register tree. Views of the
# placed tile are written with ideal clocks, and their clock-tree path is the
# delay of the unbuffered clock net, so with those the tiles are balanced as
# plain sinks.
set placed_view [string match */placed [file normalize $tile_view_dir]]
puts [format "TILE CLOCK: insertion delay %.0f ps in the slow view, %.0f ps in the fast view%s" \
  [tile_insertion_delay slow] [tile_insertion_delay fast] [expr {$placed_view ? ", not used (placed tile)" : ""}]]
puts [format "TILE CLOCK: mean register arrival %.0f ps after the pin in the slow view, %.0f ps in the fast view" \
  [tile_register_arrival slow] [tile_register_arrival fast]]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -repair_clock_nets \
  {*}[expr {$placed_view ? "-no_insertion_delay" : ""}]

# LEAF SPANS
# The tree builder left a few leaf buffers with sinks up to 126 um apart along
# spine A, and the far sinks of one got their clock 105 ps late at FF after
# extraction, which failed hold on scan paths beside them (run r20). A sink
# more than 30 um from its leaf buffer moves to the nearest other leaf buffer.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match clkbuf_leaf_*_clk_regs [$inst getName]] ? $inst : [continue]}
}]
set limit [ord::microns_to_dbu 30]
set moved 0
foreach leaf $leaves {
  lassign [center $leaf] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [center [$iterm getInst]] sink_x sink_y
    if {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y) <= $limit} {
      continue
    }
    set nearest {}
    foreach other $leaves {
      lassign [center $other] other_x other_y
      set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
      if {$other ne $leaf && ($nearest eq {} || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $other]
      }
    }
    $iterm disconnect
    $iterm connect [[[lindex $nearest 1] findITerm Y] getNet]
    incr moved
  }
}
puts "LEAF SPANS: $moved sinks moved to a nearer leaf buffer"

# SELECT REGISTERS
# The input stage's select registers start the top's longest paths, through
# their fanout trees, the group bus and the output stage, and their leaf
# buffers clocked them 86 ps after the output stage's registers (run r22).
# Their own inputs had over 230 ps of setup slack in that run. Each is
# clocked one tree level earlier, by a buffer of its own beside it that the
# net ahead of its leaf buffer's driver feeds. Hung on the net ahead of the
# leaf buffer itself, among that net's other loads, one of them saw 60.9 ps of
# clock slew at TT against the 60 ps limit (run r31).
set early 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_input.beat*_select*} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[string match clkbuf_leaf_* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  set feed [[$driver findITerm A] getNet]
  set block [ord::get_db_block]
  set name clk_select_[incr early]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
}
global_connect
puts "SELECT REGISTERS: $early clocked one tree level earlier, each by a buffer of its own"

# PORT REGISTER AT THE NOTCH
# The control stage's ready register, which drives in_ready, and the core reset synchronizer sit at
# the east end of the spine C band, and their leaf buffer hangs on a level of the tree in spine A,
# about 130 um away. Through it the ready register was clocked 58.0 ps after the mean against the
# 47.2 ps that the port registers may lie from it (run r31). Its leaf buffer is fed one level
# earlier.
set ready [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match {u_control.in_ready*} [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
}]
if {[llength $ready] != 1} {
  error "PORT REGISTER: [llength $ready] ready registers found, one expected"
}
set leaf [[[[lindex $ready 0] findITerm CLK] getNet] getFirstOutput]
set parent [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
set feed [[[$parent getInst] findITerm A] getNet]
[[$leaf getInst] findITerm A] disconnect
[[$leaf getInst] findITerm A] connect $feed
puts "PORT REGISTER: [[$leaf getInst] getName] fed from [$feed getName], ahead of [[$parent getInst] getName]"

estimate_parasitics -placement
detailed_placement
report_clock_skew -setup
report_clock_latency

# PROPAGATED CLOCKS
# The port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tile_balance

# The tiles' branch is built again with short nets (tile_clock.tcl).
source [file dirname [info script]]/tile_clock.tcl
tile_clock::build
tile_clock::offset_registers
detailed_placement
estimate_parasitics -placement
report_tile_balance
report_corners

# TIMING REPAIR
# Hold is repaired with 20 ps to spare, because flat timing across both
# levels reads hold inside and at the tile a few ps worse than the views.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
hold_block_inputs 1
repair_hold 20
hold_block_inputs 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_design_area
report_tile_balance
report_corners

write_db $build_dir/cts.odb
