FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4
STAMP := flow/stamp.sh

.PHONY: all synth synth-tile synth-top ci ci-bench ci-flow ci-top signoff views test-model FORCE
all: synth

FORCE:

# Stamps hold content hashes, so make must never delete one as an intermediate file.
.PRECIOUS: build/%.hash build/%/report.hash

# SOURCES
WRAPPER_RTL := rtl/dcc_clock_gate.sv rtl/dcc_sync.sv rtl/dcc_reset_sync.sv rtl/dcc_clamp.sv
TILE_RTL := $(sort $(wildcard rtl/dcc_tile*.sv)) $(WRAPPER_RTL)
TOP_RTL := $(sort $(wildcard rtl/dcc_top*.sv)) $(TILE_RTL)

# ORFS SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line. DFFHQx4 is
# barred because it has no scan twin, which leaves every flop on DFFHQN for the SDFH swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs
ORFS_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base

synth: synth-tile synth-top
synth-tile: build/dcc_tile/synth.v build/dcc_tile/synth_report.txt
synth-top: build/dcc_top/synth.v build/dcc_top/synth_report.txt

build/dcc_tile/synth.hash: $(TILE_RTL) flow/dcc_tile/config.mk flow/synth/keep_cells.tcl FORCE
	@$(STAMP) $@ -t "$(DONT_USE_CELLS)" $(filter-out FORCE,$^)

build/dcc_top/synth.hash: $(TOP_RTL) flow/dcc_top/config.mk flow/synth/keep_cells.tcl \
  flow/synth/dcc_top.canonicalize.tcl FORCE
	@$(STAMP) $@ -t "$(DONT_USE_CELLS)" $(filter-out FORCE,$^)

build/dcc_tile/synth.v: build/dcc_tile/synth.hash
	@test -n "$(wildcard rtl/dcc_tile*.sv)" || { echo "synth-tile: no tile RTL (rtl/dcc_tile*.sv)" >&2; exit 1; }
	$(call ORFS,dcc_tile) clean_synth
	$(call ORFS,dcc_tile) $(call ORFS_RESULTS,dcc_tile)/1_2_yosys.v
	cp $(call ORFS_RESULTS,dcc_tile)/1_2_yosys.v $@

build/dcc_top/synth.v: build/dcc_top/synth.hash
	@test -n "$(wildcard rtl/dcc_top*.sv)" || { echo "synth-top: no top RTL (rtl/dcc_top*.sv)" >&2; exit 1; }
	$(call ORFS,dcc_top) clean_synth
	$(call ORFS,dcc_top) $(call ORFS_RESULTS,dcc_top)/1_2_yosys.v
	cp $(call ORFS_RESULTS,dcc_top)/1_2_yosys.v $@

