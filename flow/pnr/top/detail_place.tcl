source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../checks.tcl

read_db $build_dir/place_gp.odb
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The top's long nets run on M6 and M7 over the tiles, so signal wires are
# estimated with M6's resistance, not the platform's average of the lower
# layers, which put a repeater every few tens of um on the buses.
set_wire_rc -signal -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]
set placed_cells [lmap inst [$block getInsts] {$inst getName}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The half perimeter of the box around a net's instance pins, in database units.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# FENCE MEMBERS
# Cells added in this stage belong to no group, and the legalizer keeps them
# out of the fenced spine C band and control strip however near they lie. A
# leaf buffer of the clamp enable tree among tile 5's clamps thus ended 91 um
# away in spine A (run r22). A new cell that lies nearer a fence than spine A
# joins the fence's group.
proc join_fences {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  set spine_a [lmap row [$block getRows] {expr {[string match spine_a_* [$row getName]] ? [$row getBBox] : [continue]}}]
  lappend areas [list [tcl::mathfunc::min {*}[lmap box $spine_a {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $spine_a {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $spine_a {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $spine_a {$box yMax}]] NULL]
  set known {}
  foreach name $::placed_cells {
    dict set known $name 1
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [center $inst] x y
    set nearest {}
    foreach area $areas {
      lassign $area x1 y1 x2 y2 group
      set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
    if {[lindex $nearest 1] ne "NULL"} {
      [lindex $nearest 1] addInst $inst
      incr joined
    }
  }
  puts "FENCE MEMBERS: $joined new cells joined a fence"
}

# FANOUT TREES
# repair_design buffers a net along its Steiner tree. The clamp enable and
# scan_en reach thousands of cells along the spines, so that gives a chain of
# some 90 buffers and 3 ns. Both get a tree by location instead: the loads in
# groups of 24 behind a buffer each, taken along 20 um strips of the die,
# those buffers in groups of 12, and so on up to the driver. Groups taken
# along the strips gave the clamp enable upper buffers whose nets spanned
# half the die, and the inputs of its second-level buffers were the worst
# slews of the top, 677 ps against 320 ps at SS (run r40). A compact tree,
# the clamp enable's, instead takes its upper groups by halving the set
# across its longer side until each part holds 6 buffers at most. The other
# trees keep their groups, since they carry the select paths that set the
# top's setup slack, and a compact tree is one level deeper there.
proc split_by_location {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}
proc build_fanout_tree {net {compact 0}} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set limit [expr {$level ? ($compact ? 6 : 12) : 24}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} {
      break
    }
    set master [[ord::get_db] findMaster [expr {$level ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]]
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend placed [list [expr {$y / [ord::microns_to_dbu 20]}] $x $y $iterm]
    }
    if {$level && $compact} {
      set groups [split_by_location $placed $limit]
    } else {
      set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
      set groups {}
      for {set first 0} {$first < [llength $placed]} {incr first $limit} {
        lappend groups [lrange $placed $first [expr {$first + $limit - 1}]]
      }
    }
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name [$net getName]_tree${level}_$index
      # A net and an instance of one name are not legal Verilog, so the branch net takes a suffix.
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_y]
      foreach entry $group {
        [lindex $entry 3] disconnect
        [lindex $entry 3] connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
  puts "FANOUT TREE: [$net getName] in $level levels"
}
build_fanout_tree [$block findNet clamp_pass] 1

# Synthesis gives the group bus and output selects and the bypass flag
# a tree of 57 to 114 BUFx3 in three or four levels, which took 230 ps from
# the select register to its muxes (run r18). Such trees are taken apart
# and built again by location. A port buffer stays, since destroying its
# net would take the port with it: scan_out[1]'s buffer, after a select
# register at a chain's end, went so in run r39.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [[$inst findITerm QN] getNet]
  set buffers {}
  set loads {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUFx* [[$load getMaster] getName]] && ![llength [[[$load findITerm Y] getNet] getBTerms]]} {
          lappend buffers $load
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  if {[llength $loads] <= 256 || [llength $buffers] == 0} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "FANOUT TREE: [$inst getName] had [llength $buffers] buffers"
  build_fanout_tree $root
}
set scan_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_fanout_tree [[$scan_buffer findITerm Y] getNet]
global_connect

# GROUP BUS REPEATERS
# A group bus bit runs from its driver at the foot of the column 1/2 channel
# to the tiles of every column. repair_design strings half a dozen small
# buffers along such a net, which filled spine A above column 1. Each bit is
# instead repeated once in every further column at the bit's tile pins, by a
# repeater that drives that column's loads and the repeater of the next
# column. The even bus stays in spine A. The odd bus, which serves tiles 5 and
# 7 in spine C as well as tiles 1 and 3, is repeated in the spine C band from
# the driver's own column on, so that it climbs to spine C over the driver's
# column and does not run along spine A at all.
proc middle_row_y {prefix} {
  set ys [lsort -integer [lmap row [$::block getRows] {
    expr {[string match ${prefix}_* [$row getName]] ? [lindex [$row getOrigin] 1] : [continue]}
  }]]
  return [lindex $ys [expr {[llength $ys] / 2}]]
}
# A spine A repeater drives two tile pins and a few bypass gates. As BUFx12f the 354 of them took
# 93 um2 of spine A, and as BUFx6f 52 um2 (run r16).
set repeaters [list [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] [middle_row_y spine_a] NULL \
  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] [middle_row_y spine_c_band] [$block findGroup spine_c_band]]
# The odd bus's loads in spine A (tiles 1 and 3 and the output stage) hang
# on a repeater of their own in spine A below the band repeater. Driven
# from the band, 90 um above, their far ends saw over 400 ps of slew, and
# an output stage gate took 230 ps on the worst path (run r22). In the
# driver's own column that repeater hangs on the driver's net in spine A,
# not on the band repeater's: there the band repeater's net ran from the
# band to column 0 and back down to spine A, 260 um with about 100 um of
# M2, and its spine A repeater's input was the worst slew of run r39
# (614 ps at group_bus_973_column1_spine_a).
set down_repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set spine_a_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {
  expr {[string match spine_a_* [$row getName]] ? [[$row getBBox] yMax] : [continue]}
}]]
set spine_a_top [expr {$spine_a_top + [ord::microns_to_dbu 5]}]
set column_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    lappend column_tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set column_tiles [lsort -integer -index 0 $column_tiles]
proc column_of {x} {
  set column 0
  foreach entry [lrange $::column_tiles 1 end] {
    if {$x >= [lindex $entry 0] - [ord::microns_to_dbu 6]} {
      incr column
    }
  }
  return $column
}
set repeated 0
foreach net [$block getNets] {
  if {![regexp {^group_bus\\?\[(\d+)\\?\]$} [$net getName] -> bus_bit]} {
    continue
  }
  set bit [expr {$bus_bit % 512}]
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set driver_column [column_of [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      dict lappend loads [column_of [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
    }
  }
  lassign [lrange $repeaters [expr {3 * ($bus_bit / 512)}] end] repeater repeater_y band
  set feed $net
  for {set column [expr {$band eq "NULL" ? $driver_column - 1 : $driver_column}]} {$column >= 0} {incr column -1} {
    if {[llength [dict keys $loads]] == 0 || [tcl::mathfunc::min {*}[dict keys $loads]] > $column} {
      break
    }
    set tile [lindex $column_tiles $column 1]
    set pin_box [[$tile findITerm "blk_data\[$bit\]"] getBBox]
    set name group_bus_${bus_bit}_column$column
    set buffer [odb::dbInst_create $block $repeater $name]
    set branch [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    set column_loads [expr {[dict exists $loads $column] ? [dict get $loads $column] : {}}]
    set spine_a_loads {}
    foreach iterm $column_loads {
      $iterm disconnect
      if {$band ne "NULL" && [[$iterm getBBox] yMax] < $spine_a_top} {
        lappend spine_a_loads $iterm
      } else {
        $iterm connect $branch
      }
    }
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$repeater getWidth]) / 2}] $repeater_y
    $buffer setPlacementStatus PLACED
    if {$band ne "NULL"} {
      $band addInst $buffer
    }
    if {[llength $spine_a_loads]} {
      set down [odb::dbInst_create $block $down_repeater ${name}_spine_a]
      set down_branch [odb::dbNet_create $block ${name}_spine_a_y]
      [$down findITerm A] connect [expr {$column == $driver_column ? $feed : $branch}]
      [$down findITerm Y] connect $down_branch
      set xs {}
      foreach iterm $spine_a_loads {
        $iterm connect $down_branch
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      $down setLocation [expr {$x - [$down_repeater getWidth] / 2}] [middle_row_y spine_a]
      $down setPlacementStatus PLACED
      incr repeated
    }
    set feed $branch
    incr repeated
  }
}
puts "GROUP BUS: $repeated repeaters"
global_connect

