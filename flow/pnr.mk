# PLACE AND ROUTE
# Each stage is one openroad session that reads the database of the stage before and writes its own.
# A stage reruns when the content of one of its inputs changes (flow/stamp.sh).
OPENROAD ?= openroad
PNR := flow/pnr
TILE := build/dcc_tile
TOP := build/dcc_top
TILE_SDC := constraints/dcc_tile.func.sdc
TOP_SDC := constraints/dcc_top.func.sdc
TILE_CONSTRAINTS = $(wildcard constraints/dcc_tile.*.sdc) constraints/analysis.sdc
TOP_CONSTRAINTS = $(wildcard constraints/dcc_top.*.sdc) constraints/analysis.sdc
POWER_TOML := signoff/dcc_top.power.toml

TILE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC)

# $(1) environment, $(2) script, $(3) log
define openroad_stage
	@mkdir -p $(dir $(3))
	@echo "openroad $(2) > $(3)"
	@start=$$(date +%s); $(1) $(OPENROAD) -threads $(THREADS) -no_init -exit $(2) > $(3) 2>&1 \
	  || { tail -n 40 $(3); echo "$(2) failed, log in $(3)" >&2; exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan-tile place-tile detail-place-tile groute-tile views-tile views-tile-placed final-tile
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

# TILE STAGES
floorplan-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/place_gp.odb
detail-place-tile: $(TILE)/place.odb
groute-tile: $(TILE)/groute.odb

$(TILE)/floorplan.hash: $(TILE)/synth.v $(TILE_CONSTRAINTS) $(PNR)/platform.tcl $(PNR)/tile/floorplan.tcl \
  flow/scan/swap_flops.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/pins.hash: $(TILE)/floorplan.odb $(PNR)/tile/pins.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/pins.odb: $(TILE)/pins.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/pins.tcl,$(TILE)/logs/pins.log)

$(TILE)/pdn.hash: $(TILE)/pins.odb $(PNR)/tile/pdn.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/pdn.odb: $(TILE)/pdn.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/pdn.tcl,$(TILE)/logs/pdn.log)

$(TILE)/place_gp.hash: $(TILE)/pdn.odb $(TILE_CONSTRAINTS) $(PNR)/tile/global_place.tcl $(PNR)/checks.tcl \
  flow/scan/stitch_chains.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/place_gp.odb: $(TILE)/place_gp.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/global_place.tcl,$(TILE)/logs/global_place.log)

$(TILE)/place.hash: $(TILE)/place_gp.odb $(PNR)/detail_place.tcl $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/place.odb: $(TILE)/place.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/detail_place.tcl,$(TILE)/logs/detail_place.log)

$(TILE)/groute.hash: $(TILE)/place.odb $(PNR)/tile/global_route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/groute.odb: $(TILE)/groute.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/global_route.tcl,$(TILE)/logs/global_route.log)

# PLACED VIEWS
# Early views from the placed tile with ideal clocks, in $(TILE)/placed, for floorplan work on the top
# before the tile is routed. Each timing view is written in a session of its own, with one corner loaded.
views-tile-placed: $(TILE)/placed/dcc_tile.lef
$(TILE)/placed/views.hash: $(TILE)/place.odb $(TILE_CONSTRAINTS) $(PNR)/tile/abstract.tcl FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/placed/dcc_tile.lef: $(TILE)/placed/views.hash
	$(call openroad_stage,CORNER=SS VIEW_DIR=$(TILE)/placed $(TILE_ENV),$(PNR)/tile/abstract.tcl,$(TILE)/logs/abstract_slow.log)
	$(call openroad_stage,CORNER=TT VIEW_DIR=$(TILE)/placed $(TILE_ENV),$(PNR)/tile/abstract.tcl,$(TILE)/logs/abstract_typical.log)
	$(call openroad_stage,CORNER=FF VIEW_DIR=$(TILE)/placed $(TILE_ENV),$(PNR)/tile/abstract.tcl,$(TILE)/logs/abstract_fast.log)
$(TILE)/placed/dcc_tile_slow.lib $(TILE)/placed/dcc_tile_typical.lib $(TILE)/placed/dcc_tile_fast.lib \
  $(TILE)/placed/dcc_tile_slow.clock $(TILE)/placed/dcc_tile_typical.clock $(TILE)/placed/dcc_tile_fast.clock: \
  $(TILE)/placed/dcc_tile.lef

# FLOORPLAN CHECK
# Holds the placed databases and the flow settings to the floorplan and scan targets.
TILE_CHECK_DB ?= $(TILE)/place.odb
TOP_CHECK_DB ?= $(TOP)/place.odb
check-floorplan: check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	LEVEL=dcc_tile DB=$(TILE_CHECK_DB) $(OPENROAD) -no_init -exit flow/check/floorplan.tcl
check-floorplan-top:
	LEVEL=dcc_top DB=$(TOP_CHECK_DB) POWER_TOML=$(POWER_TOML) $(OPENROAD) -no_init -exit flow/check/floorplan.tcl

