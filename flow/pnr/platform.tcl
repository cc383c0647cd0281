set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set build_dir $::env(BUILD_DIR)

# CELL LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind stem
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$stem
  }
}

# The top reads the tile's timing view of this corner.
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}

# The flow leaves scan_en free, so that repair also covers the shift paths.
set ::sdc_scan_free 1

proc read_platform_lefs {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
