export PLATFORM = asap7
export DESIGN_NAME = dcc_top

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/dcc_top*.sv)) \
                       rtl/dcc_clock_gate.sv \
                       rtl/dcc_sync.sv \
                       rtl/dcc_reset_sync.sv \
                       rtl/dcc_clamp.sv
export SDC_FILE = constraints/dcc_top.func.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# TILE
# dcc_tile stays a black box whose ports come from its RTL, whether or not the tile's views exist, so
# that a clean build and a later one give the same netlist. The floorplan reads the tile's abstract.
export VERILOG_FILES += $(sort $(wildcard rtl/dcc_tile*.sv))
export SYNTH_BLACKBOXES = dcc_tile

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0
# The pair ORs keep their module, so that the floorplan and placement find their cells by instance
# name and keep each next to its two tiles.
export SYNTH_KEEP_MODULES = dcc_top_pair
export SYNTH_CANONICALIZE_TCL = flow/synth/dcc_top.canonicalize.tcl
