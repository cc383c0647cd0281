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

# TILE VIEWS
# Until the tile has its abstract and timing views, synthesis keeps dcc_tile as a black box and reads
# its RTL for the ports. Once the views exist, the Liberty cell alone defines dcc_tile. The tile's RTL
# is then left out, because slang turns the genvars of a black-boxed module into instance parameters
# (i on every u_tile_N), which the Liberty cell does not have.
TILE_VIEWS = build/dcc_tile/dcc_tile.lef \
             build/dcc_tile/dcc_tile_slow.lib \
             build/dcc_tile/dcc_tile_typical.lib \
             build/dcc_tile/dcc_tile_fast.lib
ifeq ($(words $(wildcard $(TILE_VIEWS))),4)
export ADDITIONAL_LEFS += build/dcc_tile/dcc_tile.lef
export ADDITIONAL_LIBS += build/dcc_tile/dcc_tile_slow.lib
export SLOW_LIB_FILES += build/dcc_tile/dcc_tile_slow.lib
export FAST_LIB_FILES += build/dcc_tile/dcc_tile_fast.lib
else
export VERILOG_FILES += $(sort $(wildcard rtl/dcc_tile*.sv))
export SYNTH_BLACKBOXES = dcc_tile
endif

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
