# noc_tile flow settings
TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(TILE_ROOT)/flow/settings.mk

export DESIGN_NAME = noc_tile
export DESIGN_NICKNAME = noc_tile

# Synthesis
TILE_PACKAGE ?= $(TILE_ROOT)/rtl/noc_pkg.sv
export VERILOG_FILES = $(TILE_PACKAGE) $(TILE_ROOT)/rtl/clock_gate.sv \
                       $(sort $(wildcard $(TILE_ROOT)/rtl/tile_*.sv)) $(TILE_ROOT)/rtl/noc_tile.sv
export SDC_FILE = $(TILE_ROOT)/constraints/noc_tile.func.sdc

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.54

# Reserved M6 bands, in M6 tracks of 64 nm: 30 of every 90 belong to the top
export M6_BAND_PERIOD = 90
export M6_BAND_WIDTH = 30

# Power grid
export STRAP_M5_PITCH = 5.4
export STRAP_M5_WIDTH = 0.216
export STRAP_M6_WIDTH = 0.288
export STRAP_M6_PAIRS = 2

# Scan
export SCAN_CHAINS = 8

# Placement
export MAX_ROUTING_LAYER = M6
export REPAIR_MAX_UTILIZATION = 70

# Reset tree: loads per buffer and the buffer
export RESET_TREE_GROUP = 24
export RESET_TREE_BUFFER = BUFx12f_ASAP7_75t_L

# Checks
# test_mode has no input delay, because the tile does not read it
export STATIC_INPUTS = test_mode
