# The cluster hold ECO's changes (cluster_eco.tcl) made on the routed database
#
# Swaps change a cell's flavour, which keeps its outline and pins, so they need no new wire. Delay buffers are placed
# beside their load pin with every other cell locked, the nets whose pins changed or moved lose their wires, and the
# global and detailed router connect them incrementally. The filler is taken out for the legalisation and put back.
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
open_routed 5_2_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set swaps {}
set buffers {}
set unmended {}
proc swap {name master} {
    lappend ::swaps [list $name $master]
}
proc delay_buffer {pin cell x y name} {
    lappend ::buffers [list $pin $cell $x $y $name]
}
proc not_mended {pin} {
    lappend ::unmended $pin
}
source $::env(ECO_CHANGES)

foreach swap $swaps {
    lassign $swap name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        error "swap of $name to $master: no such instance or cell"
    }
    $inst swapMaster $twin
}
puts "[llength $swaps] swaps made"

if {[llength $buffers]} {
    remove_fillers
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    # Every placed cell is locked, so that legalisation moves only the new buffers.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    foreach buffer $buffers {
        lassign $buffer pin cell x y name
        set load [get_pins $pin]
        set driver_net [[sta::sta_to_db_pin $load] getNet]
        insert_buffer -buffer_cell [get_lib_cells $cell] -load_pins [list $load] -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "insert_buffer did not make $name"
        }
        lappend touched $driver_net [[$inst findITerm Y] getNet]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The nets whose pins changed lose their wires and are routed again.
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $reports/cluster_eco_congestion.rpt
    detailed_route -output_drc $reports/cluster_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
}
puts "[llength $buffers] delay buffers placed and routed, [llength $unmended] endpoints not mended"
foreach pin $unmended {
    puts "not mended: $pin"
}
save_stage 5_3_eco.odb
