# Tile global route, with repair on its parasitics
source $::env(FLOW_SCRIPTS)/tile_backend.tcl
open_backend 4_1_cts.odb 1

set reports $build/reports
file mkdir $reports

# Global route
# The reserved M6 bands are obstructions of the floorplan, so the router leaves them free. Overflow stops the stage.
# With the platform's 0.25 on every layer, global routing filled 48% of M2 and 46% of M3 but 10% of M5, and the
# detailed router's first iteration left 13,024 violations, nearly all on M2 and M3, where the cells' pins are
# reached. Larger adjustments there move wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures "global route"

# Electrical repair
# Sign-off's extraction gave a 117-load placement buffer net 0.336 ns of slew at FF against the 0.32 ns limit,
# where the global-route estimate had it within the limit, so the repair keeps 10% clear of the slew and load limits.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Setup and hold repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.log

estimate_parasitics -global_routing
report_tree
report_figures "repaired global route"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/global_route_hold.txt
report_design_area

save_stage 5_1_global_route.odb