# SYNTHESIS REPORT
# Cell counts and the worst path at the WC corner with the functional constraints, before placement.
# It runs in sta, which links a black-boxed tile where openroad would want its LEF.
build/%/report.hash: build/%/synth.v flow/synth/report.tcl $(wildcard constraints/*.sdc) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/synth_report.txt: build/%/report.hash
	$(call ORFS,$*) run OPENROAD_EXE=$(shell command -v sta) RUN_SCRIPT=flow/synth/report.tcl \
	  RUN_LOG_NAME_STEM=synth_report SYNTH_NETLIST=build/$*/synth.v REPORT_FILE=$@

# PLACE AND ROUTE
# flow/pnr.mk provides the stages, with place-tile (the tile through global placement), final-tile,
# final-top, views-tile and views-top as the targets that this file names.
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
else
.PHONY: place-tile final-tile final-top views-tile views-top
place-tile final-tile final-top views-tile views-top:
	@echo "$@: the place-and-route stages (flow/pnr.mk) are not written yet" >&2
	@exit 1
endif

# CONTINUOUS INTEGRATION
# The branches are independent, so they run side by side. Mutants take longest at the top, which
# simulates all eight tiles, so that branch starts first.
.PHONY: ci ci-bench-top ci-bench-tile ci-coverage ci-top ci-flow ci-checks ci-crossing
ci: test-model
	$(MAKE) --no-print-directory --output-sync=target -j6 ci-bench-top ci-bench-tile ci-coverage ci-flow ci-top \
	  ci-crossing
	$(MAKE) --no-print-directory ci-checks

ci-bench-top:
	$(SIGNOFF) run signoff/dcc_top.toml -j 4 --out build/signoff/dcc_top.bench --only lock,design,bench,mutants

ci-bench-tile:
	$(SIGNOFF) run signoff/dcc_tile.toml -j 3 --out build/signoff/dcc_tile.bench --only lock,design,bench,mutants

# Coverage runs in CI from the RTL freeze on.
ci-coverage:
	$(SIGNOFF) run signoff/dcc_tile.toml -j 2 --out build/signoff/dcc_tile.coverage --only coverage
	$(SIGNOFF) run signoff/dcc_top.toml -j 2 --out build/signoff/dcc_top.coverage --only coverage

ci-top: synth-top
	$(SIGNOFF) run signoff/dcc_top.toml -j 2 --early build/dcc_top/synth.v

# The early sign-off run fails on an unconstrained endpoint or a constraint that matches nothing. The
# placement stage itself stops on an illegal macro or an unconnected supply.
TILE_PLACED ?= build/dcc_tile/place_gp.odb
ci-flow: synth-tile
	$(MAKE) --no-print-directory place-tile
	$(SIGNOFF) run signoff/dcc_tile.toml -j 2 --early $(TILE_PLACED)

# The floorplan check runs on the globally placed tile, and must fail on a copy with one pin moved off
# its edge.
ci-checks: place-tile
	$(MAKE) --no-print-directory check-floorplan-tile TILE_CHECK_DB=$(TILE_PLACED)
	SOURCE_DB=$(TILE_PLACED) DAMAGED_DB=build/dcc_tile/damaged.odb openroad -no_init -exit tests/cases/floorplan_damage_tile.tcl
	@if $(MAKE) --no-print-directory check-floorplan-tile TILE_CHECK_DB=build/dcc_tile/damaged.odb; then \
	  echo "ci-checks: the floorplan check passed a damaged tile" >&2; exit 1; \
	else echo "ci-checks: the floorplan check failed the damaged tile, as it must"; fi

# Both runs of the STATUS crossing bench, the second on a node that must fail it.
ci-crossing:
	$(MAKE) --no-print-directory -k status-crossing status-crossing-bad

# STATUS CROSSING
# The ring node is simulated with the mode controller and late first stages in its STATUS
# synchronizers. A copy of the node whose bit 2 comes straight from its synchronizer must fail.
STATUS_DIR := build/verify/status_crossing
.PHONY: status-crossing status-crossing-bad
status-crossing:
	verify/status_crossing/run.sh rtl/dcc_top_ring.sv $(STATUS_DIR)/node

status-crossing-bad:
	@mkdir -p $(STATUS_DIR)/unqualified_rtl
	$(PYTHON) tests/cases/status_unqualified.py rtl/dcc_top_ring.sv $(STATUS_DIR)/unqualified_rtl/dcc_top_ring.sv
	verify/status_crossing/run.sh --must-fail --seeds 40 $(STATUS_DIR)/unqualified_rtl/dcc_top_ring.sv \
	  $(STATUS_DIR)/unqualified

# SIGN-OFF
# A level's run is repeated when the content of anything that it reads has changed, or when its last
# run did not pass. Every step runs even when an earlier one fails, the own checks too (make -k), so
# that one pass lists every miss, and make signoff then fails.
.PHONY: signoff-tile signoff-top signoff-scripts
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one level or check failed" >&2; fi; \
	exit $$status

SIGNOFF_SOURCES := $(TOP_RTL) $(wildcard tb/*.sv) $(wildcard tests/cases/*.hex) $(wildcard constraints/*) \
  $(wildcard designs/*.json) $(wildcard signoff/*.toml)
SIGNOFF_TILE_FILES := $(TILE)/synth.v $(TILE)/final.odb $(TILE)/final.gds $(TILE)/dcc_tile.lef \
  $(TILE)/dcc_tile_slow.lib $(TILE)/dcc_tile_typical.lib $(TILE)/dcc_tile_fast.lib

signoff-tile: build/signoff/dcc_tile.passed
build/signoff/dcc_tile.hash: $(SIGNOFF_TILE_FILES) $(SIGNOFF_SOURCES) FORCE
	@mkdir -p build/signoff
	@$(STAMP) $@ $(filter-out FORCE,$^)
build/signoff/dcc_tile.passed: build/signoff/dcc_tile.hash
	rm -f $@
	$(SIGNOFF) run --record signoff/dcc_tile.toml
	cp $< $@

signoff-top: build/signoff/dcc_top.passed
build/signoff/dcc_top.hash: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(SIGNOFF_TILE_FILES) \
  $(SIGNOFF_SOURCES) FORCE
	@mkdir -p build/signoff
	@$(STAMP) $@ $(filter-out FORCE,$^)
build/signoff/dcc_top.passed: build/signoff/dcc_top.hash
	rm -f $@
	$(SIGNOFF) run --record signoff/dcc_top.toml
	cp $< $@

# OWN CHECKS
# signoff-scripts and the checks it runs are in these two files.
include verify/checks.mk verify/signoff.mk

# HAND-OFF VIEWS
views: views-tile views-top

# MODEL
test-model:
	$(PYTHON) -m pytest -q model/tests
