# Tile timing model of one corner, on the routed tile's extracted parasitics
source $::env(FLOW_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(CLUSTER_TILE_ODB)
set spef [file rootname $::env(CLUSTER_TILE_ODB)].spef
read_spef $spef
set view noc_tile_$::env(VIEW)
set views $::env(CLUSTER_VIEWS)

# Functional constraints without the driving cell, which write_timing_model would count into every arc, and without
# the port delays, since every figure below counts from the pins
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_(driving_cell|input_delay|output_delay) .*$} $constraints {} constraints
set sdc $views/$view.sdc
set file [open $sdc w]
puts $file $constraints
close $file

# The model takes the tree's insertion delay, which the top balances its link registers to
set ::clock_tree_built 1
read_sdc $sdc
report_clock_latency -clocks clk -digits 1

# Model of the tool
set tool_lib $views/$view.tool.lib
write_timing_model -library_name $view $tool_lib

# Arcs with OCV
# write_timing_model sets the SDC's derates aside, so its setup and hold arcs miss the 5% OCV that flat timing of the
# top applies inside the tile. Each check arc is measured again here with the derates on, and becomes a table over
# the clock and data slews at the pins, since the tool's scalars hold for one slew only. The top derates the model's
# delay arcs but not its checks.
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set clock_slews {0 10 20 30 40 50 60 80}
set data_slews {0 15 30 50 80}

# Linear interpolation between the table points can land up to 0.4 ps on the kind side of the measured figures, most
# on the setup arcs, whose figures rise ever more slowly with the data slew. Every check and clock to output arc is
# moved 0.5 ps to the safe side.
set guard 0.5

# Tool's arcs by pin: kind (check or clock) and the timing type of each group
set file [open $tool_lib]
set tool [split [read $file] \n]
close $file
set checked {}
set clocked {}
foreach line $tool {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} continue
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        switch $type {
            setup_rising - hold_rising { dict set checked $pin 1 }
            rising_edge { dict set clocked $pin 1 }
            min_clock_tree_path - max_clock_tree_path {}
            default { error "$view: no rule for $type arcs, on $pin" }
        }
    }
}

# Worst setup and hold of an input edge in ps, as write_timing_model counts them: data less clock plus setup time,
# clock less data plus hold time
proc check_figures {port rf} {
    set setup -1e9
    set hold -1e9
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max -group_path_count 1 \
                     -endpoint_path_count 1] {
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {[$end min_max] eq "max"} {
            set setup [expr {max($setup, $data - $clock + $margin)}]
        } else {
            set hold [expr {max($hold, $clock - $data + $margin)}]
        }
    }
    return [list $setup $hold]
}

# Checks along the data slew, with an ideal clock edge
set_input_transition 0 [get_ports clk]
set measured {}
foreach slew $data_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    set start [clock seconds]
    dict for {port _} $checked {
        foreach rf {rise fall} {
            lassign [check_figures $port $rf] setup hold
            dict lappend measured $port,$rf,setup $setup
            dict lappend measured $port,$rf,hold $hold
        }
    }
    puts "$view: checks of [dict size $checked] inputs at a $slew ps data slew in [expr {[clock seconds] - $start}] s"
}

