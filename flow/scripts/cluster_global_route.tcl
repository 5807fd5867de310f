# Cluster global route, with repair at both corners on its parasitics
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
source $::env(FLOW_SCRIPTS)/cluster_shapes.tcl
open_backend 4_1_cts.odb 1
set reports $build/reports
file mkdir $reports

# Global route
# Signals route on M2 to M7 and M8 and M9 carry only power. Over the copies the top has the reserved M6 bands and
# M7 between its power straps. Overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/cluster_congestion.rpt -verbose
estimate_global_route_parasitics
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
estimate_global_route_parasitics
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

estimate_global_route_parasitics
report_tree
report_tile_clock
report_figures "repaired global route"
report_top_cells "repaired global route"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cluster_global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cluster_global_route_hold.txt
report_design_area

# Guides of the east branches, which the clock tree stage routed, so that the next stage reads every net's global route
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts "[$net getName]: routed by the clock tree stage, [wire_guides $net {M1 M2 M3 M4 M5 M6 M7}] guides"
    }
}

save_stage 5_1_global_route.odb
