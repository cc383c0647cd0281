# FLAT TIMING, CLOCK LEVELS AND IR MAPS
# Each check runs at most two sta sessions at once. Results go to $(TIMING_DIR).
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TIMING_DIR ?= build/verify_timing

.PHONY: flat-timing flat-timing-bad flat-estimate clock-levels clock-levels-bad
.PHONY: ir-maps ir-maps-synthetic ir-maps-bad

# NETLISTS AND PARASITICS
# The final files of both levels by default. FLAT_INPUTS=estimate takes the
# netlists and estimated parasitics that flat-estimate writes from the
# placed databases instead.
FLAT_INPUTS ?= final
ESTIMATE_DIR := $(TIMING_DIR)/estimate
ifeq ($(FLAT_INPUTS),estimate)
FLAT_TOP_V ?= $(ESTIMATE_DIR)/dcc_top.v
FLAT_TILE_V ?= $(ESTIMATE_DIR)/dcc_tile.v
FLAT_TOP_SPEF ?= $(ESTIMATE_DIR)/dcc_top.spef
FLAT_TILE_SPEF ?= $(ESTIMATE_DIR)/dcc_tile.spef
else
FLAT_TOP_V ?= build/dcc_top/final.v
FLAT_TILE_V ?= build/dcc_tile/final.v
FLAT_TOP_SPEF ?= build/dcc_top/final.spef
FLAT_TILE_SPEF ?= build/dcc_tile/final.spef
endif
FLAT_FILES = --top-netlist $(FLAT_TOP_V) --tile-netlist $(FLAT_TILE_V) \
  --top-spef $(FLAT_TOP_SPEF) --tile-spef $(FLAT_TILE_SPEF)

flat-timing:
	$(PYTHON) verify/flat_timing/run.py $(FLAT_FILES) --out $(TIMING_DIR)

clock-levels:
	$(PYTHON) verify/clock_levels/run.py $(FLAT_FILES) --out $(TIMING_DIR)

# ESTIMATED INPUTS
# Each level after its tree, else after placement, where the estimate builds
# a tree of its own (verify/flat_timing/estimate.tcl).
ESTIMATE_TILE_DB ?= $(firstword $(wildcard build/dcc_tile/cts.odb) build/dcc_tile/place.odb)
ESTIMATE_TOP_DB ?= $(firstword $(wildcard build/dcc_top/cts.odb) build/dcc_top/place.odb)
ESTIMATE_TILE_LIB ?= $(firstword $(wildcard build/dcc_tile/dcc_tile_slow.lib) build/dcc_tile/placed/dcc_tile_slow.lib)
flat-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	FLOW_HOME=$(FLOW_HOME) DB=$(ESTIMATE_TILE_DB) SDC_FILE=constraints/dcc_tile.func.sdc \
	  OUT_V=$(ESTIMATE_DIR)/dcc_tile.v OUT_SPEF=$(ESTIMATE_DIR)/dcc_tile.spef \
	  $(OPENROAD) -threads 2 -no_init -exit verify/flat_timing/estimate.tcl > $(ESTIMATE_DIR)/dcc_tile.log 2>&1 \
	  || { tail -n 20 $(ESTIMATE_DIR)/dcc_tile.log; exit 1; }
	FLOW_HOME=$(FLOW_HOME) DB=$(ESTIMATE_TOP_DB) SDC_FILE=constraints/dcc_top.func.sdc \
	  TILE_LIB=$(ESTIMATE_TILE_LIB) OUT_V=$(ESTIMATE_DIR)/dcc_top.v OUT_SPEF=$(ESTIMATE_DIR)/dcc_top.spef \
	  $(OPENROAD) -threads 2 -no_init -exit verify/flat_timing/estimate.tcl > $(ESTIMATE_DIR)/dcc_top.log 2>&1 \
	  || { tail -n 20 $(ESTIMATE_DIR)/dcc_top.log; exit 1; }
	@echo "flat-estimate: netlists and parasitics in $(ESTIMATE_DIR)"