# IN_READY AT THE NOTCH
# in_ready leaves at the notch's south-west corner, above the east end of the spine C band, while the
# global placer put its gate, the registers that feed the gate and its port buffer in spine A beside
# their other loads, 94 um below. The port path then took six stages and some 190 um of wire against
# the port's budget of 393 ps, and missed setup by 15 ps (run r28) and 9.2 ps (run r29). The port
# buffer, the gate, the registers behind its inputs (the control stage's ready register and the core
# reset synchronizer's last stage) and the synchronizer's first stage move to the band's east end
# below the pin, and each gate input is taken from its register's own net rather than through
# buffers of that register's fanout. A buffer passes its input unchanged, so the logic stays the
# same. The registers' other loads are internal and have a whole cycle. In_ready then met setup by
# 132 ps (run r30).
proc buffer_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set ready_band_box [lindex [[$block findRegion spine_c_band] getBoundaries] 0]
set ready_band_group [$block findGroup spine_c_band]
set ready_bterm [$block findBTerm in_ready]
set ready_pin_box [[lindex [$ready_bterm getBPins] 0] getBBox]
set ready_port_buffer [[[$ready_bterm getNet] getFirstOutput] getInst]
set ready_output [buffer_source [[$ready_port_buffer findITerm A] getNet]]
set ready_gate [[$ready_output getFirstOutput] getInst]
if {[[$ready_port_buffer findITerm A] getNet] ne $ready_output} {
  [$ready_port_buffer findITerm A] disconnect
  [$ready_port_buffer findITerm A] connect $ready_output
}
set ready_cells [list $ready_port_buffer $ready_gate]
foreach iterm [$ready_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set source [buffer_source [$iterm getNet]]
  if {$source ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $source
  }
  set register [[$source getFirstOutput] getInst]
  if {![[$register getMaster] isSequential]} {
    error "IN_READY: the gate [$ready_gate getName] is fed by [$register getName], which is no register"
  }
  lappend ready_cells $register
  # The reset synchronizer's first stage goes with its last, and so do the inverters between them
  # (the flops have only an inverted output).
  set chain {}
  set driver [[[$register findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match u_sync_reset.* [[$driver getInst] getName]] && [[[$driver getInst] getMaster] isSequential]} {
    lappend ready_cells {*}$chain [$driver getInst]
  }
}
set x [expr {min(([$ready_pin_box xMin] + [$ready_pin_box xMax]) / 2, [$ready_band_box xMax]) - [ord::microns_to_dbu 4]}]
foreach inst $ready_cells {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [middle_row_y spine_c_band]
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $ready_band_group addInst $inst
}
puts "IN_READY: [join [lmap inst $ready_cells {$inst getName}] {, }] moved below the pin"

# DRIVER SIZES
# The pair and column ORs of tiles 2 and 6 and of the odd pair are OR2x2 gates beside their tile pins,
# and 512 of them drive a result bit some 110 um along spine A to its output stage gate. Routed, such
# a net carried about 50 fF, 21 of the 62 pins over the slew limit at SS were their far ends, and the
# threshold voltage swaps of the ECO had no faster flavour left for them (run r34). A two-input gate
# of drive 2 whose net spans more than 100 um takes the same function at drive 6 in its place, which
# is 0.324 um wider, where a driver buffer beside it would take 0.54 um and a stage. The clamps stay
# as they are, since their inputs sit on the tile output nets, which the flow never changes.
set sized 0
foreach inst [$block getInsts] {
  if {[string match u_clamp_* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {^((AND|OR)2)x2(_ASAP7_75t_(R|L|SL))$} [$master getName]  -> function - flavour]} {
    continue
  }
  set larger [[ord::get_db] findMaster ${function}x6$flavour]
  set net [[$inst findITerm Y] getNet]
  if {$larger eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
    continue
  }
  set span [net_span $net]
  if {$span <= [ord::microns_to_dbu 100]} {
    continue
  }
  $inst swapMaster $larger
  incr sized
}
puts "DRIVER SIZES: $sized two-input gates to drive 6"

# DRIVER BUFFERS
# The group bus muxes and the output stage's bypass gates are x1 gates that
# drive 60 to 200 um of wire, and repair_design strings two or three small
# buffers along each such net, most of them in spine A above column 1 (run
# r18). One BUFx6f beside the driver serves the whole net instead. Registers
# count too, since a select register drives its tree's root buffers at the
# centre of their loads, and three BUFx4f before them took 120 ps (run r21).
# So does the reset synchronizer, whose x1 output took 134 ps on the worst
# path to in_ready (run r23).
set driver_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set buffered 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isBlock] || ![regexp {^(AOI|OAI|AO|OA|NAND|NOR|AND|OR|XOR|XNOR|MAJ|INV|SDFH|DFFH|DFFASRHQN)[0-9]*x(1|p[0-9]+)_} [$driver_master getName]]} {
    continue
  }
  set span [net_span $net]
  if {$span <= [ord::microns_to_dbu 60]} {
    continue
  }
  set name [$net getName]_driver
  regsub -all {[\\\[\]]} $name {_} name
  set buffer [odb::dbInst_create $block $driver_buffer $name]
  set branch [odb::dbNet_create $block ${name}_y]
  foreach iterm [$net getITerms] {
    # The in_ready port path's own cells stay on the driver's net.
    if {[$iterm isInputSignal] && [$iterm getInst] ni $ready_cells} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[[$driver getInst] getGroup] ne "NULL"} {
    [[$driver getInst] getGroup] addInst $buffer
  }
  incr buffered
}
puts "DRIVER BUFFERS: $buffered"
global_connect

