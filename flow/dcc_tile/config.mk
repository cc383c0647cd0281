export PLATFORM = asap7
export DESIGN_NAME = dcc_tile

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/dcc_tile*.sv)) \
                       rtl/dcc_clock_gate.sv \
                       rtl/dcc_sync.sv \
                       rtl/dcc_reset_sync.sv \
                       rtl/dcc_clamp.sv
export SDC_FILE = constraints/dcc_tile.func.sdc

# LIBRARIES
# The first threshold voltage named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) is slow at the WC corner, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/synth/keep_cells.tcl
