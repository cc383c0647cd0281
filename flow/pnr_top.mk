# PLACE AND ROUTE OF THE TOP
# The top reads the tile's abstract and timing views from TILE_VIEW_DIR: the routed tile's views in
# build/dcc_tile by default, or the placed tile's in build/dcc_tile/placed for early floorplan work.
TILE_VIEW_DIR ?= $(TILE)
TOP_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_VIEW_DIR)/dcc_tile.lef \
  TILE_LIB=$(TILE_VIEW_DIR)/dcc_tile_slow.lib POWER_TOML=$(POWER_TOML)

.PHONY: floorplan-top place-top groute-top images-top views-top final-top

# TOP STAGES
floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
groute-top: $(TOP)/groute.odb
images-top: $(TOP)/floorplan.png

$(TOP)/floorplan.hash: $(TOP)/synth.v $(TOP_CONSTRAINTS) $(TILE_VIEW_DIR)/dcc_tile.lef $(TILE_VIEW_DIR)/dcc_tile_slow.lib \
  $(PNR)/platform.tcl $(PNR)/top/floorplan.tcl flow/scan/swap_flops.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/pins.hash: $(TOP)/floorplan.odb $(PNR)/top/pins.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/pins.odb: $(TOP)/pins.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/pins.tcl,$(TOP)/logs/pins.log)

# The grid stage also writes the bump map, $(POWER_TOML), which is committed.
$(TOP)/pdn.hash: $(TOP)/pins.odb $(PNR)/top/pdn.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/pdn.tcl,$(TOP)/logs/pdn.log)

$(TOP)/place_gp.hash: $(TOP)/pdn.odb $(TOP_CONSTRAINTS) $(PNR)/top/global_place.tcl $(PNR)/checks.tcl \
  flow/scan/stitch_chains.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/place_gp.odb: $(TOP)/place_gp.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/global_place.tcl,$(TOP)/logs/global_place.log)

$(TOP)/place.hash: $(TOP)/place_gp.odb $(PNR)/detail_place.tcl $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/place.odb: $(TOP)/place.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/detail_place.tcl,$(TOP)/logs/detail_place.log)

# The global route writes its database before it judges the overflow, so the pictures can be
# drawn from a rejected floorplan too.
$(TOP)/groute.hash: $(TOP)/place.odb $(PNR)/top/global_route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/global_route.tcl,$(TOP)/logs/global_route.log)

$(TOP)/floorplan.png: $(PNR)/top/images.tcl FORCE
	@test -f $(TOP)/groute.odb || { echo "images-top: run groute-top first" >&2; exit 1; }
	@$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(PNR)/top/images.tcl \
	  > $(TOP)/logs/images.log 2>&1 || { tail -n 20 $(TOP)/logs/images.log; exit 1; }
	@echo "images: $(TOP)/floorplan.png $(TOP)/congestion.png"

# LATER STAGES
final-top views-top:
	@echo "$@: clock tree and detailed routing of the top are not written yet" >&2
	@exit 1
