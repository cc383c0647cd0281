# PLACE AND ROUTE OF THE TOP
# The top reads the tile's abstract and timing views from TILE_VIEW_DIR: the routed tile's views in
# build/dcc_tile by default, or the placed tile's in build/dcc_tile/placed for early floorplan work.
TILE_VIEW_DIR ?= $(TILE)
TOP_CORNERS = $(PNR)/top/corners.tcl $(PNR)/top/layer_rc.tcl
TOP_ENV = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_VIEW_DIR)/dcc_tile.lef \
  TILE_LIB=$(TILE_VIEW_DIR)/dcc_tile_slow.lib TILE_VIEW_DIR=$(TILE_VIEW_DIR) POWER_TOML=$(POWER_TOML)
TILE_VIEWS_USED = $(TILE_VIEW_DIR)/dcc_tile.lef $(TILE_VIEW_DIR)/dcc_tile_slow.lib $(TILE_VIEW_DIR)/dcc_tile_fast.lib \
  $(TILE_VIEW_DIR)/dcc_tile_slow.clock $(TILE_VIEW_DIR)/dcc_tile_fast.clock

.PHONY: floorplan-top place-top groute-top images-top tile-capacity cts-top route-top route-eco-top eco-top views-top final-top

# TOP STAGES
floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
groute-top: $(TOP)/groute.odb
images-top: $(TOP)/floorplan.png
# The routing and marker pictures of a later stage: make images-top-routed IMAGE_STAGE=final
.PHONY: images-top-routed
images-top-routed:
	@test -f $(TOP)/$(IMAGE_STAGE).odb || { echo "images-top-routed: $(TOP)/$(IMAGE_STAGE).odb is missing" >&2; exit 1; }
	@$(TOP_ENV) IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init $(PNR)/top/images.tcl \
	  > $(TOP)/logs/images_$(IMAGE_STAGE).log 2>&1 || { tail -n 20 $(TOP)/logs/images_$(IMAGE_STAGE).log; exit 1; }
	@echo "images: $(TOP)/$(IMAGE_STAGE)_routing.png"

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

$(TOP)/place.hash: $(TOP)/place_gp.odb $(TOP_CONSTRAINTS) $(PNR)/top/detail_place.tcl $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/place.odb: $(TOP)/place.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/detail_place.tcl,$(TOP)/logs/detail_place.log)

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

# The global router's blocked tracks over the tiles, as a BLOCK master and as the PAD master that the
# routing stages type it.
tile-capacity:
	@test -f $(TOP)/place.odb || { echo "tile-capacity: run place-top first" >&2; exit 1; }
	$(TOP_ENV) DB=$(TOP)/place.odb $(OPENROAD) -threads $(THREADS) -no_init -exit flow/check/tile_capacity.tcl \
	  | grep "TILE CAPACITY"

# CLOCK TREE
cts-top: $(TOP)/cts.odb
$(TOP)/cts.hash: $(TOP)/place.odb $(TOP_CONSTRAINTS) $(TILE_VIEWS_USED) $(TOP_CORNERS) $(PNR)/top/cts.tcl $(PNR)/top/tile_clock.tcl \
  $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/cts.tcl,$(TOP)/logs/cts.log)

# ROUTING
# The repair stage routes the top globally after the tree and repairs it on that route in the same
# session, which routes again only the nets that repair changes; it writes the route before repair as
# route_global.odb for pictures and judging. The routing stage's detailed route follows the repaired
# route's guides.
# ALLOW_CONGESTION=1 lets the global route pass with overflow, for a first pass before the floorplan
# is accepted.
# ROUTE_ITERATIONS is the detailed router's last iteration (1 runs iterations 0 and 1), for a first
# pass whose violations are then listed.
ALLOW_CONGESTION ?= 0
ROUTE_ITERATIONS ?= 40
route-top: $(TOP)/route.odb
$(TOP)/route_repair.hash: $(TOP)/cts.odb $(TOP_CORNERS) $(PNR)/top/route_repair.tcl $(PNR)/checks.tcl FORCE
	@$(STAMP) $@ -t "allow_congestion=$(ALLOW_CONGESTION)" $(filter-out FORCE,$^)
$(TOP)/route_repair.odb: $(TOP)/route_repair.hash
	$(call openroad_stage,ALLOW_CONGESTION=$(ALLOW_CONGESTION) $(TOP_ENV),$(PNR)/top/route_repair.tcl,$(TOP)/logs/route_repair.log)
$(TOP)/route_global.odb: $(TOP)/route_repair.odb

$(TOP)/route.hash: $(TOP)/route_repair.odb $(TOP_CORNERS) $(PNR)/top/route.tcl FORCE
	@$(STAMP) $@ -t "route_iterations=$(ROUTE_ITERATIONS)" $(filter-out FORCE,$^)
$(TOP)/route.odb: $(TOP)/route.hash
	$(call openroad_stage,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(TOP_ENV),$(PNR)/top/route.tcl,$(TOP)/logs/route.log)

# WIRE PARASITICS
# layer_rc.tcl, which every stage from the tree on reads, is fitted to a routed top's extracted wires:
# make correlate-rc-top RC_RUN=<run> on a build that holds final.odb and final.spef. It is committed,
# and no stage writes it, so that a build never depends on its own result.
RC_RUN ?= this build
.PHONY: correlate-rc-top
correlate-rc-top:
	$(call openroad_stage,RC_DB=$(TOP)/final.odb RC_SPEF=$(TOP)/final.spef RC_CSV=$(TOP)/layer_rc.csv $(TOP_ENV),$(PNR)/top/correlate_rc.tcl,$(TOP)/logs/correlate_rc.log)
	python3 $(PNR)/top/fit_layer_rc.py $(TOP)/layer_rc.csv "the routed and extracted top of $(RC_RUN)" $(PNR)/top/layer_rc.tcl

