# Flat timing of noc_cluster with every copy of noc_tile linked in, for one corner and one mode

source [file dirname [info script]]/check_facts.tcl
set out $::env(FLAT_OUT)

# The kit's tables carry timing groups on output pins, which OpenSTA reports once per cell
suppress_msg 1212

run_check {

    source [file dirname [info script]]/flat_load.tcl
    fact copies [llength $copies] {*}$copies
    fact instances [llength [get_cells -hierarchical *]]

    # Unannotated nets
    # report_parasitic_annotation also lists drivers of nets without a load (unused inputs, tie cells and dummy clock
    # loads that no extraction covers), so only drivers with a load count.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[string match "Found *" $line]} {
            fact annotation_report [string trim $line]
        }
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports $name]
        }
        if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
            lappend unannotated $name
        }
    }
    fact unannotated [llength $unannotated]
    foreach name [lrange $unannotated 0 4] {
        fact unannotated_net $name
    }

    # Slack by capture clock
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }

        # An endpoint can fail in two path groups, a crossing's bound and its own clock, and counts once.
        set failing {}
        foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 \
                         -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set key [list [expr {$clock eq "" ? "none" : [get_name $clock]}] \
                         [get_full_name [get_property $end endpoint]]]
            set slack [get_property $end slack]
            if {![dict exists $failing $key] || $slack < [dict get $failing $key]} {
                dict set failing $key $slack
            }
        }
        dict for {name slack} $worst {
            set violations [dict values [dict filter $failing script {key value} {string equal [lindex $key 0] $name}]]
            fact $check $name $slack [tcl::mathop::+ 0.0 {*}$violations] [llength $violations]
        }
    }

    # Worst paths
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out/hold_paths.txt
    foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
            set start [get_full_name [get_property $end startpoint]]
            fact path $check [get_property $end slack] $start [get_full_name [get_property $end endpoint]]
            break
        }
    }
}
