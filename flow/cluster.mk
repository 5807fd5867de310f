# Cluster flow targets, for the top Makefile to include
include $(dir $(lastword $(MAKEFILE_LIST)))stage.mk

CLUSTER_BUILD := $(FLOW_ROOT)/build/noc_cluster
CLUSTER_CONFIG := $(FLOW_ROOT)/flow/noc_cluster/config.mk
CLUSTER_SDC := $(FLOW_ROOT)/constraints/noc_cluster.func.sdc

# The tile's views that the top is built on. The default is the routed tile's views from its back end. Early views
# from the tile after its clock tree (CLUSTER_TILE_ODB), written below into CLUSTER_EARLY_VIEWS, let the top go
# ahead while the tile is being routed: make CLUSTER_TILE_VIEWS_DIR=$(CLUSTER_EARLY_VIEWS) ... A placed tile's
# model is no use for the top's tree, since its clock pin then carries every flop's clock pin.
CLUSTER_TILE_ODB ?= $(BACKEND_BUILD)/4_1_cts.odb
CLUSTER_TILE_SDC := $(FLOW_ROOT)/constraints/noc_tile.func.sdc
CLUSTER_EARLY_VIEWS := $(CLUSTER_BUILD)/views
CLUSTER_TILE_VIEWS_DIR ?= $(BACKEND_VIEWS)
CLUSTER_VIEWS := $(CLUSTER_TILE_VIEWS_DIR)

CLUSTER_RTL := $(FLOW_ROOT)/rtl/noc_pkg.sv $(FLOW_ROOT)/rtl/clock_gate.sv $(FLOW_ROOT)/rtl/synchronizer.sv \
               $(FLOW_ROOT)/rtl/synchronizer_clear.sv $(FLOW_ROOT)/rtl/reset_synchronizer.sv \
               $(sort $(wildcard $(FLOW_ROOT)/rtl/tile_*.sv)) $(FLOW_ROOT)/rtl/noc_tile.sv \
               $(sort $(wildcard $(FLOW_ROOT)/rtl/cluster_*.sv)) $(FLOW_ROOT)/rtl/noc_cluster.sv

CLUSTER_ORFS := $(call orfs_make,$(CLUSTER_CONFIG),$(CLUSTER_BUILD),CLUSTER_VIEWS=$(CLUSTER_VIEWS))

# Synthesis
CLUSTER_SYNTH_INPUTS := $(CLUSTER_RTL) $(CLUSTER_CONFIG) $(FLOW_SETTINGS) $(CLUSTER_SDC) \
                        $(FLOW_SCRIPTS)/cluster_blackbox.tcl
$(eval $(call synthesis,cluster-synth,$(CLUSTER_BUILD),$(CLUSTER_ORFS),$(CLUSTER_SYNTH_INPUTS)))

# Tile views
# The abstract and one timing model per corner, each corner in a session of its own: with several loaded, every
# model gets the slow corner's clock to output delay, which hides hold at the top.
$(CLUSTER_EARLY_VIEWS)/views.inputs: FORCE $(CLUSTER_TILE_ODB) $(CLUSTER_TILE_SDC) $(FLOW_SCRIPTS)/cluster_views.tcl \
                               $(FLOW_SCRIPTS)/stage.tcl $(CLUSTER_CONFIG)
	$(call stage_hash,views)

CLUSTER_VIEW_RUN := CLUSTER_VIEWS=$(CLUSTER_EARLY_VIEWS) CLUSTER_TILE_ODB=$(CLUSTER_TILE_ODB) CLUSTER_TILE_SDC=$(CLUSTER_TILE_SDC)

$(CLUSTER_EARLY_VIEWS)/noc_tile.lef: $(CLUSTER_EARLY_VIEWS)/views.inputs
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_views.tcl,$@,VIEW=lef $(CLUSTER_VIEW_RUN))

$(CLUSTER_EARLY_VIEWS)/noc_tile_slow.lib: $(CLUSTER_EARLY_VIEWS)/views.inputs
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_views.tcl,$@,VIEW=slow CORNER=WC $(CLUSTER_VIEW_RUN))

$(CLUSTER_EARLY_VIEWS)/noc_tile_typical.lib: $(CLUSTER_EARLY_VIEWS)/views.inputs
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_views.tcl,$@,VIEW=typical CORNER=TC $(CLUSTER_VIEW_RUN))

