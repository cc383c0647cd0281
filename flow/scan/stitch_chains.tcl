foreach variable {scan_chains scan_report} {
  if {![info exists $variable]} {
    error "SCAN: set $variable before sourcing [info script]"
  }
}
set block [ord::get_db_block]

# NETLIST WALKS
proc scan_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set pin CLK}
      BUF* - HB* {set pin A}
      INV* {set pin A; incr inversions}
      default {break}
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "SCAN: no port $name"
  }
  return $bterm
}

proc scan_is_buffer {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}

proc scan_sinks {net} {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Synthesis names each flop after its generic cell, and $_SDFF_ and $_SDFFE_
# reset in every cycle ($_SDFFCE_ only when enabled).
proc scan_reset_end {inst} {
  set name [$inst getName]
  return [expr {![string match $::sync_first_stage $name] && [regexp {\$_SDFFE?_} $name]}]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm CLK] getNet]]
  if {$source eq "" || [lindex $source 1]} {
    error "SCAN: [$inst getName] is not clocked on the rising edge of an input port"
  }
  dict lappend flops [lindex $source 0] $inst
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "SCAN: [llength [dict get $flops $clock]] scan flops on $clock, which has no chains"
  }
}

# CHAIN ORDER
# Flops are sorted along a serpentine of horizontal bands. A band height of sqrt(3 A / n)
# balances the wire across bands against the wire back and forth within one.
set sync_first_stage {*u_sync_*.meta*}
set chains {}
set first_chain 0
set dbu [$block getDefUnits]
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "SCAN: no scan flops on $clock"
  }
  set members [dict get $flops $clock]
  set size [llength $members]

  set points {}
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach inst $members {
    lassign [scan_center $inst] x y
    lappend points [list $inst $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {max($row_height, sqrt(3.0 * ($x_max - $x_min) * ($y_max - $y_min) / $size))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $y_min) / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

  set start 0
  set clock_chains {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first_chain + $k}]
    set length [expr {$size / $count + ($k < $size % $count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Chain direction
    set scan_in [scan_port $block "scan_in\[$index\]"]
    set scan_out [scan_port $block "scan_out\[$index\]"]
    lassign [$scan_in getFirstPinLocation] in_placed in_x in_y
    lassign [$scan_out getFirstPinLocation] out_placed out_x out_y
    if {$in_placed && $out_placed} {
      lassign [scan_center [lindex $chain 0]] head_x head_y
      lassign [scan_center [lindex $chain end]] tail_x tail_y
      set forward [expr {abs($in_x - $head_x) + abs($in_y - $head_y) + abs($out_x - $tail_x) + abs($out_y - $tail_y)}]
      set backward [expr {abs($in_x - $tail_x) + abs($in_y - $tail_y) + abs($out_x - $head_x) + abs($out_y - $head_y)}]
      if {$backward < $forward} {
        set chain [lreverse $chain]
      }
    }

    lappend clock_chains [list $index $clock $chain]
  }

  # Chain ends
  # scan_out shows the last flop of its chain, which must be known once reset has been applied, so
  # the flop nearest the end that has a synchronous reset takes the last place. A chain without one
  # takes the nearest such flop from a chain of the same clock that has two or more.
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $clock_chains $k] index clock chain
    if {[llength [lsearch -all -exact [lmap inst $chain {scan_reset_end $inst}] 1]] == 0} {
      lassign [scan_center [lindex $chain end]] tail_x tail_y
      set best {}
      for {set j 0} {$j < $count} {incr j} {
        set other [lindex $clock_chains $j 2]
        set positions [lsearch -all -exact [lmap inst [lrange $other 0 end-1] {scan_reset_end $inst}] 1]
        if {$j == $k || [llength $positions] < 2} {
          continue
        }
        foreach position $positions {
          lassign [scan_center [lindex $other $position]] x y
          set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $j $position $distance]
          }
        }
      }
      if {$best ne ""} {
        lassign $best j position
        set other [lindex $clock_chains $j 2]
        lappend chain [lindex $other $position]
        lset clock_chains $j 2 [lreplace $other $position $position]
      }
    }

    # A synchronizer's first stage never ends a chain, because the crossing check rejects a
    # metastable flop on scan_out. A chain without a reset flop keeps its nearest other flop last.
    set last -1
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      if {[string match $sync_first_stage [[lindex $chain $position] getName]]} {
        continue
      }
      if {$last < 0} {
        set last $position
      }
      if {[scan_reset_end [lindex $chain $position]]} {
        set last $position
        break
      }
    }
    if {$last < 0} {
      error "SCAN: chain $index holds only synchronizer first stages"
    }
    lset clock_chains $k 2 [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  lappend chains {*}$clock_chains
  incr first_chain $count
}

# STITCHING
set linked 0
foreach entry $chains {
  lassign $entry index clock chain

  set scan_in [scan_port $block "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr linked
  }

  # Synthesis may share one tie cell and its buffers between the scan_out ports, and
  # the tie net may feed other logic, so only the branch that reaches this port moves.
  set sink [scan_port $block "scan_out\[$index\]"]
  set net [$sink getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [scan_is_buffer $driver] && [llength [scan_sinks $net]] == 1} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [$net getFirstOutput]
  }
  set root $driver
  while {$root ne "NULL" && [scan_is_buffer $root]} {
    set root [[[[$root getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$root ne "NULL" && ![string match TIE* [[[$root getInst] getMaster] getName]]} {
    error "SCAN: scan_out\[$index\] is already driven by [[$root getInst] getName]"
  }

  $sink disconnect
  $sink connect $previous
  while {$net ne "NULL" && [llength [scan_sinks $net]] == 0} {
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[scan_is_buffer $driver]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHECKS
set faults 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master_name]} {
    continue
  }
  if {[lindex [scan_source [[$inst findITerm SE] getNet]] 0] ne "scan_en"} {
    puts "SCAN: [$inst getName]/SE is not on scan_en"
    incr faults
  }
  if {[string match SDFH* $master_name] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    puts "SCAN: [$inst getName] is still looped on itself"
    incr faults
  }
}
set flop_count [tcl::mathop::+ {*}[lmap {clock members} $flops {llength $members}]]
if {$linked != $flop_count} {
  puts "SCAN: $linked of $flop_count scan flops are in a chain"
  incr faults
}
if {$faults} {
  error "SCAN: $faults stitching faults"
}

# REPORT
# QN is the only output of SDFH, so every flop inverts and a chain of odd length
# delivers its scan_in pattern inverted.
set report [open $scan_report w]
puts $report "# chain clock length polarity"
foreach entry $chains {
  lassign $entry index clock chain
  set length [llength $chain]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report "chain $index $clock $length $polarity"
  puts [format "SCAN: chain %2d on %-8s %5d flops, %s" $index $clock $length $polarity]
}
puts $report "# chain position instance x_um y_um"
foreach entry $chains {
  lassign $entry index clock chain
  set position 0
  foreach inst $chain {
    lassign [scan_center $inst] x y
    puts $report [format "%d %d %s %.3f %.3f" $index $position [string map {\\ {}} [$inst getName]] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }
}
close $report
puts "SCAN: $linked flops in [llength $chains] chains, order in $scan_report"
