# OWN SIGN-OFF CHECKS
PYTHON ?= python3
OPENROAD ?= openroad
CHECKS_DIR := build/verify_checks
TOP_UPF := constraints/dcc_top.upf

# INPUTS
# The final views by default. Synthesized netlists or placed databases can be given instead while the
# layout is not finished. No check builds its inputs, and each one fails when an input is missing.
CHECK_TOP_V ?= build/dcc_top/final.v
CHECK_TILE_V ?= build/dcc_tile/final.v
CHECK_TOP_ODB ?= build/dcc_top/final.odb
CHECK_TILE_ODB ?= build/dcc_tile/final.odb
CHECK_TOP_CHAINS ?= build/dcc_top/scan_chains.txt
CHECK_TILE_CHAINS ?= build/dcc_tile/scan_chains.txt

# Simulations and Verilator builds share the machine, so each is held to a few threads.
CHECK_THREADS ?= 3

OWN_CHECKS := clamp-check power-off reset-xsim scan-shift slvt-share utilization upf-check
LEVEL_CHECKS := reset-xsim-tile reset-xsim-top scan-shift-tile scan-shift-top utilization-tile utilization-top

.PHONY: signoff-scripts own-checks checks-bad-inputs clamp-change-bad $(OWN_CHECKS) $(LEVEL_CHECKS)

# The timing scripts add flat-timing, clock-levels and ir-maps in verify/checks.mk.
signoff-scripts: own-checks flat-timing clock-levels ir-maps

own-checks: $(OWN_CHECKS)

# $(1) log name, $(2) command
define logged
	@mkdir -p $(CHECKS_DIR)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(CHECKS_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/logs/$(1).log; echo "$(1): $$(( $$(date +%s) - start )) s, exit status $$status"; exit $$status
endef

# CLAMPS AND ISOLATION
clamp-check:
	$(call logged,clamp_check,$(PYTHON) verify/clamp_check/run.py $(CHECK_TOP_V) --tile-netlist $(CHECK_TILE_V))

upf-check:
	$(call logged,upf_check,$(PYTHON) verify/upf_check/run.py $(TOP_UPF) $(CHECK_TOP_V) --tile-netlist $(CHECK_TILE_V))

# FOUR-STATE SIMULATIONS
power-off:
	$(call logged,power_off,verify/power_off/run.sh $(CHECK_TOP_V) $(CHECK_TILE_V) $(CHECKS_DIR)/power_off)

reset-xsim: reset-xsim-tile reset-xsim-top

reset-xsim-tile:
	$(call logged,reset_xsim_tile,verify/reset_xsim/run.sh dcc_tile $(CHECK_TILE_V) $(CHECK_TILE_V) $(CHECKS_DIR)/reset_xsim/dcc_tile)

reset-xsim-top:
	$(call logged,reset_xsim_top,verify/reset_xsim/run.sh dcc_top $(CHECK_TOP_V) $(CHECK_TILE_V) $(CHECKS_DIR)/reset_xsim/dcc_top)

# The top's chains shift with every tile output unknown, as with PD_CMP off.
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(call logged,scan_shift_tile,verify/scan_shift/run.sh dcc_tile $(CHECK_TILE_V) $(CHECK_TILE_CHAINS) $(CHECKS_DIR)/scan_shift/dcc_tile)

scan-shift-top:
	$(call logged,scan_shift_top,verify/scan_shift/run.sh dcc_top $(CHECK_TOP_V) $(CHECK_TOP_CHAINS) $(CHECKS_DIR)/scan_shift/dcc_top)

# CELLS AND PLACEMENT
slvt-share:
	$(call logged,slvt_share,$(PYTHON) verify/slvt_share/run.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB))

utilization: utilization-tile utilization-top

# The outline is sized from the placed cells, so the placed databases are held to the targets. The
# clock tree and repair add about five points after that, which the run records give.
UTIL_TILE_ODB ?= build/dcc_tile/place.odb
UTIL_TOP_ODB ?= build/dcc_top/place.odb

utilization-tile:
	$(call logged,utilization_tile,LEVEL=dcc_tile DB=$(UTIL_TILE_ODB) $(OPENROAD) -no_init -no_splash -exit verify/utilization/utilization.tcl)

utilization-top:
	$(call logged,utilization_top,LEVEL=dcc_top DB=$(UTIL_TOP_ODB) $(OPENROAD) -no_init -no_splash -exit verify/utilization/utilization.tcl)

# BAD INPUTS
# Each damaged input must make its check fail with a verdict of its own, not by a crash.
UPF_DAMAGES := signal element clamp model sense
checks-bad-inputs:
	@mkdir -p $(CHECKS_DIR)/bad
	@for damage in $(UPF_DAMAGES); do \
	  $(PYTHON) tests/cases/upf_damage.py $(TOP_UPF) $(CHECKS_DIR)/bad/upf_$$damage.upf --damage $$damage || exit 1; \
	  $(PYTHON) verify/upf_check/run.py $(CHECKS_DIR)/bad/upf_$$damage.upf $(CHECK_TOP_V) --tile-netlist $(CHECK_TILE_V) \
	    > $(CHECKS_DIR)/bad/upf_$$damage.log; \
	  grep -q '^[a-z ]*: .*: FAIL$$' $(CHECKS_DIR)/bad/upf_$$damage.log \
	    || { echo "upf-check did not fail an item on the $$damage damage" >&2; exit 1; }; \
	  echo "upf-check: $$damage damage failed, as it must ($$(tail -n 1 $(CHECKS_DIR)/bad/upf_$$damage.log))"; \
	done
	SOURCE_DB=$(CHECK_TOP_ODB) DAMAGED_DB=$(CHECKS_DIR)/bad/util_inflated.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/util_inflate.tcl
	@LEVEL=dcc_top DB=$(CHECKS_DIR)/bad/util_inflated.odb $(OPENROAD) -no_init -no_splash -exit verify/utilization/utilization.tcl \
	  > $(CHECKS_DIR)/bad/util_inflated.log || true
	@grep -q '%: FAIL$$' $(CHECKS_DIR)/bad/util_inflated.log \
	  || { echo "utilization did not fail a region with inflated cells" >&2; exit 1; }
	@echo "utilization: inflated cells failed, as they must ($$(tail -n 1 $(CHECKS_DIR)/bad/util_inflated.log))"

# The clamp enable's two-cycle exception rests on the clamp_change assertion, which must fire on tiles
# that drive a result while the clamps open.
clamp-change-bad:
	sh tests/cases/clamp_change_bad.sh $(CHECKS_DIR)/clamp_change_bad