$(CLUSTER_EARLY_VIEWS)/noc_tile_fast.lib: $(CLUSTER_EARLY_VIEWS)/views.inputs
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_views.tcl,$@,VIEW=fast CORNER=BC $(CLUSTER_VIEW_RUN))

CLUSTER_TILE_VIEWS := $(addprefix $(CLUSTER_VIEWS)/,noc_tile.lef noc_tile_slow.lib noc_tile_typical.lib \
                                             noc_tile_fast.lib)

.PHONY: cluster-views
cluster-views: $(CLUSTER_TILE_VIEWS)

# OpenROAD stages
# The tile's timing model joins the kit's Liberty files through ADDITIONAL_LIBS.
CLUSTER_STAGE_INPUTS := $(CLUSTER_CONFIG) $(CLUSTER_SDC) $(CLUSTER_VIEWS)/noc_tile.lef $(FLOW_SCRIPTS)/cluster_bands.tcl \
                        $(CLUSTER_VIEWS)/noc_tile_slow.lib
cluster_stage = $(call openroad_stage,$(1),$(CLUSTER_BUILD),$(2),$(3),$(4),$(CLUSTER_ORFS),$(CLUSTER_STAGE_INPUTS),\
                       ADDITIONAL_LIBS=$(CLUSTER_VIEWS)/noc_tile_slow.lib $(5))
$(eval $(call cluster_stage,cluster-floorplan,2_1_floorplan.odb,cluster_floorplan.tcl,synth/1_synth.v))
$(eval $(call cluster_stage,cluster-pdn,2_2_pdn.odb,cluster_pdn.tcl,2_1_floorplan.odb))
$(eval $(call cluster_stage,cluster-tap,2_3_tap.odb,tapcell.tcl,2_2_pdn.odb))
$(eval $(call cluster_stage,cluster-scan,2_4_scan.odb,scan.tcl,2_3_tap.odb))
$(eval $(call cluster_stage,cluster-global-place,3_1_global_place.odb,cluster_global_place.tcl,2_4_scan.odb))
$(eval $(call cluster_stage,cluster-repair,3_2_repair.odb,cluster_repair.tcl,3_1_global_place.odb))
$(eval $(call cluster_stage,cluster-place,3_3_detail_place.odb,cluster_detail_place.tcl,3_2_repair.odb))

# Back end: scan chains, clock trees, routing and the final database
# These stages time both corners, so they also read the tile's fast model.
CLUSTER_BACKEND_INPUTS := $(CLUSTER_STAGE_INPUTS) $(CLUSTER_VIEWS)/noc_tile_fast.lib \
                          $(FLOW_SCRIPTS)/cluster_backend.tcl $(FLOW_SCRIPTS)/tile_backend.tcl
cluster_backend_stage = $(call openroad_stage,$(1),$(CLUSTER_BUILD),$(2),$(3),$(4),$(CLUSTER_ORFS),$(CLUSTER_BACKEND_INPUTS) $(5),ADDITIONAL_LIBS=$(CLUSTER_VIEWS)/noc_tile_slow.lib $(6))
CLUSTER_SCAN_ORDER := $(FLOW_SCRIPTS)/scan_order.tcl
$(eval $(call cluster_backend_stage,cluster-scan-chains,3_4_scan_chains.odb,cluster_scan_chains.tcl,3_3_detail_place.odb,$(CLUSTER_SCAN_ORDER)))
$(eval $(call cluster_backend_stage,cluster-cts,4_1_cts.odb,cluster_cts.tcl,3_4_scan_chains.odb,$(FLOW_SCRIPTS)/cluster_shapes.tcl))
$(eval $(call cluster_backend_stage,cluster-global-route,5_1_global_route.odb,cluster_global_route.tcl,4_1_cts.odb,$(FLOW_SCRIPTS)/cluster_shapes.tcl))
# Detailed routing starts only within CLUSTER_ROUTE_SETUP_LIMIT ps of setup at global route, and runs on eight
# threads.
CLUSTER_ROUTE_SETUP_LIMIT ?= 10
CLUSTER_ROUTE_RUN := ROUTE_SETUP_LIMIT=$(CLUSTER_ROUTE_SETUP_LIMIT) NUM_CORES=8
$(eval $(call cluster_backend_stage,cluster-route,5_2_route.odb,cluster_route.tcl,5_1_global_route.odb,,$(CLUSTER_ROUTE_RUN)))
# Hold ECO on the routed database: changes chosen on extracted parasitics (the limits are in the configuration),
# then made with an incremental route. The second stage reads the routed database as well as the changes.
CLUSTER_ECO_LIMITS := $(FLOW_ROOT)/flow/noc_cluster/eco.mk
include $(CLUSTER_ECO_LIMITS)
CLUSTER_ECO_RUN := ECO_CHANGES=$(CLUSTER_BUILD)/eco_changes.tcl ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
                   ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER)
