# Hand-off of the tile and the cluster to chip integration, for the top Makefile to include after flow/cluster.mk

HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_TILE := $(HANDOFF)/noc_tile
HANDOFF_CLUSTER := $(HANDOFF)/noc_cluster
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_VIEWS := slow typical fast

# The cluster's sessions run with its flow's settings and the tile's views of the hand-off
HANDOFF_ORFS := $(call orfs_make,$(CLUSTER_CONFIG),$(HANDOFF_WORK),CLUSTER_VIEWS=$(BACKEND_VIEWS))
HANDOFF_RUN := HANDOFF_ODB=$(CLUSTER_FINAL)/6_final.odb HANDOFF_SPEF=$(CLUSTER_FINAL)/6_final.spef

# The cluster's final stage writes these beside its database
$(addprefix $(CLUSTER_FINAL)/,6_final.def 6_final.v 6_final.spef): $(CLUSTER_FINAL)/6_final.odb
	@test -s $@ || { echo "the final stage wrote no $(@F)"; exit 1; }

# Database, GDS with the tile merged, DEF and netlist
$(HANDOFF_CLUSTER)/6_final.%: $(CLUSTER_FINAL)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of each corner
# The kit has one set of extraction rules, so the slow, typical and fast files are the same extraction, as in
# sign-off.
$(HANDOFF_CLUSTER)/noc_cluster_%.spef: $(CLUSTER_FINAL)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/noc_tile_%.spef: $(BACKEND_FINAL)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract and constraints of the cluster
# The abstract's session also writes the free M6 and M7 tracks beside it, in noc_cluster_free_tracks.txt.
$(HANDOFF_WORK)/views.inputs: FORCE $(CLUSTER_FINAL)/6_final.odb $(CLUSTER_FINAL)/6_final.spef \
                              $(FLOW_ROOT)/constraints/noc_cluster.func.sdc \
                              $(FLOW_ROOT)/constraints/noc_cluster.shift.sdc $(BACKEND_VIEWS)/noc_tile_slow.lib \
                              $(addprefix $(FLOW_SCRIPTS)/,stage.tcl cluster_handoff_lef.tcl cluster_bands.tcl \
                                cluster_shapes.tcl cluster_handoff_sdc.tcl obstruction_widths.tcl) \
                              $(CLUSTER_CONFIG) $(FLOW_SETTINGS)
	$(call stage_hash,handoff views)

$(HANDOFF_CLUSTER)/noc_cluster.lef: $(HANDOFF_WORK)/views.inputs
	@mkdir -p $(@D)
	$(call openroad_run,$(HANDOFF_WORK),$(HANDOFF_ORFS),cluster_handoff_lef.tcl,$@,HANDOFF_LEF=$@ \
	    ADDITIONAL_LIBS=$(BACKEND_VIEWS)/noc_tile_slow.lib $(HANDOFF_RUN))

# Timing model of one corner and mode, in a session of its own, on the tile's model of the same corner and mode: file
# name, the platform's corner, mode, other inputs, variables
define handoff_liberty
$(HANDOFF_WORK)/noc_cluster_$(1).inputs: FORCE $(CLUSTER_FINAL)/6_final.odb $(CLUSTER_FINAL)/6_final.spef \
                                         $(FLOW_ROOT)/constraints/noc_cluster.$(3).sdc $(BACKEND_VIEWS)/noc_tile_$(1).lib \
                                         $(addprefix $(FLOW_SCRIPTS)/,stage.tcl cluster_handoff_liberty.tcl \
                                           timing_model.tcl) $(CLUSTER_CONFIG) $(FLOW_SETTINGS)
	$$(call stage_hash,handoff model $(1) $(2) $(3))

$(HANDOFF_CLUSTER)/noc_cluster_$(1).lib: $(HANDOFF_WORK)/noc_cluster_$(1).inputs $(4)
	@mkdir -p $$(@D)
	$$(call openroad_run,$(HANDOFF_WORK),$(HANDOFF_ORFS),cluster_handoff_liberty.tcl,$$@,VIEW=$(1) CORNER=$(2) \
	    MODEL_SDC=$(FLOW_ROOT)/constraints/noc_cluster.$(3).sdc ADDITIONAL_LIBS=$(BACKEND_VIEWS)/noc_tile_$(1).lib \
	    HANDOFF_LIB=$$@ $(HANDOFF_RUN) $(5))
endef
$(eval $(call handoff_liberty,slow,WC,func))
$(eval $(call handoff_liberty,typical,TC,func))
$(eval $(call handoff_liberty,fast,BC,func))
$(eval $(call handoff_liberty,shift_slow,WC,shift,$(SHIFT_LIBERTY)/written,LIB_DIR=$(SHIFT_LIBERTY)))
$(eval $(call handoff_liberty,shift_fast,BC,shift,$(SHIFT_LIBERTY)/written,LIB_DIR=$(SHIFT_LIBERTY)))

# Constraints of each mode with the port budgets resolved against the routed tree, as for the tile
define handoff_sdc
$(HANDOFF_CLUSTER)/noc_cluster.$(1).sdc: $(HANDOFF_WORK)/views.inputs
	@mkdir -p $$(@D)
	$$(call openroad_run,$(HANDOFF_WORK),$(HANDOFF_ORFS),cluster_handoff_sdc.tcl,$$@,MODE=$(1) FLOW_ROOT=$(FLOW_ROOT) \
	    ADDITIONAL_LIBS=$(BACKEND_VIEWS)/noc_tile_slow.lib HANDOFF_SDC=$$@ $(HANDOFF_RUN))
