source [file join [file dirname [info script]] keep_cells.tcl]

# TILE INSTANCES
# The tile's parameters stay on each black-boxed instance, and the timer's Verilog reader rejects
# parameters on a cell. The hardened tile is built with its defaults, so they are dropped.
foreach line [split [tee -q -s result.string dump t:dcc_tile] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    setparam -unset $name t:dcc_tile
  }
}