$(eval $(call cluster_backend_stage,cluster-eco-changes,eco_changes.tcl,cluster_eco.tcl,5_2_route.odb,$(CLUSTER_ECO_LIMITS),$(CLUSTER_ECO_RUN)))

# The second stage ends a session without a database when the router leaves a marker or finds a pin without access
# (cluster_eco_apply.tcl), after it has added the nets concerned to CLUSTER_ECO_REROUTE. It then runs again in a new
# session, which unroutes those nets as well, until it writes the database or adds no net.
CLUSTER_ECO_REROUTE := $(CLUSTER_BUILD)/eco_reroute.txt
CLUSTER_ECO_SESSIONS := 3
$(CLUSTER_BUILD)/5_3_eco.odb.inputs: FORCE $(CLUSTER_BUILD)/eco_changes.tcl $(FLOW_SCRIPTS)/cluster_eco_apply.tcl \
                                     $(FLOW_SCRIPTS)/route_markers.tcl $(FLOW_SCRIPTS)/stage.tcl $(FLOW_SETTINGS) \
                                     $(CLUSTER_BACKEND_INPUTS) $(CLUSTER_BUILD)/5_2_route.odb
	$(call stage_hash,$(FLOW_DONT_USE))

$(CLUSTER_BUILD)/5_3_eco.odb: $(CLUSTER_BUILD)/5_3_eco.odb.inputs
	rm -f $@ $(CLUSTER_ECO_REROUTE)
	$(call stage_timed,$(CLUSTER_BUILD),5_3_eco,for session in $$(seq $(CLUSTER_ECO_SESSIONS)); do \
	    $(call openroad_command,$(CLUSTER_ORFS),cluster_eco_apply.tcl,$@,$(CLUSTER_ECO_RUN) NUM_CORES=8 \
	        ECO_REROUTE=$(CLUSTER_ECO_REROUTE)) || exit 1; \
	    test -s $@ && break; \
	    mv $(CLUSTER_BUILD)/logs/5_3_eco.log $(CLUSTER_BUILD)/logs/5_3_eco_session_$$session.log; \
	    test -s $(CLUSTER_ECO_REROUTE) || break; \
	done)
	@test -s $@ || { echo "cluster_eco_apply.tcl wrote no 5_3_eco.odb"; exit 1; }

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_BUILD)/5_3_eco.odb
$(eval $(call cluster_backend_stage,cluster-final,final/6_final.odb,cluster_final.tcl,5_3_eco.odb))

# Linked netlist
# The crossings and structure checks need no layout, so a copy of the project with a planted fault takes the
# synthesized netlist with the flow's scan flops as its final database. Without the scan flops the shift mode's case
# analysis leaves the flops' data inputs live. The scan step opens the tap stage's database, so the linked netlist
# takes that name in a folder of its own. It replaces the final database only with REPLACE_FINAL=1, since in a real
# build that is the routed one.
CLUSTER_LINKED := $(CLUSTER_BUILD)/linked
CLUSTER_LINK_RUN := ADDITIONAL_LIBS=$(CLUSTER_VIEWS)/noc_tile_slow.lib

.PHONY: cluster-linked
cluster-linked: $(CLUSTER_BUILD)/synth/1_synth.v
	@test "$(REPLACE_FINAL)" = 1 || { echo "make cluster-linked: this replaces the final database; give REPLACE_FINAL=1"; exit 1; }
	mkdir -p $(CLUSTER_LINKED) $(CLUSTER_BUILD)/final
	$(call openroad_run,$(CLUSTER_LINKED),$(CLUSTER_ORFS),cluster_link.tcl,$(CLUSTER_LINKED)/2_3_tap.odb,\
	    $(CLUSTER_LINK_RUN) LOG_DIR=$(CLUSTER_LINKED)/logs)
	$(call openroad_run,$(CLUSTER_LINKED),$(CLUSTER_ORFS),scan.tcl,$(CLUSTER_LINKED)/2_4_scan.odb,\
	    $(CLUSTER_LINK_RUN) LOG_DIR=$(CLUSTER_LINKED)/logs STAGE_BUILD=$(CLUSTER_LINKED))
	cp $(CLUSTER_LINKED)/2_4_scan.odb $(CLUSTER_BUILD)/final/6_final.odb