endef
$(eval $(call handoff_sdc,func))
$(eval $(call handoff_sdc,shift))

HANDOFF_CLUSTER_FILES := $(addprefix $(HANDOFF_CLUSTER)/,6_final.odb 6_final.gds 6_final.def 6_final.v noc_cluster.lef \
                           noc_cluster.func.sdc noc_cluster.shift.sdc \
                           $(foreach view,$(HANDOFF_VIEWS),noc_cluster_$(view).lib noc_cluster_$(view).spef) \
                           noc_cluster_shift_slow.lib noc_cluster_shift_fast.lib)
HANDOFF_TILE_SPEF := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TILE)/noc_tile_$(view).spef)

.PHONY: handoff-views
handoff-views: tile-handoff $(HANDOFF_CLUSTER_FILES) $(HANDOFF_TILE_SPEF)

# Checks as chip integration uses the views: the cluster's abstract and models read by OpenROAD and OpenSTA, the tile
# abstract against the cluster's database, and the cluster's models of both modes against the flat cluster at every
# corner. Both checks run, and the target fails at the end if either fails.
.PHONY: handoff
handoff: handoff-views
	@mkdir -p $(HANDOFF_CHECKS)
	@set -o pipefail; failed=""; \
	python3 $(FLOW_SCRIPTS)/handoff_read_check.py --cluster-views $(HANDOFF_CLUSTER) \
	    --netlist $(HANDOFF_CLUSTER)/6_final.v --tile-lef $(HANDOFF_TILE)/noc_tile.lef \
	    --cluster-odb $(HANDOFF_CLUSTER)/6_final.odb --out $(HANDOFF_CHECKS)/read \
	    | tee $(HANDOFF_CHECKS)/read.log || failed="$$failed read"; \
	python3 $(FLOW_SCRIPTS)/handoff_model_check.py --cluster-views $(HANDOFF_CLUSTER) \
	    --netlist $(HANDOFF_CLUSTER)/6_final.v --tile-views $(HANDOFF_TILE) --out $(HANDOFF_CHECKS)/model \
	    | tee $(HANDOFF_CHECKS)/model.log || failed="$$failed model"; \
	if [ -n "$$failed" ]; then echo "make handoff: FAIL:$$failed, see $(HANDOFF_CHECKS)"; exit 1; fi; \
	echo "make handoff: PASS, views of both levels in $(HANDOFF)"

# Abstracts as the chip sees them
# The trial places one abstract in a chip a little larger and routes a straight net on every M6 and M7 track that the
# abstract leaves free over it, with pins on the chip's edges. It fails unless the router ends without a violation and
# every net runs across on its own track. ABSTRACT_TRIAL_LEF can name another abstract, such as the tile's.
ABSTRACT_TRIAL_LEF ?= $(HANDOFF_CLUSTER)/noc_cluster.lef
ABSTRACT_TRIAL_LAYERS ?= M6 M7
ABSTRACT_TRIAL := $(FLOW_ROOT)/build/abstract_trial/$(call stem,$(ABSTRACT_TRIAL_LEF))

.PHONY: abstract-trial
abstract-trial: $(ABSTRACT_TRIAL_LEF)
	$(call openroad_run,$(ABSTRACT_TRIAL),$(call orfs_make,$(CLUSTER_CONFIG),$(ABSTRACT_TRIAL),\
	    CLUSTER_VIEWS=$(CLUSTER_VIEWS)),abstract_trial.tcl,$(ABSTRACT_TRIAL)/abstract_trial.txt,\
	    TRIAL_LEF=$(abspath $(ABSTRACT_TRIAL_LEF)) "TRIAL_LAYERS=$(ABSTRACT_TRIAL_LAYERS)" TRIAL_OUT=$(ABSTRACT_TRIAL) \
	    NUM_CORES=4)

# Each level's abstract against the M6 and M7 shapes of its routed database. Both levels run, and the target fails at
# the end if either fails.
ABSTRACT_CLUSTER_LEF ?= $(HANDOFF_CLUSTER)/noc_cluster.lef
ABSTRACT_CLUSTER_ODB ?= $(CLUSTER_FINAL)/6_final.odb
ABSTRACT_CHECK := $(FLOW_ROOT)/build/abstract_check

.PHONY: abstract-check
abstract-check: $(BACKEND_VIEWS)/noc_tile.lef $(BACKEND_FINAL)/6_final.odb $(ABSTRACT_CLUSTER_LEF) \
                $(ABSTRACT_CLUSTER_ODB)
	@mkdir -p $(ABSTRACT_CHECK)
	@set -o pipefail; failed=""; \
	python3 scripts/abstract_check.py --lef $(BACKEND_VIEWS)/noc_tile.lef --odb $(BACKEND_FINAL)/6_final.odb \
	    --out $(ABSTRACT_CHECK)/noc_tile | tee $(ABSTRACT_CHECK)/noc_tile.log || failed="$$failed noc_tile"; \
	python3 scripts/abstract_check.py --lef $(ABSTRACT_CLUSTER_LEF) --odb $(ABSTRACT_CLUSTER_ODB) \
	    --out $(ABSTRACT_CHECK)/noc_cluster | tee $(ABSTRACT_CHECK)/noc_cluster.log || failed="$$failed noc_cluster"; \
	if [ -n "$$failed" ]; then echo "make abstract-check: FAIL:$$failed, see $(ABSTRACT_CHECK)"; exit 1; fi; \
	echo "make abstract-check: PASS, both abstracts cover their databases on M6 and M7"
