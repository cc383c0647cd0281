set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_script_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set tile_view_dir $::env(TILE_VIEW_DIR)

# CELL LIBRARIES
# Repair after the tree sees both corners in one session, so that hold buffers
# meet the fast corner without costing setup at the slow one. Each corner
# reads the tile's own view of that corner.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind stem
      read_liberty -corner $scene $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$stem
    }
  }
  read_liberty -corner $scene $tile_view_dir/dcc_tile_$scene.lib
}

set ::sdc_scan_free 1

# The port budgets count from the register whose clock arrival lies nearest the mean, chosen when the
# constraints are read. Read before any parasitics, the choice on r13's global route left hold at FF
# 4.6 ps worse than a choice made with them (-22.4 against -17.8 ps, TNS -1,272 against -840 ps), so
# each stage reads the constraints again once its parasitics are in.
proc read_constraints_again {} {
  read_sdc $::env(SDC_FILE)
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# HOLD REPAIR WITH DELAY CELLS
# The platform bars every *xp* cell, the delay cells among them. Setup is repaired first with them
# barred, then hold with the RVT delay cells free: on the tree stage of r13 that took 1,491 hold
# buffers (1,490 of them HB4xp67) where plain buffers took 2,773, most of them beside IN_REG in
# spine A, the densest region. The delay cells are barred again afterwards.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -verbose
  set_dont_use $delay_cells
}

# SPINE A ROUTING LAYERS
# The detailed router failed in spine A above column 1, most on M4, where the global router saw room
# (run r16: 20,704 violations there after iteration 1, 110 overflow). The global router therefore
# gets half of the horizontal M2 and M4 in spine A, so that wires along the spine move up to M6 and
# the cells' own wiring keeps the lower layers. Halving M3 and M5 as well left 14,661 overflow after
# ten rounds, since the tile pins reach the spine on those layers (run r18).
proc adjust_spine_a_layers {} {
  set block [ord::get_db_block]
  set boxes [lmap row [$block getRows] {expr {[string match spine_a_* [$row getName]] ? [$row getBBox] : [continue]}}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set region [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}]
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
  }
}

# ROUTING LAYERS
# Every global route after the tree uses the same layers and adjustments: signals on M2 to M7, the
# clock on M4 to M7, a quarter of M2 to M5 held back, and spine A's own adjustment.
proc top_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layer value} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0} {
    set_global_routing_layer_adjustment $layer $value
  }
  adjust_spine_a_layers
}

# BLOCK INPUT NETS
# The block inputs' minimum delay of 0 counts from the mean clock arrival, and IN_REG is clocked after
# the mean, so each input takes about two hold buffers. On the net from a notch pin to its port
# buffer, hold repair puts them at the pin end, in the nearest rows: the spine C band below the notch.
# There 1,164 of them packed the band to 96%, and 647 of the global route's 1,561 overflow lay at its
# west end (run r13). These nets are therefore held during hold repair only, which then buffers after
# the port buffer, in spine A beside IN_REG. Held for every repair, they kept no repeater for slew
# either, and 276 port buffers missed the slew limit (run r14). The net after a block input repeater
# in the band is held as well.
proc hold_block_inputs {held} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match in_data* [$bterm getName]] || [$bterm getName] eq "in_valid"} {
      set net [$bterm getNet]
      $net setDoNotTouch $held
      foreach iterm [$net getITerms] {
        if {[string match *_repeater [[$iterm getInst] getName]]} {
          [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch $held
        }
      }
    }
  }
}

# The tile's insertion delay is the mean of the rising and falling clock-tree
# paths of its Liberty view, as the tree builder reads it.
proc tile_insertion_delay {scene} {
  set view [open $::tile_view_dir/dcc_tile_$scene.lib]
  set text [read $view]
  close $view
  set delays [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);} $text]
  if {[llength $delays] != 3} {
    error "no max_clock_tree_path on the clock pin of $::tile_view_dir/dcc_tile_$scene.lib"
  }
  return [expr {([lindex $delays 1] + [lindex $delays 2]) / 2}]
}

# The mean clock arrival at the tile's registers after its clock pin, in ps, which the tile's views
# stage writes beside each timing view. The tiles are balanced against the top with it, since the
# tile's port budgets count from it. The view's insertion delay is its latest register: 303 ps at SS
# in r29's routed tile, where the mean lay at about 258 ps, and a top balanced with the insertion
# delay clocked its registers 54 to 97 ps after the tiles' (run r31, flat timing).
proc tile_register_arrival {scene} {
  set path $::tile_view_dir/dcc_tile_$scene.clock
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_register_clock_arrival (-?[0-9]+(\.[0-9]+)?)$} $text -> value]} {
    error "no mean_register_clock_arrival line in $path"
  }
  return $value
}

# Clock arrival at the top's registers against the mean at each tile's
# registers (its clock pin plus the tile's mean register arrival), in ps. The
# signoff procedures that the constraints source give the top's mean and the
# pins' arrivals.
proc report_tile_balance {} {
  foreach scene {slow fast} {
    set delay [tile_register_arrival $scene]
    set mean [mean_clock_arrival clk $scene]
    set line [format "TILE CLOCK %s: top registers %.0f ps, tile mean register arrival %.0f ps after the pin, tile registers" $scene $mean $delay]
    foreach tile [lsort [lmap cell [get_cells u_tile_*] {get_full_name $cell}]] {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $tile/clk] vertices] 0] rise]
      set pin [sta::time_sta_ui [dict get $arrival clk $scene]]
      append line [format " %.0f" [expr {$pin + $delay}]]
    }
    puts $line
  }
}

# WIRE PARASITICS
# The platform's layer values, then this design's own (layer_rc.tcl), which a fit of the routed top's
# extracted wires gives. With the platform's, the global route after repair read setup +1.7 ps and
# the extracted top -243.8 ps (run r31); the group bus nets' wires carry 0.19 to 0.23 fF/um once
# extracted, against 0.15 to 0.19 in the platform's values.
proc top_layer_rc {} {
  source $::platform_dir/setRC.tcl
  source [file join $::top_script_dir layer_rc.tcl]
}

proc report_corners {} {
  foreach scene {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $scene -format slack_only
    }
  }
  report_tns -max
  report_tns -min
  report_clock_skew -setup
  report_clock_skew -hold
}
