# TILE CLOCK BRANCHES
# The tree builder drives the tiles' clock pins from the tiles' own branch of the tree: a root
# buffer and, below it, two buffers that split the eight pins by x. One of them drove tiles 1, 3, 5
# and 7 over some 320 um of M6 and M7. Routed and extracted, that put the clock at tile 1's pin
# 108 ps after tile 4's, with a 387 ps slew, where the tree stage's estimate read 32 ps (run r29),
# and flat timing found the registers of tiles 1 and 3 clocked 160 ps after those of tiles 0 and 4.
#
# The branch below the root is therefore built again, so that no net of it is long:
# - pins that lie within GROUP_SPAN of each other form a group (with the r30 floorplan: tiles 1
#   and 3, 0 and 4 and 2 and 6 across spine A, and tiles 5 and 7 each alone above the band);
# - each group gets a trunk buffer beside the root, a middle buffer halfway along the way to its
#   pins, and a driver buffer at each pin, all placed in rows (the channels between the tiles
#   have none, so a point over a tile moves to the nearest row);
# - every path from the root to a tile pin thus has three buffers, and each group but the latest
#   takes delay buffers beside the root, ahead of its trunk buffer, of the count and size that bring
#   its pins nearest the latest group's on the estimate;
# - the tiles' registers (each pin plus the tile's mean register arrival, which the tile's views
#   stage writes) then lie later than the top's, so buffers go in ahead of the top's register tree
#   until the two means meet (offset_registers).
# The estimate of short nets stays nearer their extracted delay than that of the long net did. The
# tree stage logs the branches, the balance and the offset.

namespace eval tile_clock {
  variable group_span 40.0
  variable balance_tolerance 4.0
  variable sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  variable driver_size BUFx12f_ASAP7_75t_L
  variable delay_size BUFx4_ASAP7_75t_L
  variable max_delays 8
  variable register_lead 30.0
  # The parasitics that the balance reads: the placement's estimate in the tree stage.
  variable estimate {estimate_parasitics -placement}
}

proc tile_clock::um {value} {
  return [ord::dbu_to_microns $value]
}

proc tile_clock::dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc tile_clock::pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "tile clock: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [um $x] [um $y]]
}

# The nearest point that lies inside a row, in um.
proc tile_clock::row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [um [$box xMin]] + 1.0), [um [$box xMax]] - 2.0)}]
    set py [expr {min(max($y, [um [$box yMin]]), [um [$box yMax]])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq {}} {
    error "tile clock: the block has no rows"
  }
  return [lrange $best 1 2]
}

proc tile_clock::add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "tile clock: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [row_point $x $y] px py
  $inst setLocation [dbu [expr {$px - [um [$master getWidth]] / 2}]] [dbu $py]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# Single-link groups of pins: a pin joins a group when it lies within the span of one of its pins.
proc tile_clock::groups {pins} {
  variable group_span
  set groups {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        lassign [pin_xy $other] ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $group_span} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $pin]]]]
  }
  return $groups
}

# The arrival of the rising clock at a pin at the slow corner, midway between early and late, in
# ps, as the tile balance reports it. Reading a property first brings the timing up to date.
proc tile_clock::arrival {pin_name} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "tile clock: no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# The top's registers and each tile's (its pin plus the tile's mean register arrival), slow corner, in ps.
proc tile_clock::register_arrivals {} {
  set pin_name [lindex [lmap cell [get_cells u_tile_*] {get_full_name $cell}] 0]/clk
  arrival $pin_name
  set top [mean_clock_arrival clk slow]
  set delay [tile_register_arrival slow]
  set tiles [lmap cell [get_cells u_tile_*] {expr {[arrival [get_full_name $cell]/clk] + $delay}}]
  return [list $top [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]]
}

# The latest clock arrival at a group's tile pins, on a fresh estimate.
proc tile_clock::chain_arrival {chain} {
  variable estimate
  {*}$estimate
  return [tcl::mathfunc::max {*}[lmap tile [dict get $chain tiles] {arrival $tile/clk}]]
}

