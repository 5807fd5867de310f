# Slews and loads that the top gives each copy's pins, or the tile's flat figures under them, for one corner

source [file dirname [info script]]/check_facts.tcl

# The kit's tables carry timing groups on output pins, which OpenSTA reports once per cell
suppress_msg 1212

proc read_parasitics {} {
    sta::set_path_divider $::env(ACCURACY_DIVIDER)
    read_spef $::env(ACCURACY_SPEF)
    sta::set_path_divider /
}

# Latest or earliest arrival of an edge at a pin, in ps
proc extreme_arrival {pin rf side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
    while {[$paths has_next]} {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

run_check {
    foreach lib $::env(ACCURACY_LIBS) {
        read_liberty $lib
    }

    if {$::env(ACCURACY_ROLE) eq "top"} {
        # The top with its copies by the tile's model, as sign-off times it
        read_liberty $::env(ACCURACY_MODEL)
        read_verilog $::env(ACCURACY_NETLIST)
        link_design noc_cluster
        read_parasitics
        set ::clock_tree_built 1
        read_sdc $::env(ACCURACY_SDC)
        read_parasitics
        sta::worst_slack_cmd max

        set copies [get_cells -filter "ref_name == noc_tile" *]
        fact copies [llength $copies]
        foreach copy $copies {
            foreach pin [get_pins -of_objects $copy] {
                set name [string range [get_full_name $pin] [string length [get_full_name $copy]/] end]
                if {[get_property $pin direction] eq "input"} {
                    set slews {}
                    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
                        lappend slews [get_property $pin $property]
                    }
                    fact slew [get_full_name $copy] $name {*}$slews
                } else {
                    set net [get_nets -of_objects $pin]
                    fact load [get_full_name $copy] $name [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
                }
            }
        }
    } else {
        # The tile alone, from its clock pin, with OCV and without uncertainty or port delays
        read_verilog $::env(ACCURACY_NETLIST)
        link_design noc_tile
        read_parasitics
        set file [open $::env(ACCURACY_SDC)]
        set constraints [read $file]
        close $file
        regsub -all -line {^set_(driving_cell|input_delay|output_delay) .*$} $constraints {} constraints
        set sdc $::env(ACCURACY_OUT)/tile.sdc
        set file [open $sdc w]
        puts $file $constraints
        close $file
        set ::clock_tree_built 1
        read_sdc $sdc
        read_parasitics
        set_clock_uncertainty 0 [get_clocks clk]
        set inputs [all_inputs -no_clocks]
        set_input_delay 0 -clock clk $inputs

        # Conditions from the top, one line each: pass, pin, then the rise and fall slew of an input or the load of
        # an output. The clock pin's line gives its slew.
        set file [open $::env(ACCURACY_CONDITIONS)]
        set conditions [split [string trim [read $file]] \n]
        close $file
        foreach pass {setup hold} side {max min} {
            foreach line $conditions {
                lassign [split $line \t] kind name first second
                if {$kind ne $pass} continue
                set port [get_ports $name]
                if {[get_property $port direction] eq "input"} {
                    set_input_transition -rise $first $port
                    set_input_transition -fall $second $port
                } else {
                    set_load $first $port
                }
            }

            # OpenSTA times a load set after the parasitics wrongly until they are read again.
            read_parasitics

            sta::worst_slack_cmd max
            foreach port [all_outputs] {
                set pin [sta::get_port_pin $port]
                foreach rf {rise fall} {
                    set arrival [extreme_arrival $pin $rf $side]
                    if {$arrival ne ""} {
                        fact output $pass [get_full_name $port] $rf $arrival
                    }
                }
            }

            # Worst check of each input edge, as write_timing_model counts it: data less clock plus setup time, or
            # clock less data plus hold time
            foreach port $inputs {
                foreach rf {rise fall} {
                    set worst ""
                    foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 \
                                     -endpoint_path_count 1] {
                        set data [sta::time_sta_ui [$end data_arrival_time]]
                        set clock [sta::time_sta_ui [$end target_clk_delay]]
                        set margin [sta::time_sta_ui [$end margin]]
                        set figure [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
                        if {$worst eq "" || $figure > $worst} {
                            set worst $figure
                            set endpoint [get_full_name [$end pin]]
                        }
                    }
                    if {$worst ne ""} {
                        fact check $pass [get_full_name $port] $rf $worst $endpoint
                    }
                }
            }
        }
    }
}