# METAL ECO
# Routing violations, and slew misses that extraction shows, are mended on the routed database: new
# and resized cells are legalized with the rest locked, and only their nets and the marked nets are
# routed again (route_eco.tcl). The extraction runs in a session of its own. TOP_METAL_ECO_REPAIR lists
# the repairs from slew (slew, capacitance and fanout), setup and hold; TOP_METAL_ECO_REPAIR=slew leaves
# setup and hold to the threshold voltage ECO.
TOP_METAL_ECO_REPAIR ?= slew setup hold
route-eco-top: $(TOP)/route_eco.odb
$(TOP)/route_eco.hash: $(TOP)/route.odb $(TOP_CONSTRAINTS) $(TOP_CORNERS) $(PNR)/top/extract.tcl \
  $(PNR)/top/route_eco.tcl FORCE
	@$(STAMP) $@ -t "allow_congestion=$(ALLOW_CONGESTION)" -t "route_iterations=$(ROUTE_ITERATIONS)" \
	  -t "repair=$(TOP_METAL_ECO_REPAIR)" $(filter-out FORCE,$^)
$(TOP)/route_eco.odb: $(TOP)/route_eco.hash
	$(call openroad_stage,EXTRACT_DB=$(TOP)/route.odb EXTRACT_SPEF=$(TOP)/route_eco_in.spef $(TOP_ENV),$(PNR)/top/extract.tcl,$(TOP)/logs/route_eco_extract.log)
	$(call openroad_stage,ALLOW_CONGESTION=$(ALLOW_CONGESTION) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ECO_REPAIR='$(TOP_METAL_ECO_REPAIR)' $(TOP_ENV),$(PNR)/top/route_eco.tcl,$(TOP)/logs/route_eco.log)

# THRESHOLD VOLTAGE ECO
# Slew and setup misses are mended by threshold voltage swaps, which move no wire, on the routed
# database, or on the metal ECO's with TOP_METAL_ECO=1. The metal ECO is left out by default: on the
# routed tile, its detailed route stopped with DRT-1231 on pins of nets that it had not touched.
TOP_METAL_ECO ?= 0
TOP_ROUTED := $(if $(filter 1,$(TOP_METAL_ECO)),route_eco,route)
eco-top: $(TOP)/eco.odb
$(TOP)/eco.hash: $(TOP)/$(TOP_ROUTED).odb $(TOP_CONSTRAINTS) $(TOP_CORNERS) $(PNR)/top/eco.tcl $(PNR)/vt_swap.tcl $(PNR)/top/clock_skew.tcl \
  $(PNR)/eco_apply.tcl FORCE
	@$(STAMP) $@ -t "routed=$(TOP_ROUTED)" $(filter-out FORCE,$^)
$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call openroad_stage,ECO_SOURCE=$(TOP_ROUTED).odb $(TOP_ENV),$(PNR)/top/eco.tcl,$(TOP)/logs/eco.log)
	$(call openroad_stage,ECO_SOURCE=$(TOP_ROUTED).odb $(TOP_ENV),$(PNR)/eco_apply.tcl,$(TOP)/logs/eco_apply.log)

# FINAL DATABASE
final-top: $(TOP)/final.odb $(TOP)/final.gds
$(TOP)/final.hash: $(TOP)/eco.odb $(TOP_CORNERS) $(PNR)/top/finish.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/final.odb: $(TOP)/final.hash
	$(call openroad_stage,$(TOP_ENV),$(PNR)/top/finish.tcl,$(TOP)/logs/finish.log)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

# GDS
# The routed tile's own GDS fills the eight tile instances. The placed tile has
# none, so the top's GDS waits for the routed tile.
TOP_TILE_GDS := $(TILE)/final.gds
$(TOP)/final.gds: $(TOP)/final.def
	@test -f $(TOP_TILE_GDS) || { echo "final-top: no tile GDS ($(TOP_TILE_GDS)), route the tile first (make final-tile)" >&2; exit 1; }
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TILE_LEFS) $(TILE_VIEW_DIR)/dcc_tile.lef --reference-dir $(TOP)
	$(KLAYOUT) -zz -rd design_name=dcc_top -rd in_def=$(TOP)/final.def -rd in_files="$(TILE_CELL_GDS) $(TOP_TILE_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/gds.log; rm -f $@; exit 1; }
	@echo "gds: $@"

# HAND-OFF VIEWS
# The top's abstract and timing views, one session a corner, each with the
# tile's view of the same corner.
views-top: $(TOP)/dcc_top.lef
$(TOP)/views.hash: $(TOP)/final.odb $(TOP_CONSTRAINTS) $(PNR)/top/views.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/dcc_top.lef: $(TOP)/views.hash
	$(call openroad_stage,CORNER=SS $(TOP_ENV),$(PNR)/top/views.tcl,$(TOP)/logs/views_slow.log)
	$(call openroad_stage,CORNER=TT $(TOP_ENV) TILE_LIB=$(TILE_VIEW_DIR)/dcc_tile_typical.lib,$(PNR)/top/views.tcl,$(TOP)/logs/views_typical.log)
	$(call openroad_stage,CORNER=FF $(TOP_ENV) TILE_LIB=$(TILE_VIEW_DIR)/dcc_tile_fast.lib,$(PNR)/top/views.tcl,$(TOP)/logs/views_fast.log)
$(TOP)/dcc_top_slow.lib $(TOP)/dcc_top_typical.lib $(TOP)/dcc_top_fast.lib: $(TOP)/dcc_top.lef
