if {[catch {
  source [file dirname [info script]]/../flat_timing/load.tcl
  set result [open $::env(RESULT_FILE) w]
  puts $result "run corner=$corner mode=$mode"

  # INSERTION DELAY
  # Early and late arrival of the rising edge of clk at every register,
  # grouped by level: the top's own registers and each tile copy.
  set groups [register_groups]
  set names top
  for {set i 0} {$i < $tile_count} {incr i} {
    lappend names u_tile_$i
  }
  set every {}
  foreach group $names {
    set early {}
    set late {}
    set pins [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
    foreach pin $pins {
      set arrivals [clock_arrivals $pin]
      if {[llength $arrivals]} {
        lappend early [lindex $arrivals 0]
        lappend late [lindex $arrivals 1]
      }
    }
    if {![llength $early]} {
      error "$group has no register with a clock arrival"
    }
    lappend every {*}$early {*}$late
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $result [format "latency group=%s registers=%d timed=%d min=%.1f max=%.1f mean=%.1f" $group \
      [llength $pins] [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
  }
  puts $result [format "latency group=all min=%.1f max=%.1f" [tcl::mathfunc::min {*}$every] [tcl::mathfunc::max {*}$every]]

  # SKEW ACROSS THE BOUNDARY
  # For every register pair that exchanges data across a tile's pins, the
  # capture clock arrival less the launch clock arrival, with the common
  # path's pessimism credited, on the worst path into each endpoint.
  set path_limit 2000
  for {set i 0} {$i < $tile_count} {incr i} {
    foreach direction {in out} patterns {{blk_* rst_n} {res_*}} {
      set pins [get_pins [lmap pattern $patterns {string cat u_tile_$i / $pattern}]]
      foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        set skews {}
        foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count $path_limit \
                            -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {[$path_end is_unconstrained] || ![$path_end is_check]} continue
          lappend skews [expr {-[sta::time_sta_ui [$path_end clk_skew]]}]
        }
        set line "skew tile=u_tile_$i direction=$direction check=$check paths=[llength $skews]"
        if {[llength $skews]} {
          append line [format " min=%.1f max=%.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
        }
        puts $result $line
      }
    }
  }

  puts $result "end"
  close $result
} message]} {
  puts "clock_levels: $message"
  exit 1
}
