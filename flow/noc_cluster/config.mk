# noc_cluster flow settings
CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CLUSTER_ROOT)/flow/settings.mk

export DESIGN_NAME = noc_cluster
export DESIGN_NICKNAME = noc_cluster

# Synthesis
# The tile is hardened on its own and stays a black box here.
export VERILOG_FILES = $(CLUSTER_ROOT)/rtl/noc_pkg.sv $(CLUSTER_ROOT)/rtl/clock_gate.sv \
                       $(CLUSTER_ROOT)/rtl/synchronizer.sv $(CLUSTER_ROOT)/rtl/synchronizer_clear.sv \
                       $(CLUSTER_ROOT)/rtl/reset_synchronizer.sv \
                       $(sort $(wildcard $(CLUSTER_ROOT)/rtl/tile_*.sv)) $(CLUSTER_ROOT)/rtl/noc_tile.sv \
                       $(sort $(wildcard $(CLUSTER_ROOT)/rtl/cluster_*.sv)) $(CLUSTER_ROOT)/rtl/noc_cluster.sv
export SDC_FILE = $(CLUSTER_ROOT)/constraints/noc_cluster.func.sdc
export SYNTH_CANONICALIZE_TCL = $(CLUSTER_ROOT)/flow/scripts/cluster_blackbox.tcl

# Floorplan
# The strips are sized for their wires more than their cells, which fill about a tenth of the rows. The west strip also
# carries the configuration buses and the reset and scan wires up and down the column. The channel between copies is
# the widest of at most 12 um that keeps the copy pitch off every multiple of 25 um.
export WEST_STRIP = 16
export EAST_STRIP = 10
export END_STRIP = 8
export CHANNEL_MAX = 12
export BUMP_PITCH = 50

# Power grid
export M9_WIDTH = 1.6
export M8_WIDTH = 1.6
export M7_WIDTH = 0.544
# M7 pairs every 5.4 um, so that the 16 um west strip has VSS straps 4.05 and 9.45 um in. At 10.8 um its nearest VSS
# strap lay 4 to 6 um from a field of long-wire repeaters, whose VSS drop reached 22.16 mV at 1.25 times peak power.
export M7_PITCH = 5.4
export BUMP_PAD = 16

# Placement
export MAX_ROUTING_LAYER = M7

# Clock tree
# Longest step between two buffers of the clk spine, in um
export SPINE_STEP = 60

# Repair
# Nets longer than this many um get repeaters
export MAX_WIRE_LENGTH = 60

# Timing margins after the tree, in ps. Extraction after routing moved the copies' clock pins by up to 21 ps against
# the estimate, and the worst inbound hold path lost 17 ps. Flat timing with each copy's netlist then found the
# inputs that feed the copies 2.2 ps short of hold and configuration paths into the copies 38.8 ps short of setup,
# where the tile's models were kinder than its netlist. Those inputs had 10 ps more hold margin until the models were
# written with the OCV and slew tables, which are never kinder than the netlist. With the new models and the extra
# margin, the tree stage added 1,432 hold buffers and global route could not meet it.
export HOLD_MARGIN = 15
export INBOUND_HOLD_MARGIN = 0
export SETUP_MARGIN = 20
