set platform_dir $::env(FLOW_HOME)/platforms/asap7

# CELL LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind stem
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_$stem
  }
}
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}

# DATABASE
# Clock nets are estimated only when their clock is propagated.
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The flow builds and times the tile's tree with M5's own resistance, so
# the estimate does the same.
set_wire_rc -clock -layer M5

# CLOCK TREE
# A database placed before its tree has the clock port on every register.
# It gets a tree with the flow's settings and no timing repair, so that both
# levels are timed with propagated clocks. A placed tile view carries no
# insertion delay, so the tile pins are balanced as plain sinks.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] > 64} {
  repair_clock_inverters
  clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L \
    -repair_clock_nets \
    -no_insertion_delay
  report_clock_latency
}

# NAME CLASHES
# SPEF names an inner node of a net NET:N and a pin INSTANCE:PIN, so OpenSTA
# reads the driver of a net named like its instance (a repair buffer's
# output, for one) as an inner node, and no load of that net is reached.
# Such nets are renamed here, as extraction's name map would keep them apart.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from their instances: $renamed"

# NETLIST AND PARASITICS
write_verilog $::env(OUT_V)
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