# Clock slew
# A slower clock edge at the pin delays every register alike, through the tile's first clock buffer. The setup arcs
# take the least early shift over the registers and clock gates, the hold arcs the largest late one.
set sinks [concat [sta::all_registers -clock_pins] \
               [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
proc sink_arrivals {sinks} {
    set arrivals {}
    foreach pin $sinks {
        lappend arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    return $arrivals
}
set_input_transition 0 [get_ports clk]
set ideal [sink_arrivals $sinks]
set early_shift {}
set late_shift {}
foreach slew $clock_slews {
    set_input_transition $slew [get_ports clk]
    set early 1e9
    set late -1e9
    foreach now [sink_arrivals $sinks] before $ideal {
        set early [expr {min($early, [lindex $now 0] - [lindex $before 0])}]
        set late [expr {max($late, [lindex $now 1] - [lindex $before 1])}]
    }
    lappend early_shift $early
    lappend late_shift $late
}
puts "$view: register clock shift at $clock_slews ps: early $early_shift, late $late_shift"

# Clock to output
# The tool keeps the latest arrival at an output, where the earliest can run well ahead behind a clock gate, and it
# takes the load's part from the output driver's table alone, without the tile's own wire. Both arrivals are measured
# here under each clock slew and lumped load of the tables, without derates, which the top applies to the model's
# delay arcs.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set output_loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
proc extreme_arrival {port rf side} {
    set found ""
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        error "$::view: no $side $rf arrival at $port"
    }
    return $found
}

# OpenSTA times a load set after the parasitics wrongly until they are read again.
set by_slew {}
foreach load $output_loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach slew $clock_slews {
        set_input_transition $slew [get_ports clk]
        sta::worst_slack_cmd max
        dict for {port _} $clocked {
            foreach rf {rise fall} {
                foreach side {max min} {
                    dict lappend by_slew $port,$rf,$side,$slew [extreme_arrival $port $rf $side]
                }
            }
        }
    }
}
set arrivals {}
dict for {port _} $clocked {
    foreach rf {rise fall} {
        foreach side {max min} {
            dict set arrivals $port,$rf,$side [lmap slew $clock_slews {dict get $by_slew $port,$rf,$side,$slew}]
        }
    }
}
set spread 0.0
dict for {port _} $clocked {
    foreach rf {rise fall} {
        set latest [lindex [dict get $arrivals $port,$rf,max] 0 0]
        set earliest [lindex [dict get $arrivals $port,$rf,min] 0 0]
        if {$latest - $earliest > $spread} {
            set spread [expr {$latest - $earliest}]
            set spread_pin $port
        }
    }
}
puts [format "%s: earliest clock to output up to %.2f ps ahead of the latest, at %s" $view $spread $spread_pin]

# Liberty of the model
proc index {values} {
    return "(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
}
proc table {indent name axes rows} {
    set lines [list "$indent$name \{"]
    foreach axis $axes number {1 2} {
        lappend lines "$indent  index_$number[index $axis]"
    }
    set rows [lmap row $rows {format {"%s"} [join [lmap value $row {format %.5f $value}] {, }]}]
    lappend lines "$indent  values([join $rows ", \\\n$indent         "]);"
    return $lines
}

# A check group with tables over the clock and data slews
proc check_group {group pin} {
    regexp {timing_type : (\w+);} [join $group] -> type
    set kind [dict get {setup_rising setup hold_rising hold} $type]
    set lines {}
    for {set number 0} {$number < [llength $group]} {incr number} {
        set line [lindex $group $number]
        if {![regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
            lappend lines $line
            continue
        }
        set figures [dict get $::measured $pin,$rf,$kind]
        if {[tcl::mathfunc::min {*}$figures] < -1e8} {
            error "$::view: no $kind path from a $rf edge at $pin, where write_timing_model found one"
        }
        set rows {}
        foreach early $::early_shift late $::late_shift {
            set shift [expr {$kind eq "setup" ? -$early : $late}]
            lappend rows [lmap figure $figures {expr {$figure + $shift + $::guard}}]
        }
        lappend lines {*}[table $indent ${rf}_constraint(check_slews) [list $::clock_slews $::data_slews] $rows]
        incr number
    }
    return $lines
}

# A clock to output group as two, the latest arrival and the earliest, each over clock slew and load
# OpenSTA keeps one arc between two pins unless their conditions differ. The two arcs are told apart by the output's
# own state, which the top never holds constant, so that the top takes the later arc for setup and the earlier for
# hold.
proc clock_groups {group pin} {
    set lines {}
    foreach side {max min} condition [list $pin !$pin] guard [list $::guard -$::guard] {
        for {set number 0} {$number < [llength $group]} {incr number} {
            set line [lindex $group $number]
            if {[regexp {^(\s*)timing_type : rising_edge;} $line -> indent]} {
                lappend lines $line "${indent}when : \"$condition\";"
            } elseif {[regexp {^(\s*)cell_(rise|fall)\(\w+\) \{$} $line -> indent rf]} {
                set rows [lmap row [dict get $::arrivals $pin,$rf,$side] {lmap arrival $row {expr {$arrival + $guard}}}]
                lappend lines {*}[table $indent cell_$rf\(clock_load) [list $::clock_slews $::output_loads] $rows]
                incr number 2
            } else {
                lappend lines $line
            }
        }
    }
    return $lines
}

# The tool gives each output the capacitance of the tile's own wire, which the top would count again on top of the
# arrivals measured above. Outputs have none here.
set lines {}
for {set number 0} {$number < [llength $tool]} {incr number} {
    set line [lindex $tool $number]
    regexp {^\s*pin\("(.+)"\)} $line -> pin
    regexp {direction : (\w+);} $line -> direction
    if {[regexp {^(\s*)capacitance : } $line -> indent] && $direction eq "output"} {
        lappend lines "${indent}capacitance : 0.0000;"
        continue
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        lappend lines "${indent}comment : \"write_timing_model, with OCV and slew tables on its check and clock to\
            output arcs by flow/scripts/tile_views.tcl\";"
        continue
    }

    # Templates of the new tables
    if {[regexp {^(\s*)type \(} $line -> indent] && ![info exists written]} {
        lappend lines "${indent}lu_table_template(check_slews) \{" "$indent  variable_1 : related_pin_transition;" \
            "$indent  variable_2 : constrained_pin_transition;" "$indent  index_1[index $clock_slews]" \
            "$indent  index_2[index $data_slews]" "$indent\}"
        lappend lines "${indent}lu_table_template(clock_load) \{" "$indent  variable_1 : input_net_transition;" \
            "$indent  variable_2 : total_output_net_capacitance;" "$indent  index_1[index $clock_slews]" \
            "$indent  index_2[index $output_loads]" "$indent\}"
        set written 1
    }

    # Timing groups
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set group {}
        set depth 0
        while 1 {
            set line [lindex $tool $number]
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} break
            incr number
        }
        regexp {timing_type : (\w+);} [join $group] -> type
        switch $type {
            setup_rising - hold_rising { lappend lines {*}[check_group $group $pin] }
            rising_edge { lappend lines {*}[clock_groups $group $pin] }
            default { lappend lines {*}$group }
        }
        continue
    }
    lappend lines $line
}
set file [open $views/$view.lib w]
puts $file [join $lines \n]
close $file
puts "$view: [dict size $checked] inputs with check tables, [dict size $clocked] outputs with two clock to output arcs"
