include = "signoff/dcc_tile.limits.toml"
design = "designs/dcc_tile.json"

[files]
synth = "build/dcc_tile/synth.v"
odb = "build/dcc_tile/final.odb"
gds = "build/dcc_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_tile.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL declares the scan ports without using them"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# PARTITION BUDGETS
# 57% of the period on each side of the tile boundary, as derived in the specification's partition
# budget section.
[[timing.port]]
name = "blk_*"
input_ns = [0.05, 0.54]

[[timing.port]]
name = "rst_n"
input_ns = [0.05, 0.54]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_*"
modes = ["func"]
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
