source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../checks.tcl

# METAL ECO ON THE ROUTED TOP
# The routed top left two spacing violations at the notch after 40 detailed route iterations, 153
# pins over the slew limit, most of them repeater inputs at the end of 150 to 340 um of routed wire
# that the global route had estimated shorter, and setup misses of 15 ps on in_ready, whose output
# buffer drives over 100 um of wire to the notch (run r28). This stage mends them on the routed
# database: repair_design and repair_timing work on the extracted parasitics, new and resized cells
# are legalized with every other cell locked, and only the nets whose pins were added, resized or
# moved, and the nets that the detailed router marked, are routed again.
read_db $build_dir/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_layer_rc
set_wire_rc -signal -layer M6
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
# The extraction ran in a session of its own (extract.tcl), since extraction in a session drops the
# router's patches from the database that it then writes.
read_spef -corner slow $build_dir/route_eco_in.spef
read_spef -corner fast $build_dir/route_eco_in.spef
read_constraints_again
report_corners
report_check_types -max_slew -max_capacitance -violators

# MARKED NETS
# The detailed router's last report names the nets of each violation ("srcs: net:NAME ..."). A
# violation that names no signal net, or a line that the parser does not know, stops the stage, since
# the violation would then stay.
set drc_nets {}
set violations 0
set report [open $build_dir/route_drc.rpt]
while {[gets $report line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    set named 0
    foreach source [lrange [split $line] 1 end] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "ROUTE ECO: route_drc.rpt names a net $name that the database does not hold"
      }
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set drc_nets [$net getName] $net
        incr named
      }
    }
    if {!$named} {
      error "ROUTE ECO: a routing violation names no signal net: $line"
    }
  } elseif {$line ne "" && ![string match "bbox =*" $line] && ![string match "congestion information:*" $line]} {
    error "ROUTE ECO: unknown line in route_drc.rpt: $line"
  }
}
close $report
puts "ROUTE ECO: $violations routing violations on [dict size $drc_nets] nets"

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FILL BEFORE THE REPAIR
# The fill and decap cells are taken out for legalization. The decap cells are put back where they
# stood, except where a new or moved cell now lies, and the gaps are filled with plain filler cells,
# which hold nothing but the rails. Filled afresh with decap cells, the new neighbours left pins
# without an access point (DRT-1231) on nets that the stage had not touched.
set decaps_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [string match DECAP* [[$inst getMaster] getName]]} {
    lappend decaps_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
if {[llength [lmap inst [$block getInsts] {expr {[string match *FILLER_* [$inst getName]] ? $inst : [continue]}}]]} {
  error "ROUTE ECO: remove_fillers left fill cells in place"
}

# REPAIR
top_routing_layers
set tile_master [[ord::get_db] findMaster dcc_tile]
$tile_master setType PAD
global_route -start_incremental
# ROUTE_ECO_REPAIR lists the repairs, from slew (slew, capacitance and fanout), setup and hold; the
# threshold voltage stage after this one swaps cells for setup and slew on its own. Setup is repaired by
# sizing and buffering only, since the threshold voltage moves stopped with EST-0104 on extracted
# parasitics.
set eco_repair [expr {[info exists ::env(ROUTE_ECO_REPAIR)] ? $::env(ROUTE_ECO_REPAIR) : "slew setup hold"}]
if {![llength $eco_repair] || [llength [lmap repair $eco_repair {expr {$repair in {slew setup hold} ? [continue] : $repair}}]]} {
  error "ROUTE ECO: ROUTE_ECO_REPAIR is '$eco_repair', not a list from slew, setup and hold"
}
if {"slew" in $eco_repair} {
  repair_design -verbose
}
if {"setup" in $eco_repair} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_vt_swap \
    -skip_crit_vt_swap -verbose
}
if {"hold" in $eco_repair} {
  hold_block_inputs 1
  repair_hold 5
  hold_block_inputs 0
}
report_corners
report_check_types -max_slew -max_capacitance -violators