# INPUT REPEATERS
# A block input's port buffer sits beside its IN_REG bit, up to 270 um from
# the notch pin, and the port's driving cell then gave up to 670 ps of slew
# at it (run r22). Ports more than 150 um from their buffer get a repeater
# where the net crosses the spine C band, the ring and scan inputs of the
# north edge as well (run r23). Hold on the block inputs stays with the port
# buffer in spine A, so hold repair leaves the repeater's net alone as well.
# scan_mode is held by case analysis in the flow's constraints, so the port buffer step passes it by
# and repair leaves its constant net alone. Its port's driving cell then drove two gates in spine A,
# some 180 um from the north pin, with 430 ps of slew on the repaired global route (run r33), which
# the electrical check counts. Such an input, with more than one load, gets a repeater in the spine
# C band below its pin, which drives every load.
set band_box [lindex [[$block findRegion spine_c_band] getBoundaries] 0]
set band_group [$block findGroup spine_c_band]
set input_repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
# Where a pin's net meets the spine C band's middle row. Placed below its pin, every repeater of the
# notch's west edge had the same x, and 280 of the 294 stood in the band between x 218.5 and 233.7
# um, where VDD dropped 1.98% against the 1.9% limit at the notch corner (run r41), while their
# loads in spine A lie between x 240 and 320 um. Placed halfway in x between pin and loads, which
# lengthens no Manhattan path, since the band lies between the pins and spine A, they spread over x
# 235 to 274 um, but all 280 nets then turned east along spine C under the notch, whose gcells
# from x 228 to 239 um and y 177 to 190 um overflowed, 62 of the global route's 116 after the tree
# (42 in run r41). So only a net whose loads' centre lies more than BAND_EAST_MIN um east of its pin
# (about the farther half of the west edge's nets) takes the halfway point, no nearer than BAND_EAST_GAP
# um east of the pin. Any other stays below its pin, and one from the notch's west edge (a pin below
# the die's top edge) BAND_WEST_SHIFT um west of it, in the column 1/2 channel, clear of the notch
# corner.
set band_east_min [ord::microns_to_dbu 55]
set band_east_gap [ord::microns_to_dbu 6]
set band_west_shift [ord::microns_to_dbu 6]
proc band_x {pin_box loads} {
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set xs {}
  foreach load $loads {
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {$load_x - $pin_x > $::band_east_min} {
    return [expr {max(($pin_x + $load_x) / 2, $pin_x + $::band_east_gap)}]
  }
  if {[$pin_box yMax] < [[$::block getDieArea] yMax]} {
    return [expr {$pin_x - $::band_west_shift}]
  }
  return $pin_x
}
# A repeater in the spine C band's middle row at x, between a net and the given loads.
proc band_repeater {net loads target_x name} {
  set x [expr {min(max($target_x, [$::band_box xMin]), [$::band_box xMax] - [$::input_repeater getWidth])}]
  set buffer [odb::dbInst_create $::block $::input_repeater $name]
  set branch [odb::dbNet_create $::block ${name}_y]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x [middle_row_y spine_c_band]
  $buffer setPlacementStatus PLACED
  $::band_group addInst $buffer
}
# A port buffer moves to the spine C band's middle row below its pin and joins the band's group.
proc to_band {port_buffer pin_box} {
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {min(max($pin_x, [$::band_box xMin]), [$::band_box xMax] - [[$port_buffer getMaster] getWidth])}]
  $port_buffer setLocation $x [middle_row_y spine_c_band]
  $port_buffer setPlacementStatus PLACED
  if {[$port_buffer getGroup] ne "NULL"} {
    [$port_buffer getGroup] removeInst $port_buffer
  }
  $::band_group addInst $port_buffer
}
# The port buffers of the north edge's inputs start near their pins, so the distance test below
# passes them by, but the legalizer, which keeps cells of no group out of the fenced band and strip,
# then carried them down to spine A: ring_in_data's port nets ran about 180 um from the pin with no
# repeater, and six of them read 337 to 407 ps of slew at SS, while scan_in[15], [16], [19] and [20]
# ran down to spine A and back up to tiles 5 and 7 (run r34). Moved to the spine C band below their
# pins, all of them, the buffers of the inputs whose loads lie in spine A then drove 90 um and more
# down to them: the ring inputs' gates read up to 512 ps of slew, and scan_in[9] missed setup into
# tile 2 by 40.4 ps (run r37). So a port buffer whose loads lie nearer the band than spine A (tiles
# 5 and 7, the band and the control strip) moves to the band's middle row below its pin and joins the
# band's group, and any other moves to spine A's middle row at the centre of its loads, where the
# distance test below gives its port net a repeater in the band.
set die_top [[$block getDieArea] yMax]
set band_middle [expr {([$band_box yMin] + [$band_box yMax]) / 2}]
set spine_a_middle [middle_row_y spine_a]
set north_band 0
set north_spine_a 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set loads [[$bterm getNet] getITerms]
  if {[$pin_box yMax] < $die_top || [llength $loads] != 1} {
    continue
  }
  set port_buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $ys]} {
    error "NORTH EDGE INPUTS: the port buffer [$port_buffer getName] of [$bterm getName] drives nothing"
  }
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs($load_y - $band_middle) < abs($load_y - $spine_a_middle)} {
    to_band $port_buffer $pin_box
    incr north_band
  } else {
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    $port_buffer setLocation [expr {$load_x - [[$port_buffer getMaster] getWidth] / 2}] $spine_a_middle
    $port_buffer setPlacementStatus PLACED
    if {[$port_buffer getGroup] ne "NULL"} {
      [$port_buffer getGroup] removeInst $port_buffer
    }
    incr north_spine_a
  }
}
puts "NORTH EDGE INPUTS: $north_band port buffers moved to the spine C band, $north_spine_a to spine A beside their loads"
set input_repeated 0
set unbuffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] >= 2} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    band_repeater $net $loads [band_x $pin_box $loads] [$bterm getName]_port_repeater
    incr unbuffered
    continue
  }
  if {[llength $loads] != 1} {
    continue
  }
  set port_buffer [[lindex $loads 0] getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [center $port_buffer] buffer_x buffer_y
  if {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) <= [ord::microns_to_dbu 150]} {
    continue
  }
  band_repeater $net $loads [band_x $pin_box $loads] [$port_buffer getName]_repeater
  incr input_repeated
}
puts "INPUT REPEATERS: $input_repeated, and $unbuffered for inputs without a port buffer"
global_connect

