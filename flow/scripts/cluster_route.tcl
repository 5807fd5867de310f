# Cluster detailed route, antenna repair and filler
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
# The constraints take the registers' clock arrivals when they are read, so the east branches have their parasitics
# before that (estimate_global_route_parasitics).
read_corners
read_db $::build/5_1_global_route.odb
set_wire_estimates
set_layers
set_dont_use $::env(DONT_USE_CELLS)
estimate_global_route_parasitics
read_backend_constraints 1

# Timing at global route
# Setup has come out better after detailed routing than at global route, so the router starts only when the global
# route is within ROUTE_SETUP_LIMIT ps of setup and holds.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_figures "global route"
if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < 0} {
    error [format "global route is %.1f ps from setup and %.1f ps from hold: repair before detailed routing" $setup $hold]
}

# Detailed route
set reports $build/reports
file mkdir $reports
set route_options [list -output_drc $reports/cluster_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# Antennas
if {[repair_antennas]} {
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/cluster_route_antennas.log

# Filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose

report_design_area
save_stage 5_2_route.odb
