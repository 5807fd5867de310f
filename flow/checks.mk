# Own layout checks outside CI, for the top Makefile to include after flow/cluster.mk

LAYOUT_CHECKS := build/own_checks

# Flat timing reads the final netlists and the extracted parasitics that sign-off writes in its folder of each level.
FLAT_TIMING_TILE ?= build/signoff/noc_tile
FLAT_TIMING_CLUSTER ?= build/signoff/noc_cluster

.PHONY: flat-timing layout-figures flat-compare
flat-timing:
	python3 scripts/flat_timing.py --tile $(FLAT_TIMING_TILE) --cluster $(FLAT_TIMING_CLUSTER) \
	    --out $(LAYOUT_CHECKS)/flat_timing

# An analysis, outside own-checks: the worst path from one input port, flat and with the tile views that sign-off reads
FLAT_COMPARE_PORT := $(if $(PORT),$(PORT),cross_in_flit[275])
flat-compare:
	python3 scripts/flat_compare.py --port '$(FLAT_COMPARE_PORT)' --tile $(FLAT_TIMING_TILE) \
	    --cluster $(FLAT_TIMING_CLUSTER) --out $(LAYOUT_CHECKS)/flat_compare

# The tile's timing models are those the top was built with.
layout-figures:
	python3 scripts/layout_figures.py --tile-database build/noc_tile/final/6_final.odb \
	    --cluster-database build/noc_cluster/final/6_final.odb \
	    --tile-parasitics $(FLAT_TIMING_TILE)/parasitics --cluster-parasitics $(FLAT_TIMING_CLUSTER)/parasitics \
	    --tile-views $(CLUSTER_VIEWS) --out $(LAYOUT_CHECKS)/layout_figures