# NORTH EDGE OUTPUTS
# The ring and scan outputs leave on the north edge, where the only rows are the control strip's few
# um at its west end. Global placement put their port buffers beside their drivers in spine A, so
# each drove about 180 um of wire up to its pin: a scan output's port net took 146 ps with 441 ps of
# slew, and scan_out[17] missed setup by 8.3 ps on the repaired global route, since its path ran from
# tile 6's clamps up to the band, back down to spine A and up again to the pin (run r33). Each such
# port buffer moves to the spine C band below its pin and joins the band's group; the repair that
# follows buffers the net from its driver.
set die_top [[$block getDieArea] yMax]
set north_moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box yMax] < $die_top} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "NORTH EDGE OUTPUTS: [$bterm getName] has no port buffer"
  }
  set port_buffer [$driver getInst]
  to_band $port_buffer $pin_box
  incr north_moved
}
puts "NORTH EDGE OUTPUTS: $north_moved port buffers moved to the spine C band"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
# Port buffers of the notch and north edges start far from any row, since
# the channels have none, so the legalizer may move a cell across the die.
join_fences
detailed_placement -max_displacement {400 400}

# TIMING REPAIR
# Legalization carries the ring ports' buffers from the north edge down to
# spine A, so the nets it stretched are repaired again first.
estimate_parasitics -placement
repair_design
# Pin swaps and clones of a clamp would move a tile output net, which is
# don't-touch, so both moves are left out.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
global_connect
join_fences
detailed_placement
optimize_mirroring

# Fences are dropped once the cells are legal, because check_placement
# fails on a fenced block whose rows cover only part of the core.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose
check_supplies 1
check_macros
set lost [lmap port $ports {expr {[$block findBTerm $port] eq "NULL" ? $port : [continue]}}]
if {[llength $lost]} {
  error "the placement stage lost ports: $lost"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/place.odb
