if {[catch {
  source [file dirname [info script]]/load.tcl
  set rail $::env(RAIL)
  set result [open $::env(RESULT_FILE) w]
  set report_file $::env(REPORT_FILE)

  # OPPOSITE RAILS
  # The cells of one rail are scaled to the other end of its range: the tile
  # copies on VDD_CMP, clock trees included, or every other cell on VDD. An
  # instance derate replaces the global one, so it carries the 5% OCV as well.
  set tile_cells {}
  for {set i 0} {$i < $tile_count} {incr i} {
    lappend tile_cells {*}[get_cells u_tile_$i/*]
  }
  set factor 1.0
  if {$rail ne "none"} {
    set factor $::env(RAIL_FACTOR)
    if {[string match tile_* $rail]} {
      set rail_cells $tile_cells
    } else {
      set rail_cells {}
      foreach cell [get_cells -hierarchical -filter "is_hierarchical==false" *] {
        if {![string match u_tile_* [get_full_name $cell]]} {
          lappend rail_cells $cell
        }
      }
    }
    set_timing_derate -early -cell_delay [expr {0.95 * $factor}] $rail_cells
    set_timing_derate -late -cell_delay [expr {1.05 * $factor}] $rail_cells
    set_timing_derate -early -cell_check $factor $rail_cells
    set_timing_derate -late -cell_check $factor $rail_cells
  }
  puts $result "run corner=$corner mode=$mode rail=$rail factor=$factor tile_cells=[llength $tile_cells]"

  # WHOLE DESIGN
  puts $result [format "design setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

  # TILE CLOCK REFERENCE
  set groups [register_groups]
  set reference {}
  for {set i 0} {$i < $tile_count} {incr i} {
    set sum 0.0
    set count 0
    foreach pin [expr {[dict exists $groups u_tile_$i] ? [dict get $groups u_tile_$i] : {}}] {
      set arrivals [clock_arrivals $pin]
      if {[llength $arrivals]} {
        set sum [expr {$sum + ([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "u_tile_$i has no register with a clock arrival"
    }
    dict set reference u_tile_$i [expr {$sum / $count}]
    puts $result [format "latency tile=u_tile_%d mean=%.1f registers=%d" $i [dict get $reference u_tile_$i] $count]
  }

  # BOUNDARY PINS
  # The net that crosses the boundary is charged to the top, so the split is
  # taken at the first tile pin of an input and at the tile's driver of an
  # output. Each side is measured from the tile's mean clock arrival, as the
  # tile's port budgets are.
  set period [get_property [get_clocks clk] period]
  set uncertainty 30  ;# setup uncertainty of the constraints
  set top_budget 540
  set tile_budget [expr {$period - $uncertainty - $top_budget}]
  puts $result [format "budget period=%.1f top=%.1f tile=%.1f" $period $top_budget $tile_budget]

  proc pin_figure {pins property pick} {
    set value ""
    foreach pin $pins {
      set figure [get_property $pin $property]
      if {![string is double -strict $figure] || abs($figure) > 1e6} continue
      set value [expr {$value eq "" ? $figure : [tcl::mathfunc::$pick $value $figure]}]
    }
    return $value
  }

  foreach direction {in out} patterns {{blk_* rst_n} {res_*}} {
    foreach check {setup hold} {
      set delay [dict get {setup max hold min} $check]
      for {set i 0} {$i < $tile_count} {incr i} {
        set tile u_tile_$i
        set boundary [get_pins [lmap pattern $patterns {string cat $tile / $pattern}]]
        set timed 0
        set worst ""
        set widest {top "" tile ""}
        foreach boundary_pin $boundary {
          set inside {}
          foreach pin [leaf_pins $boundary_pin] {
            set own [string match $tile/* [get_full_name $pin]]
            if {$own && ($direction eq "in" ? [$pin is_load] : [$pin is_driver])} {
              lappend inside $pin
            }
          }
          set slack [pin_figure $inside slack_$delay min]
          set arrival [pin_figure $inside arrival_${delay}_rise $delay]
          set fall [pin_figure $inside arrival_${delay}_fall $delay]
          if {$slack eq "" || $arrival eq ""} continue
          if {$fall ne ""} {
            set arrival [tcl::mathfunc::$delay $arrival $fall]
          }
          incr timed
          set own_part [expr {$arrival - [dict get $reference $tile]}]
          set other_part [expr {$period - $uncertainty - $slack - $own_part}]
          set parts [expr {$direction eq "in" ? [list top $own_part tile $other_part] : [list top $other_part tile $own_part]}]
          set name [string range [get_full_name $boundary_pin] [string length $tile/] end]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name {*}$parts]
          }
          foreach part {top tile} {
            set value [dict get $parts $part]
            if {[lindex [dict get $widest $part] 0] eq "" || $value > [lindex [dict get $widest $part] 0]} {
              dict set widest $part [list $value $name]
            }
          }
        }
        set line "boundary tile=$tile direction=$direction check=$check pins=[llength $boundary] timed=$timed"
        if {$timed} {
          lassign $worst slack name
          append line [format " slack=%.1f pin=%s" $slack $name]
          if {$check eq "setup"} {
            append line [format " top_part=%.1f tile_part=%.1f" [dict get [lrange $worst 2 end] top] \
              [dict get [lrange $worst 2 end] tile]]
            foreach part {top tile} {
              lassign [dict get $widest $part] value name
              append line [format " max_%s_part=%.1f max_%s_pin=%s" $part $value $part $name]
            }
          }
        }
        puts $result $line
      }
    }
  }

  # PATH REPORTS
  proc heading {file text} {
    set stream [open $file a]
    puts $stream "\n[string toupper $text]\n"
    close $stream
  }

  report_tns > $report_file
  report_wns >> $report_file
  foreach delay {max min} {
    heading $report_file "worst path, $delay"
    report_checks -path_delay $delay -format full_clock_expanded >> $report_file
  }
  foreach {label patterns} {"top to tile" {u_tile_*/blk_* u_tile_*/rst_n} "tile to top" {u_tile_*/res_*}} {
    foreach delay {max min} {
      heading $report_file "worst $label path, $delay"
      report_checks -through [get_pins $patterns] -path_delay $delay -format full_clock_expanded \
        -fields {slew cap fanout} >> $report_file
    }
  }

  puts $result "end"
  close $result
} message]} {
  puts "flat_timing: $message"
  exit 1
}