# Reserved M6 bands of a routed database, by default the final one: only the clock spine's nets may have M6 in them
CLUSTER_BAND_CHECK_ODB ?= $(CLUSTER_BUILD)/final/6_final.odb

.PHONY: cluster-band-check
cluster-band-check: $(CLUSTER_BAND_CHECK_ODB)
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_band_check.tcl,$(CLUSTER_BUILD)/reports/band_check.txt,\
	    BAND_CHECK_ODB=$<)

# GDS
# The flow's KLayout merge streams the final DEF with the kit's cells and the routed tile's GDS. Its layer file finds
# the abstracts from the DEF's folder.
CLUSTER_FINAL := $(CLUSTER_BUILD)/final
CLUSTER_TILE_GDS ?= $(TILE_HANDOFF)/6_final.gds

$(CLUSTER_FINAL)/6_final.gds.inputs: FORCE $(CLUSTER_FINAL)/6_final.odb $(CLUSTER_TILE_GDS) $(CLUSTER_VIEWS)/noc_tile.lef
	$(call stage_hash,gds)

# ADDITIONAL_LEFS on make's command line replaces the platform's list of the other Vt flavours, so it names them again.
CLUSTER_GDS_LEFS := $(filter-out %_L_1x_220121a.lef,$(FLOW_CELL_LEFS)) $(CLUSTER_VIEWS)/noc_tile.lef

$(CLUSTER_FINAL)/6_final.gds: $(CLUSTER_FINAL)/6_final.gds.inputs
	rm -f $@ $(CLUSTER_FINAL)/6_1_merged.gds
	$(call stage_timed,$(CLUSTER_BUILD),gds,$(CLUSTER_ORFS) RESULTS_DIR=$(CLUSTER_FINAL) \
	    "ADDITIONAL_LEFS=$(CLUSTER_GDS_LEFS)" ADDITIONAL_GDS=$(CLUSTER_TILE_GDS) do-gds)

.PHONY: cluster-gds
cluster-gds: $(CLUSTER_FINAL)/6_final.gds

# Picture of the routed cluster
$(CLUSTER_BUILD)/reports/cluster_routed.png: $(CLUSTER_FINAL)/6_final.gds $(FLOW_SCRIPTS)/tile_routed_image.py
	@mkdir -p $(@D)
	klayout -zz -r $(FLOW_SCRIPTS)/tile_routed_image.py -rd gds_file=$< \
	    -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$@

.PHONY: cluster-image
cluster-image: $(CLUSTER_BUILD)/reports/cluster_routed.png

# Layout pictures: the whole column, and the middle of the west strip with the slave and the clock pin
CLUSTER_BOXES := $(CLUSTER_BUILD)/reports/cluster_boxes.txt

.PHONY: cluster-images
cluster-images: $(CLUSTER_BUILD)/3_3_detail_place.odb
	$(call openroad_run,$(CLUSTER_BUILD),$(CLUSTER_ORFS),cluster_images.tcl,$(CLUSTER_BOXES))
	klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd boxes_file=$(CLUSTER_BOXES) \
	    -rd png_file=$(CLUSTER_BUILD)/reports/cluster_placement.png -rd size=300x2000
	klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py -rd boxes_file=$(CLUSTER_BOXES) \
	    -rd png_file=$(CLUSTER_BUILD)/reports/cluster_middle.png -rd size=1000x1000 \
	    -rd area=$$(cat $(CLUSTER_BUILD)/reports/cluster_middle_area.txt)

# Floorplan check of the placed column
.PHONY: cluster-check
cluster-check: $(CLUSTER_BUILD)/3_3_detail_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py $(CLUSTER_BUILD)/3_3_detail_place.def $(CLUSTER_CONFIG) \
	    $(FLOW_CELL_LEFS) $(CLUSTER_VIEWS)/noc_tile.lef

# The bump feed points for sign-off, committed beside its configuration
.PHONY: cluster-power-sources
cluster-power-sources: $(CLUSTER_BUILD)/2_2_pdn.odb
	{ echo "# Bump feed points of the cluster's grid, generated by flow/scripts/cluster_pdn.tcl (make cluster-pdn, in"; \
	  echo "# build/noc_cluster/reports/power_sources.toml) and copied here by make cluster-power-sources"; \
	  cat $(CLUSTER_BUILD)/reports/power_sources.toml; } > $(FLOW_ROOT)/signoff/noc_cluster.sources.toml
