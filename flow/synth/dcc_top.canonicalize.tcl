source [file join [file dirname [info script]] keep_cells.tcl]

# TILE INSTANCES
# The tile's parameters stay on each black-boxed instance, and the timer's Verilog reader rejects
# parameters on a cell. The hardened tile is built with its defaults, so they are dropped.
foreach line [split [tee -q -s result.string dump t:dcc_tile] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    setparam -unset $name t:dcc_tile
  }
}

# TILE PAIRS
# slang makes a module for every instance. The pair ORs share one module under its plain name,
# which SYNTH_KEEP_MODULES gives, so that each stays an instance through flattening and the
# floorplan can find its cells by instance name.
yosys rename {dcc_top_pair$dcc_top.u_pair_odd} dcc_top_pair
yosys chtype -set dcc_top_pair {t:dcc_top_pair$dcc_top.*}
