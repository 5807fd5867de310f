# Cluster hold ECO on the routed database: the changes, chosen on extracted parasitics
#
# Hold is judged on the router's wires at both corners. Each endpoint short of ECO_HOLD_TARGET ps first gets the
# cells of its data path in a slower flavour, which needs no new wire; a swap that leaves a setup path below
# ECO_SETUP_FLOOR ps goes back. An endpoint still short then gets one delay buffer (ECO_HOLD_BUFFER) beside its pin,
# kept only if its setup stays at or above the floor. Extraction drops the router's patches from the database, so this
# session only writes the changes to ECO_CHANGES, and cluster_eco_apply.tcl makes them on the routed database.
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
open_routed 5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/objects
read_extracted $build/objects/eco.spef
read_backend_constraints 1
report_figures "routed"
report_checks -path_delay min -group_path_count 20 -format end -digits 1

set target $::env(ECO_HOLD_TARGET)
set floor $::env(ECO_SETUP_FLOOR)

proc hold_paths {} {
    return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::target]
}

proc setup_paths {} {
    return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::floor]
}

proc instance_of {pin} {
    return [sta::sta_to_db_inst [$pin instance]]
}

# The cells of a path's data part that a swap may change: no port, no block, no clock cell
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [instance_of $pin]
        if {[[$inst getMaster] isBlock]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# The same cell one flavour slower (SLVT to LVT, LVT to RVT). Returns 1 if it was swapped.
set original {}
proc swap_slower {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
        return 0
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$twin eq "NULL"} {
        return 0
    }
    if {![dict exists $::original [$inst getName]]} {
        dict set ::original [$inst getName] $name
    }
    $inst swapMaster $twin
    return 1
}

# Swaps
for {set pass 0} {$pass < 2} {incr pass} {
    set paths [hold_paths]
    if {![llength $paths]} break
    set swapped 0
    foreach path $paths {
        foreach inst [path_cells $path] {
            incr swapped [swap_slower $inst]
        }
    }
    # A swapped cell on a setup path below the floor goes back to its own flavour.
    set restored 0
    foreach path [setup_paths] {
        foreach inst [path_cells $path] {
            set name [$inst getName]
            if {[dict exists $original $name] && [[$inst getMaster] getName] ne [dict get $original $name]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $original $name]]
                incr restored
            }
        }
    }
    puts "swap pass $pass: [llength $paths] endpoints below $target ps of hold, $swapped cells made slower,\
          $restored restored for setup"
    if {$swapped == $restored} break
}
report_figures "after the swaps"

# Delay buffers
set buffer_cell [lindex [get_lib_cells $::env(ECO_HOLD_BUFFER)] 0]
set buffers {}
set unmended {}
set count 0
# The endpoints are listed by name first: a path found before a buffer goes in is no longer valid after it.
set endpoint_names [lmap path [hold_paths] {get_full_name [get_property $path endpoint]}]
foreach endpoint_name $endpoint_names {
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
        set endpoint [get_ports $endpoint_name]
    }
    if {[get_property $endpoint is_port]} {
        lappend unmended $endpoint_name
        continue
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer appends a number to the names that it is given, and returns the new instance.
    set name eco_hold_$count
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $endpoint] -location $location \
                    -buffer_name $name -net_name ${name}_net]
    incr count
    set made [[sta::sta_to_db_inst $buffer] getName]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
    if {$setup < $floor} {
        # A buffer that breaks setup is taken out again, and the endpoint is listed as not mended.
        remove_buffers $made
        lappend unmended $endpoint_name
        puts [format "%s: a buffer leaves setup at %.1f ps, below the floor; not mended" $endpoint_name $setup]
        continue
    }
    lappend buffers [list $endpoint_name $::env(ECO_HOLD_BUFFER) {*}$location $name]
    puts [format "%s: buffer %s, hold %.1f ps, setup %.1f ps (estimated)" $endpoint_name $name $hold $setup]
}
report_figures "after the buffers (new wires estimated as none)"
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# The changes
set file [open $::env(ECO_CHANGES) w]
puts $file "# Cluster hold ECO, written by flow/scripts/cluster_eco.tcl from 5_2_route.odb and read by"
puts $file "# flow/scripts/cluster_eco_apply.tcl: flavour swaps, then delay buffers (load pin, cell, x, y in um, name)"
set swaps 0
foreach {name master} $original {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        puts $file [list swap $name $now]
        incr swaps
    }
}
foreach buffer $buffers {
    puts $file [list delay_buffer {*}$buffer]
}
foreach endpoint $unmended {
    puts $file [list not_mended $endpoint]
}
close $file
puts "$swaps swaps, [llength $buffers] delay buffers, [llength $unmended] endpoints not mended written to\
      [file tail $::env(ECO_CHANGES)]"
