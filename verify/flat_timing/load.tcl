set tile_count 8
set corner $::env(CORNER)
set mode $::env(MODE)
set work_dir $::env(WORK_DIR)
set constraints_dir [file normalize [file dirname [info script]]/../../constraints]

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  need_file $::env($name)
}

# CELL LIBRARIES
# One corner per session, as sign-off loads them.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind stem
    read_liberty [need_file $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$stem]
  }
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dcc_top

# TILE INSTANCES
for {set i 0} {$i < $tile_count} {incr i} {
  set tile [get_cells -quiet u_tile_$i]
  if {$tile eq "" || [$tile is_leaf]} {
    error "u_tile_$i is missing or has no netlist"
  }
  if {[llength [get_cells u_tile_$i/*]] == 0} {
    error "u_tile_$i is empty"
  }
}

# UNLINKED INSTANCES
# Physical cells without timing (taps) are written without connections and
# are only counted. Any other leaf without a Liberty cell fails.
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
puts "link: [llength [get_cells -hierarchical *]] instances, $physical unconnected physical cells"
if {[llength $unlinked]} {
  error "instances without a Liberty cell or netlist: [llength $unlinked], for example [join [lrange $unlinked 0 4] {, }]"
}

# PARASITICS
# The tile's file is read once for each copy, under the copy's own path.
read_spef $::env(TOP_SPEF)
for {set i 0} {$i < $tile_count} {incr i} {
  read_spef -path u_tile_$i $::env(TILE_SPEF)
}

# CONSTRAINTS
# The top's own SDC of this mode, as sign-off reads it, with the tree built.
set ::clock_tree_built 1
read_sdc [need_file $constraints_dir/dcc_top.$mode.sdc]

# ANNOTATION
# A driver without parasitics counts only when its net has a load, since
# unloaded outputs (dummy clock loads, unused bits) have no wire.
proc leaf_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

set annotation_file $work_dir/unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [split [read $stream] \n]
close $stream
if {[lsearch -regexp $annotation {^Found \d+ unannotated drivers}] < 0} {
  error "no parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[top_instance] find_pin $name]
  }
  set loaded 1
  if {$pin ne "NULL"} {
    set loaded 0
    foreach other [leaf_pins $pin] {
      set loaded [expr {$loaded || [$other is_load]}]
    }
  }
  if {!$loaded} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
puts "annotation: [llength $unannotated] loaded nets without parasitics, $unloaded unloaded"
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics, for example [join [lrange $unannotated 0 4] {, }]"
}

# TILE REGISTERS
# The mean clock arrival at each tile's registers, midway between early and
# late, is the reference of the tile's port budgets.
proc clock_arrivals {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    lappend values $value
  }
  return $values
}

proc register_groups {} {
  set groups {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
    dict lappend groups $group $pin
  }
  return $groups
}