# BAD INPUTS
# Each check must fail on inputs damaged by the generators in tests/cases:
# a top netlist whose tile instance names no module, one whose clamp cell
# names no Liberty cell, a tile SPEF without one loaded net, and a tile
# netlist whose clock port reaches no register. One corner and mode suffice.
BAD_DIR := $(TIMING_DIR)/bad
BAD_CELL := \u_clamp_3.g_bit[7].u_and
flat-timing-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/flat_unlinked.py $(FLAT_TOP_V) $(BAD_DIR)/unlinked_tile.v
	$(PYTHON) tests/cases/flat_unlinked.py $(FLAT_TOP_V) $(BAD_DIR)/unlinked_cell.v --leaf --instance '$(BAD_CELL)'
	$(PYTHON) tests/cases/flat_spef_net.py $(FLAT_TILE_SPEF) $(BAD_DIR)/missing_net.spef
	@if $(PYTHON) verify/flat_timing/run.py $(FLAT_FILES) --top-netlist $(BAD_DIR)/unlinked_tile.v \
	  --out $(BAD_DIR)/unlinked_tile --corners SS --modes func --no-rails; then \
	  echo "flat-timing-bad: the check passed a top netlist with an unlinked tile" >&2; exit 1; \
	else echo "flat-timing-bad: the check failed the unlinked tile, as it must"; fi
	@if $(PYTHON) verify/flat_timing/run.py $(FLAT_FILES) --top-netlist $(BAD_DIR)/unlinked_cell.v \
	  --out $(BAD_DIR)/unlinked_cell --corners SS --modes func --no-rails; then \
	  echo "flat-timing-bad: the check passed a top netlist with an unlinked cell" >&2; exit 1; \
	else echo "flat-timing-bad: the check failed the unlinked cell, as it must"; fi
	@if $(PYTHON) verify/flat_timing/run.py $(FLAT_FILES) --tile-spef $(BAD_DIR)/missing_net.spef \
	  --out $(BAD_DIR)/missing_net --corners SS --modes func --no-rails; then \
	  echo "flat-timing-bad: the check passed a tile SPEF without a net" >&2; exit 1; \
	else echo "flat-timing-bad: the check failed the SPEF without a net, as it must"; fi

clock-levels-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/clock_unclocked.py $(FLAT_TILE_V) $(BAD_DIR)/unclocked_tile.v
	@if $(PYTHON) verify/clock_levels/run.py $(FLAT_FILES) --tile-netlist $(BAD_DIR)/unclocked_tile.v \
	  --out $(BAD_DIR)/unclocked --corners SS; then \
	  echo "clock-levels-bad: the check passed a tile whose clock reaches no register" >&2; exit 1; \
	else echo "clock-levels-bad: the check failed the unclocked tile, as it must"; fi

# IR MAPS
# From the ir results of the top's full sign-off run, with the bumps of the
# top's power configuration and its locked drop limit. The tile's run takes
# IR_NETS=VDD_CMP, IR_BUMPS= and its own limits file.
IR_DIR ?= build/signoff/dcc_top/ir
IR_MAP_DIR ?= $(TIMING_DIR)/ir_maps
IR_NETS ?= VDD VDD_CMP
IR_BUMPS ?= signoff/dcc_top.power.toml
IR_LIMITS ?= signoff/dcc_top.limits.toml
IR_FLAGS = $(if $(IR_BUMPS),--bumps $(IR_BUMPS)) --limits $(IR_LIMITS)
ir-maps:
	$(KLAYOUT_PYTHON) verify/ir_maps/draw.py $(IR_DIR) --nets $(IR_NETS) $(IR_FLAGS) --out $(IR_MAP_DIR)

ir-maps-synthetic:
	$(PYTHON) tests/cases/ir_synthetic.py $(TIMING_DIR)/ir_synthetic
	$(KLAYOUT_PYTHON) verify/ir_maps/draw.py $(TIMING_DIR)/ir_synthetic $(IR_FLAGS) \
	  --out $(TIMING_DIR)/ir_maps_synthetic

ir-maps-bad:
	$(PYTHON) tests/cases/ir_synthetic.py $(BAD_DIR)/ir_empty --bad
	@if $(KLAYOUT_PYTHON) verify/ir_maps/draw.py $(BAD_DIR)/ir_empty $(IR_FLAGS) --out $(BAD_DIR)/ir_maps; then \
	  echo "ir-maps-bad: the maps passed a voltage file without rows" >&2; exit 1; \
	else echo "ir-maps-bad: the maps failed the voltage file without rows, as they must"; fi