# The check must fail on the copy of the placed top that tests/cases/floorplan_damage.tcl damages.
check-floorplan-bad:
	SOURCE_DB=$(TOP)/place.odb DAMAGED_DB=$(TOP)/damaged.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_damage.tcl
	@if LEVEL=dcc_top DB=$(TOP)/damaged.odb POWER_TOML=$(POWER_TOML) $(OPENROAD) -no_init -exit \
	  flow/check/floorplan.tcl; then echo "check-floorplan-bad: the check passed a damaged floorplan" >&2; exit 1; \
	  else echo "check-floorplan-bad: the check failed the damaged floorplan, as it must"; fi

# ROUTED TILE
PYTHON ?= python3
KLAYOUT ?= klayout
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_VTS := R L SL
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TILE_VTS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,$(TILE_VTS),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-tile route-tile eco-tile
cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
final-tile: $(TILE)/final.odb $(TILE)/final.gds
views-tile: $(TILE)/dcc_tile.lef

# CLOCK TREE
$(TILE)/cts.hash: $(TILE)/place.odb $(TILE_CONSTRAINTS) $(PNR)/tile/corners.tcl $(PNR)/tile/cts.tcl \
  $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/cts.odb: $(TILE)/cts.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/cts.tcl,$(TILE)/logs/cts.log)

# ROUTING
$(TILE)/route.hash: $(TILE)/cts.odb $(PNR)/tile/route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/route.odb: $(TILE)/route.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/route.tcl,$(TILE)/logs/route.log)

# ECO
# Slew and timing misses that extraction shows are mended on the routed database.
$(TILE)/eco.hash: $(TILE)/route.odb $(TILE_CONSTRAINTS) $(PNR)/tile/eco.tcl $(PNR)/vt_swap.tcl $(PNR)/eco_apply.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/eco.odb: $(TILE)/eco.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/eco.tcl,$(TILE)/logs/eco.log)
	$(call openroad_stage,$(TILE_ENV),$(PNR)/eco_apply.tcl,$(TILE)/logs/eco_apply.log)

# FINAL DATABASE
$(TILE)/final.hash: $(TILE)/eco.odb $(PNR)/tile/finish.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/final.odb: $(TILE)/final.hash
	$(call openroad_stage,$(TILE_ENV),$(PNR)/tile/finish.tcl,$(TILE)/logs/finish.log)
$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is generated there.
# The cells stay instances, filled from the kit's own GDS.
$(TILE)/final.gds: $(TILE)/final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE)
	$(KLAYOUT) -zz -rd design_name=dcc_tile -rd in_def=$(TILE)/final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/logs/gds.log; rm -f $@; exit 1; }
	@echo "gds: $@"

# ROUTED VIEWS
# The hand-off views of the routed tile, which the top reads. Each corner is written in a session of
# its own, with the mean clock arrival at the tile's registers beside each timing view.
$(TILE)/views.hash: $(TILE)/final.odb $(TILE_CONSTRAINTS) $(PNR)/tile/views.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TILE)/dcc_tile.lef: $(TILE)/views.hash
	$(call openroad_stage,CORNER=SS $(TILE_ENV),$(PNR)/tile/views.tcl,$(TILE)/logs/views_slow.log)
	$(call openroad_stage,CORNER=TT $(TILE_ENV),$(PNR)/tile/views.tcl,$(TILE)/logs/views_typical.log)
	$(call openroad_stage,CORNER=FF $(TILE_ENV),$(PNR)/tile/views.tcl,$(TILE)/logs/views_fast.log)
$(TILE)/dcc_tile_slow.lib $(TILE)/dcc_tile_typical.lib $(TILE)/dcc_tile_fast.lib \
  $(TILE)/dcc_tile_slow.clock $(TILE)/dcc_tile_typical.clock $(TILE)/dcc_tile_fast.clock: $(TILE)/dcc_tile.lef

# TOP LEVEL
include flow/pnr_top.mk

# PICTURES
# IMAGE_STAGE names the database (place, cts, route or final).
IMAGE_STAGE ?= final
.PHONY: images-tile
images-tile:
	@test -f $(TILE)/$(IMAGE_STAGE).odb || { echo "images-tile: $(TILE)/$(IMAGE_STAGE).odb is missing" >&2; exit 1; }
	@$(TILE_ENV) IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init \
	  $(PNR)/tile/images.tcl > $(TILE)/logs/images.log 2>&1 || { tail -n 20 $(TILE)/logs/images.log; exit 1; }
	@echo "images: $(TILE)/$(IMAGE_STAGE)_*.png"
