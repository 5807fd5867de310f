# The cluster hold ECO's changes (cluster_eco.tcl) made on the routed database
#
# Delay buffers are placed beside their load pin with every other cell locked, the nets whose pins changed lose their
# wires, and the global and detailed router connect them incrementally. The filler is taken out for the legalisation
# and put back. Swaps change a cell's flavour, which keeps its outline and pins, so they need no new wire.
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
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] \
                      -load_pins [list $load] -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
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
    # A pin that the router finds no access to (DRT-1231) loses its net's wires, and the router runs again. The
    # router's output is kept in a string as well, since the error itself carries only its number.
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/cluster_eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        # The router prints the instance name as the database holds it, escapes included.
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed route: no access to $pin, and no such instance"
        }
        set wire [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "detailed route: no access to $pin, its net is routed again"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
}
# Swaps come after the routing, so that the router sees no cell but the buffers changed. The flavours share outline
# and pins, so the wires fit as they are.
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
puts "[llength $buffers] delay buffers placed and routed, [llength $unmended] endpoints not mended"
foreach pin $unmended {
    puts "not mended: $pin"
}
save_stage 5_3_eco.odb