# LEGALIZATION
# Cells that kept their master and place are locked, so that only the new and resized cells move.
# These keep one site free on each side. On r45's routed top, a trial of this stage without that left
# the scan enable pin of an input register, on a net that it had not touched, with no access point
# (DRT-1231), and the detailed router stopped after its first iteration, 70 minutes in. A new or
# resized cell that abuts a locked one changes that cell's pin access, which is the likely cause; the
# trial did not show which cell stood beside the register.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    lappend moving $inst
  }
}
# set_placement_padding -instances takes timing names, so the database cells are padded directly.
foreach inst $moving {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
set reroute $drc_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ROUTE ECO: $changed cells added, resized or moved; $destroyed nets lose their wires, [dict size $reroute] are routed again"
global_route -end_incremental -verbose -congestion_report_file $build_dir/congestion_route_eco.rpt \
  {*}[expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
$tile_master setType BLOCK

# FILL
# The cells that were added, resized or moved are binned by row and by 5 um of x, and a decap cell
# that overlaps one of them stays out. The decap cells are typed CORE while the filler cells go in, so
# that the filler placement sees them.
set bin [ord::microns_to_dbu 5]
set occupied {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend occupied [list [$box yMin] $x] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set decap_masters {}
foreach decap $decaps_before {
  lassign $decap name master location orient
  set cell [[ord::get_db] findMaster $master]
  dict set decap_masters $master $cell
  lassign $location x1 y1
  set x2 [expr {$x1 + [$cell getWidth]}]
  set free 1
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin && $free} {incr x} {
    if {[dict exists $occupied [list $y1 $x]]} {
      foreach span [dict get $occupied [list $y1 $x]] {
        if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
          set free 0
          break
        }
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ROUTE ECO: [llength $decaps_before] decap cells before, $restored put back"

# The gaps in each row are filled with FILLER and FILLERxp5 cells, two sites and one wide. The
# filler placement command cannot serve here, since it places over the decap cells.
proc fill_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]] && [$box yMax] == [lindex [dict get $rows [$box yMin]] 2]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    dict for {y row} $rows {
      if {$y < [$box yMax] && [lindex $row 2] > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wide [[ord::get_db] findMaster FILLER_ASAP7_75t_R]
  set narrow [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
  set count 0
  dict for {y row} $rows {
    lassign $row row_x1 row_x2 - site orient
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    lappend spans [list $row_x2 $row_x2]
    set x $row_x1
    foreach span $spans {
      lassign $span x1 x2
      while {$x + $site <= min($x1, $row_x2)} {
        set master [expr {$x + 2 * $site <= $x1 ? $wide : $narrow}]
        set inst [odb::dbInst_create $block $master ECO_FILLER_$count]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr count
      }
      set x [expr {max($x, $x2)}]
    }
  }
  puts "ROUTE ECO: $count filler cells in the gaps"
}
fill_gaps

# DETAILED ROUTE
check_placement -verbose
global_connect
check_supplies 1
# The detailed router can stop with DRT-1231 on a pin that has no access point left, on a net that
# this stage did not touch. That net loses its wires too and the route runs again, three times at most.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set command [list detailed_route -output_drc $::build_dir/route_eco_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 40}] -verbose 1]
    set failed [catch {tee -variable ::route_text $command} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::route_text]
    if {![llength $pins]} {
      error "ROUTE ECO: detailed route failed: $message"
    }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
        error "ROUTE ECO: DRT-1231 names a pin $pin that the database does not hold"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ROUTE ECO: round $round, $pin has no access point, [$net getName] is routed again"
    }
  }
  error "ROUTE ECO: detailed route still stops with DRT-1231 after three rounds"
}
eco_detailed_route
if {[check_antennas]} {
  error "antenna violations after the metal ECO's detailed route"
}
if {![design_is_routed]} {
  error "unrouted nets after the metal ECO"
}

write_db $build_dir/route_eco.odb