# A setting is the number of delay buffers ahead of the trunk buffer and the size step of those
# delay buffers. They stand beside the root and drive short nets, so the estimate of their delay
# stays near the extracted one, while the trunk and middle buffers, which drive the long nets, keep
# the largest size. Balanced by the trunk and middle buffers' sizes and by BUFx4 delay buffers that
# drove the long net to the middle buffer, the groups slowed with small buffers on long nets grew
# most from the estimate to extraction (runs r31 and r32).
proc tile_clock::apply_setting {chain index setting} {
  variable sizes
  lassign $setting delays size_step
  set trunk [dict get $chain trunk]
  set chain_delays [dict get $chain delay_insts]
  while {[llength $chain_delays] < $delays} {
    set number 0
    while {[[ord::get_db_block] findInst tile_clock_delay_${index}_$number] ne "NULL"} {
      incr number
    }
    set name tile_clock_delay_${index}_$number
    lassign [dict get $chain root_xy] x y
    set delay [add_buffer $name [lindex $sizes $size_step] [[$trunk findITerm A] getNet] $x $y]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [[$delay findITerm Y] getNet]
    lappend chain_delays $delay
  }
  while {[llength $chain_delays] > $delays} {
    set delay [lindex $chain_delays end]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    [$trunk findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    [$trunk findITerm A] connect $input
    set chain_delays [lrange $chain_delays 0 end-1]
  }
  foreach delay $chain_delays {
    $delay swapMaster [[ord::get_db] findMaster [lindex $sizes $size_step]]
  }
  dict set chain delay_insts $chain_delays
  dict set chain setting [list $delays $size_step]
  return $chain
}

proc tile_clock::build {} {
  variable sizes
  variable driver_size
  variable delay_size
  variable balance_tolerance
  set block [ord::get_db_block]

  # THE TILES' BRANCH
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "tile clock: [$inst getName] has no clock net"
      }
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] == 0} {
    error "tile clock: no tile clock pins"
  }
  set old_drivers {}
  foreach iterm $tile_pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "tile clock: [[$iterm getInst] getName]/clk has no driver"
    }
    if {[lsearch -exact $old_drivers [$driver getInst]] < 0} {
      lappend old_drivers [$driver getInst]
    }
  }
  set root_net [[[lindex $old_drivers 0] findITerm A] getNet]
  foreach driver $old_drivers {
    if {[[$driver findITerm A] getNet] ne $root_net} {
      error "tile clock: the buffers above the tile pins hang on different nets"
    }
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        error "tile clock: [$driver getName] also drives [[$iterm getInst] getName]"
      }
    }
  }
  set root [[$root_net getFirstOutput] getInst]
  set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $root_loads] != [llength $old_drivers]} {
    error "tile clock: the root [$root getName] drives [llength $root_loads] cells, not only the [llength $old_drivers] tile buffers"
  }
  lassign [pin_xy [$root findITerm Y]] root_x root_y

  # REMOVE THE OLD BUFFERS
  foreach iterm $tile_pins {
    $iterm disconnect
  }
  foreach driver $old_drivers {
    set net [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # NEW BRANCHES
  set chains {}
  set index 0
  foreach group [groups $tile_pins] {
    set xs [lmap pin $group {lindex [pin_xy $pin] 0}]
    set ys [lmap pin $group {lindex [pin_xy $pin] 1}]
    set gx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set trunk [add_buffer tile_clock_trunk_$index [lindex $sizes 0] $root_net $root_x $root_y]
    # Halfway along the way that runs first along the root's row region, then across. Placed at half
    # the x distance alone, tile 5's middle buffer drove 149 um of wire and took the target (run r33).
    # A group that lies more than 40 um away both across and along, tile 5's, takes the way that
    # crosses first, beside tile 7's branch, and then runs along the spine C band: by the other way
    # its middle buffer sat in spine A and drove 101 um across tile 3, which the global route made
    # about 170 um, so that tile 5's registers were clocked 700 ps after the pin against 534 to 549
    # ps for the other tiles (run r41's first global route). That way across first gave 556 ps
    # against 535 to 567 ps on the same placement.
    set dx [expr {abs($gx - $root_x)}]
    set dy [expr {abs($gy - $root_y)}]
    if {$dy > 40.0 && $dx > 40.0} {
      set half [expr {($dx + $dy) / 2}]
      set sx [expr {$gx >= $root_x ? 1 : -1}]
      set sy [expr {$gy >= $root_y ? 1 : -1}]
      if {$half <= $dy} {
        set mx $root_x
        set my [expr {$root_y + $sy * $half}]
      } else {
        set mx [expr {$root_x + $sx * ($half - $dy)}]
        set my $gy
      }
    } elseif {$dx >= $dy} {
      set half [expr {($dx + $dy) / 2}]
      set sx [expr {$gx >= $root_x ? 1 : -1}]
      set sy [expr {$gy >= $root_y ? 1 : -1}]
      if {$half <= $dx} {
        set mx [expr {$root_x + $sx * $half}]
        set my $root_y
      } else {
        set mx $gx
        set my [expr {$root_y + $sy * ($half - $dx)}]
      }
    } else {
      set mx [expr {($root_x + $gx) / 2}]
      set my [expr {($root_y + $gy) / 2}]
    }
    set middle [add_buffer tile_clock_middle_$index [lindex $sizes 0] [[$trunk findITerm Y] getNet] $mx $my]
    set names {}
    foreach pin $group {
      set tile [[$pin getInst] getName]
      lassign [pin_xy $pin] px py
      set driver [add_buffer tile_clock_$tile $driver_size [[$middle findITerm Y] getNet] $px $py]
      $pin connect [[$driver findITerm Y] getNet]
      lappend names $tile
    }
    lappend chains [dict create trunk $trunk middle $middle tiles $names setting {0 0} delay_insts {} \
      root_xy [list $root_x $root_y]]
    puts [format "TILE CLOCK BRANCH %d: %s, pins about (%.1f, %.1f), middle buffer at (%.1f, %.1f)" \
      $index [join $names {, }] $gx $gy {*}[row_point $mx $my]]
    incr index
  }

  balance $chains
}

# REGISTER TREE OFFSET
# The branch's three buffers and its longest wires bring the tile pins later than the tree builder
# planned, so the tiles' registers would be clocked after the top's. Buffers go in ahead of the root
# of the top's register tree, or come out again where the registers lie late, one at a time, while
# that brings the two means closer.
proc tile_clock::register_chain {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    error "tile clock: no clk port"
  }
  set port_net [$port getNet]
  set trunk [$block findInst tile_clock_trunk_0]
  if {$trunk eq "NULL"} {
    error "tile clock: no tile clock branch"
  }
  set tile_root [[[[$trunk findITerm A] getNet] getFirstOutput] getInst]
  while {[string match tile_clock_delay_* [$tile_root getName]]} {
    set tile_root [[[[$tile_root findITerm A] getNet] getFirstOutput] getInst]
  }
  set roots [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $tile_root ? $iterm : [continue]}
  }]
  if {[llength $roots] != 1} {
    error "tile clock: expected one register tree root on the clk port's net, found [llength $roots]"
  }
  # The delay buffers from the port on.
  set chain {}
  set iterm [lindex $roots 0]
  while {[string match clk_register_delay_* [[$iterm getInst] getName]]} {
    lappend chain [$iterm getInst]
    set loads [lmap load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      expr {[$load isInputSignal] ? $load : [continue]}
    }]
    if {[llength $loads] != 1} {
      error "tile clock: [[$iterm getInst] getName] drives [llength $loads] inputs"
    }
    set iterm [lindex $loads 0]
  }
  return [list $port_net $chain [lindex $roots 0]]
}

