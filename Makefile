# Dragontail-NOC: RTL checks, flow stages and sign-off of noc_tile and noc_cluster
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include flow/cluster.mk
include flow/census.mk
include flow/handoff.mk
include flow/checks.mk
include flow/own_checks.mk

SIGNOFF_OUT := build/signoff

.PHONY: help test model function-tile function-cluster early-cluster

help:
	@echo "make test              CI checks: benches, mutants and coverage of both levels, tile flow to global placement,"
	@echo "                       early sign-off of both levels, floorplan and scan targets"
	@echo "make config-review     design review cases of the configuration path (part of make test)"
	@echo "make copy-port-monitor configuration port rules at every copy over the cluster bench runs (part of make test)"
	@echo "make link-reset        credit return of the tile after its own reset and its partners' (part of make test)"
	@echo "make access-lengths    AHB access lengths over clock ratios and fclk phases against the Interface (outside CI)"
	@echo "make model             Murphi models of the link protocol and the tile pipeline (outside CI)"
	@echo "make tile-place        tile flow through detailed placement"
	@echo "make tile-report       placed tile timing, paths and picture"
	@echo "make tile-check        placed tile checks: power grid, floorplan and scan targets"
	@echo "make tile-route        tile clock tree, global and detailed routing (tile-final adds the ECO and extraction)"
	@echo "make tile-handoff      tile database, GDS, abstract, timing models, netlist, SPEF and SDC in build/handoff"
	@echo "make cluster-place     cluster flow through detailed placement"
	@echo "make cluster-linked    synthesized cluster with scan flops as its final database, for the crossings check"
	@echo "make cluster-check     placed cluster checks: copies, channels, floorplan"
	@echo "make cluster-images    pictures of the placed cluster"
	@echo "make signoff-tile      full sign-off of the tile (make signoff-cluster for the top, after it)"
	@echo "make flat-timing       flat timing of the cluster with its eight tiles, from both sign-off folders"
	@echo "make layout-figures    SLVT share, utilization, tile insertion delay and the top's clock arrivals"
	@echo "make copy-ir           IR drop and map of every tile copy at 1.25 times the workload power"
	@echo "make scan-shift        scan shift through the tile's 8 chains and the cluster's 9 on the final netlists"
	@echo "make four-state        four-state reset simulation of both RTL levels and both final netlists"
	@echo "make ir-maps           IR maps of every copy, the worst drawn large, with a table, in build/own_checks_ir/ir_maps"
	@echo "make own-checks        all five of the above"
	@echo "make copy-ir-propagated  copy-ir with the top's inputs toggling in half the cycles, the earlier estimate"
	@echo "make flat-compare      the worst setup and hold path from one input port (PORT=...), flat and as sign-off"
	@echo "                       times it, split into the parts that make the two slacks differ"
	@echo "make cell-census       cells added from placement to the routed database, by class and place, at both levels"
	@echo "make handoff           hand-off views of both levels in build/handoff, with their read and model checks"
	@echo "make abstract-trial    a chip trial that routes a net on every M6 and M7 track the cluster abstract leaves free"
	@echo "make abstract-check    both abstracts against the M6 and M7 shapes of their routed databases"
	@echo "make signoff           both levels from a clean checkout to GDS, both sign-off runs and the own checks"
	@echo "make compare-builds OTHER=folder"
	@echo "                       every stage database of both levels against another build folder's, by checksum"
	@echo "make release           make signoff, then the hand-off with its checks, the abstract checks and the IR maps,"
	@echo "                       on the same build"

# Function: lock, design, bench, mutants and coverage of each level
function-tile:
	signoff run signoff/noc_tile.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/noc_tile.function

function-cluster:
	signoff run signoff/noc_cluster.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/noc_cluster.function

# Constraints of the top before placement
early-cluster: $(CLUSTER_BUILD)/synth/1_synth.v
	signoff run signoff/noc_cluster.toml --early $< --out $(SIGNOFF_OUT)/noc_cluster.early

# Full sign-off of each level, on the routed database and GDS. The cluster's levels check reads the tile's run in
# build/signoff/noc_tile.
.PHONY: signoff-tile signoff-cluster
signoff-tile: tile-final tile-gds
	signoff run signoff/noc_tile.toml --out $(SIGNOFF_OUT)/noc_tile

signoff-cluster: cluster-final cluster-gds
	signoff run signoff/noc_cluster.toml --out $(SIGNOFF_OUT)/noc_cluster

# Sign-off of the whole design from a clean checkout: both levels to GDS, the ECO stages of both included, the sign-off
# run of the tile and then of the cluster, then the own checks. A release adds the hand-off views with their checks,
# the abstract's checks and the IR maps, all on the same build.
.PHONY: signoff release
signoff:
	scripts/build_all.sh signoff

release:
	scripts/build_all.sh release

# Stage databases against another build folder, by a dump that leaves out memory addresses and database order
.PHONY: compare-builds
compare-builds:
	@test -n "$(OTHER)" || { echo "make compare-builds: name the other build folder, OTHER=folder"; exit 1; }
	python3 scripts/stage_checksum.py compare build $(OTHER) --out build/compare_builds

model:
	$(MAKE) -C model BUILD=$(abspath build/model)

# The project's own checks on the final databases of both levels, after both sign-off runs
.PHONY: own-checks
own-checks: flat-timing layout-figures copy-ir scan-shift four-state

# Cases of the design review of the configuration path, in Icarus
.PHONY: config-review
config-review:
	scripts/run_config_review.sh build/config_review

# Configuration port monitor bound to every copy, over every cluster bench run
.PHONY: copy-port-monitor
copy-port-monitor:
	scripts/run_copy_port_monitor.sh build/copy_port_monitor

# Credit return of the tile around its own and its partners' resets, in Verilator
.PHONY: link-reset
link-reset:
	scripts/run_link_reset.sh build/link_reset

# AHB access lengths of the cluster bench over clock ratios and fclk phases
.PHONY: access-lengths
access-lengths:
	scripts/run_access_lengths.sh build/access_lengths

test: function-tile function-cluster config-review copy-port-monitor link-reset tile-ci early-cluster
