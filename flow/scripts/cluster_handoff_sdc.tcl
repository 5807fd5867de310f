# Cluster constraints of one mode for the hand-off, with the port budgets resolved against the routed tree
source $::env(FLOW_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/noc_cluster.$::env(MODE).sdc
write_sdc -digits 3 $::env(HANDOFF_SDC)
