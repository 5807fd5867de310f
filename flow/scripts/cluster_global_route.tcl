# Cluster global route, with repair at both corners on its parasitics
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
source $::env(FLOW_SCRIPTS)/cluster_shapes.tcl
open_backend 4_1_cts.odb 1
set branch_wires [llength [lmap net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set net
}]]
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

# Incremental routes keep the east branches' wires
# The incremental global route took the wires of two east branches away after the hold repair in run release_7,
# which left them with no route and no guides. Their wires are therefore detached from the nets while it runs and
# attached again afterwards.
proc keep_branch_wires {body} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $wire detach
            lappend kept $net $wire
        }
    }
    uplevel 1 $body
    foreach {net wire} $kept {
        if {[$net getWire] ne "NULL"} {
            error "[$net getName] has a wire of the global route's own"
        }
        $net clearGuides
        $wire attach $net
    }
}

# Electrical repair
repair_design
keep_branch_wires {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/cluster_congestion_repair_design.rpt
}

# Setup and hold repair
estimate_global_route_parasitics
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
tighten_inbound_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
keep_branch_wires {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/cluster_congestion_repair_timing.rpt
}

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
set branches 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts "[$net getName]: routed by the clock tree stage, [wire_guides $net {M1 M2 M3 M4 M5 M6 M7}] guides"
        incr branches
    }
}
if {$branches != $branch_wires} {
    error "$branches of the $branch_wires east branches routed by the clock tree stage still have their wires"
}

save_stage 5_1_global_route.odb
