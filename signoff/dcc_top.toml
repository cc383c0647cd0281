include = ["signoff/dcc_top.limits.toml", "signoff/dcc_top.power.toml"]
design = "designs/dcc_top.json"
# The top's GDS holds eight routed tiles, so its decks and extraction take several times the tile's.
patience = 4

[files]
synth = "build/dcc_top/synth.v"
odb = "build/dcc_top/final.odb"
gds = "build/dcc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_top.func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/dcc_top.bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL declares the scan ports without using them"

# TILE
[[macro]]
name = "dcc_tile"
lef = "build/dcc_tile/dcc_tile.lef"
gds = "build/dcc_tile/final.gds"
lib = { slow = "build/dcc_tile/dcc_tile_slow.lib", typical = "build/dcc_tile/dcc_tile_typical.lib", fast = "build/dcc_tile/dcc_tile_fast.lib" }
model = [
  "rtl/dcc_clock_gate.sv",
  "rtl/dcc_tile_compact.sv",
  "rtl/dcc_tile_fetch.sv",
  "rtl/dcc_tile_offset.sv",
  "rtl/dcc_tile_compress.sv",
  "rtl/dcc_tile_packer.sv",
  "rtl/dcc_tile_raw.sv",
  "rtl/dcc_tile_result.sv",
  "rtl/dcc_tile_dedup.sv",
  "rtl/dcc_tile_med.sv",
  "rtl/dcc_tile_sign.sv",
  "rtl/dcc_tile_row.sv",
  "rtl/dcc_tile_width.sv",
  "rtl/dcc_tile.sv",
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_cmp_good"]
reason = "regulator power-good level, sampled by a two-flop synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bypass"]
reason = "core reset, asynchronous at the port; both edges pass through the two-flop reset synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mode_bypass"]
to = ["u_control.u_sync_mode.*"]
reason = "MODE request level from ring_clk, through its own two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.clamp", "u_control.power_loss", "u_control.sequence_active", "u_control.u_sync_power.data_out"]
to = ["u_ring.u_sync_*"]
reason = "STATUS levels from clk, each through its own two-flop synchronizer into ring_clk, with bit 2 held high by the node while bits 0 to 2 settle; the power-good level is the output register of its clk synchronizer"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# PORT BUDGETS
# The specification's budgets bind func and bypass. Shift keeps the same budgets on the functional ports
# and gives the scan ports 30% of their clock's period.
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.2829]
output_ns = [0.0, 0.2829]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
