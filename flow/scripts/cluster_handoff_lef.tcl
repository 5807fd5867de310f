# Cluster abstract for the chip
source $::env(FLOW_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(HANDOFF_ODB)

# The cluster is routed to M7 and carries its grid on M8 and M9, so every layer is blocked over the whole outline and
# the chip connects only at the pins: the links on M4 and M5 at the edges, and VDD and VSS on the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