proc tile_clock::add_register_delay {} {
  variable delay_size
  lassign [register_chain] port_net chain head
  set index 0
  while {[[ord::get_db_block] findInst clk_register_delay_$index] ne "NULL"} {
    incr index
  }
  lassign [pin_xy $head] x y
  set buffer [add_buffer clk_register_delay_$index $delay_size $port_net $x $y]
  $head disconnect
  $head connect [[$buffer findITerm Y] getNet]
}

proc tile_clock::remove_register_delay {} {
  lassign [register_chain] port_net chain head
  if {![llength $chain]} {
    return 0
  }
  set head [lindex $chain 0]
  set net [[$head findITerm Y] getNet]
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $load disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  $load connect $port_net
  return 1
}

# The top's registers are aimed REGISTER_LEAD ps before the tiles' on the tree stage's estimate, since
# from that estimate to the global route the top's register tree grows more than the tiles' branch:
# by 48 against 8 ps on average in run r31, and by 35 against 1 ps with the branch's delay buffers at
# its root (a trial of this balance on run r33's placement).
proc tile_clock::offset_registers {} {
  variable estimate
  variable register_lead
  {*}$estimate
  lassign [register_arrivals] top tiles
  set tiles [expr {$tiles - $register_lead}]
  puts [format "REGISTER TREE OFFSET: %d buffers ahead of the register tree, top registers %.1f ps, tile registers %.1f ps less the lead of %.0f ps" \
    [llength [lindex [register_chain] 1]] $top $tiles $register_lead]
  # A buffer moves the top's mean by about 25 ps at SS; after each step the step's own effect
  # counts. The loop stops within half a step, so it never takes a step back.
  set effect 25.0
  for {set round 0} {$round < 12 && abs($tiles - $top) > $effect / 2} {incr round} {
    if {$tiles > $top} {
      add_register_delay
    } elseif {![remove_register_delay]} {
      break
    }
    {*}$estimate
    lassign [register_arrivals] new_top new_tiles
    set new_tiles [expr {$new_tiles - $register_lead}]
    set effect [expr {max(2.0, abs($new_top - $top))}]
    set top $new_top
    set tiles $new_tiles
  }
  puts [format "REGISTER TREE OFFSET: %d buffers ahead of the register tree, top registers %.1f ps, tile registers %.1f ps less the lead of %.0f ps" \
    [llength [lindex [register_chain] 1]] $top $tiles $register_lead]
}

