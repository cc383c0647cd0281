set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "SCAN: [$block getName] has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# SCAN FLOP SWAP
# DFFHQN and SDFH differ in their pins, so swapMaster refuses the pair and every flop is
# created again under its own name. Flops with an asynchronous set or reset have no scan
# twin in ASAP7 and keep their master.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> variant]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH$variant]
  if {$scan_master eq "NULL"} {
    error "SCAN: no scan twin SDFH$variant for [$inst getName]"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }

  # Until the chains are stitched, SI loops back to the flop's own QN. That keeps the pin
  # legal for timing and leaves placement free of a high-fanout tie.
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "SCAN: $swapped flops swapped to SDFH, SE on [$scan_enable getName]"
foreach flop $kept {
  puts "SCAN: kept $flop"
}
