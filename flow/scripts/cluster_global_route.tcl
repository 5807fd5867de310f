# Cluster global route, with repair at both corners on its parasitics
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
open_backend 4_1_cts.odb 1
set reports $build/reports
file mkdir $reports

# Global route
# Signals route on M2 to M7 and M8 and M9 carry only power. Over the copies the top has the reserved M6 bands and
# M7 between its power straps. Overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/cluster_congestion.rpt -verbose
estimate_parasitics -global_routing
report_tree
report_tile_clock
report_figures "global route"
report_top_cells "global route"

# Electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/cluster_congestion_repair_design.rpt

# Setup and hold repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
tighten_inbound_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/cluster_congestion_repair_timing.rpt

# Antennas
# The kit has no antenna rules, so both commands are expected to find nothing.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/cluster_global_route_antennas.log

estimate_parasitics -global_routing
report_tree
report_tile_clock
report_figures "repaired global route"
report_top_cells "repaired global route"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cluster_global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cluster_global_route_hold.txt
report_design_area

save_stage 5_1_global_route.odb
