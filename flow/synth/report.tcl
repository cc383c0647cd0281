set report_file $::env(REPORT_FILE)
set design $::env(DESIGN_NAME)

# LIBRARIES AND NETLIST
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# CELL COUNTS
# Buffers and ties are counted apart, as the sign-off's logic cell figure leaves them out.
set counts [dict create cells 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 clamps 0 blocks 0]
set vt_counts [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    dict incr vt_counts $vt
  } else {
    dict incr counts blocks
  }
  switch -regexp -- $cell {
    {^BUFx}             { dict incr counts buffers }
    {^TIE(HI|LO)}       { dict incr counts ties }
    {^INVx}             { dict incr counts inverters }
    {^(S?DFF|SDF|DHL|DLL)} { dict incr counts flops }
    {^ICG}              { dict incr counts clock_gates }
  }
  if {[string match *u_clamp_* [get_full_name $inst]] && [string match AND2x2* $cell]} {
    dict incr counts clamps
  }
  if {$lib_cell ne ""} {
    set area [expr {$area + [get_property $lib_cell area]}]
  }
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set out [open $report_file w]
puts $out "design $design"
puts $out "netlist $::env(SYNTH_NETLIST)"
puts $out "constraints $::env(SDC_FILE)"
puts $out ""
puts $out [format "%-14s %8d" logic_cells $logic_cells]
dict for {name value} $counts {
  puts $out [format "%-14s %8d" $name $value]
}
dict for {vt value} $vt_counts {
  puts $out [format "%-14s %8d" "vt_$vt" $value]
}
puts $out [format "%-14s %10.1f um2" area $area]
puts $out ""

# TIMING AT WC
puts $out [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

check_setup -verbose >> $report_file
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout slew cap} -digits 1 >> $report_file
report_checks -path_delay max -from [all_inputs] -fields {fanout slew cap} -digits 1 >> $report_file
report_checks -path_delay max -to [all_outputs] -fields {fanout slew cap} -digits 1 >> $report_file
report_checks -path_delay min -digits 1 >> $report_file
