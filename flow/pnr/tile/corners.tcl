set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# CELL LIBRARIES
# Repair after the tree sees both corners in one session, so that hold buffers
# meet the fast corner without costing setup at the slow one.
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
}

set ::sdc_scan_free 1
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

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
  report_clock_latency
}