# BALANCE
# The group whose pins come latest with no delay buffer sets the target. Each other group takes
# delay buffers of the largest size, one at a time, until its pins reach the target within the
# tolerance; then, with that count and with one buffer fewer, each delay buffer size is tried, and
# the setting nearest the target is kept.
proc tile_clock::balance {chains} {
  variable sizes
  variable balance_tolerance
  variable estimate
  variable max_delays
  set arrivals [lmap chain $chains {chain_arrival $chain}]
  set target [tcl::mathfunc::max {*}$arrivals]
  puts [format "TILE CLOCK TARGET: %.1f ps, groups without delay buffers %s" $target \
    [join [lmap value $arrivals {format %.1f $value}] {, }]]
  for {set i 0} {$i < [llength $chains]} {incr i} {
    if {$target - [lindex $arrivals $i] <= $balance_tolerance} {
      continue
    }
    set chain [lindex $chains $i]
    set count 0
    set arrival [lindex $arrivals $i]
    while {$arrival < $target - $balance_tolerance} {
      if {[incr count] > $max_delays} {
        error "tile clock: group $i stays [format %.1f [expr {$target - $arrival}]] ps short of the target with $max_delays delay buffers"
      }
      set chain [apply_setting $chain $i [list $count 0]]
      set arrival [chain_arrival $chain]
      puts [format "TILE CLOCK SEARCH: group %d, %d delay buffers of %s, %.1f ps" $i $count [lindex $sizes 0] $arrival]
    }
    set best {}
    foreach delays [list [expr {$count - 1}] $count] {
      if {$delays < 1} {
        continue
      }
      for {set step 0} {$step < [llength $sizes]} {incr step} {
        set chain [apply_setting $chain $i [list $delays $step]]
        set arrival [chain_arrival $chain]
        puts [format "TILE CLOCK SEARCH: group %d, %d delay buffers of %s, %.1f ps" $i $delays [lindex $sizes $step] $arrival]
        if {$best eq {} || abs($arrival - $target) < [lindex $best 0]} {
          set best [list [expr {abs($arrival - $target)}] $delays $step]
        }
      }
    }
    lassign $best gap delays step
    lset chains $i [apply_setting $chain $i [list $delays $step]]
  }
  {*}$estimate
  foreach chain $chains {
    lassign [dict get $chain setting] delays step
    set line [format "TILE CLOCK BALANCE: %d delay buffers of %s, trunk %s, middle %s," $delays [lindex $sizes $step] \
      [[[dict get $chain trunk] getMaster] getName] [[[dict get $chain middle] getMaster] getName]]
    foreach tile [dict get $chain tiles] {
      append line [format " %s pin %.1f ps" $tile [arrival $tile/clk]]
    }
    puts $line
  }
  return $chains
}
