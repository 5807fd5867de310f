# One session of scripts/flat_compare.py: the worst setup or hold path from one port of noc_cluster, timed either flat
# (every copy of noc_tile linked in, as flat_timing.tcl) or as sign-off times it (the copies as their timing views).

source [file dirname [info script]]/check_facts.tcl
set out $::env(COMPARE_OUT)
suppress_msg 1212

run_check {
    if {$::env(COMPARE_LEVEL) eq "flat"} {
        source [file dirname [info script]]/flat_load.tcl
    } else {
        # The order of sign-off's timing session: libraries and views, database, parasitics, then constraints
        foreach lib $::env(COMPARE_LIBS) {
            read_liberty $lib
        }
        read_db $::env(COMPARE_DATABASE)
        sta::set_path_divider $::env(COMPARE_DIVIDER)
        read_spef $::env(COMPARE_SPEF)
        sta::set_path_divider /
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        read_sdc $::env(COMPARE_SDC)
    }

    # The registers that the port budgets count from, and the mean arrival (midway between early and late) they are
    # chosen by
    fact mean clk [mean_clock_arrival clk]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        fact reference $clock $pin
    }

    # Every port's worst slack of the check (COMPARE_PORT all), to compare the two sessions port by port
    if {$::env(COMPARE_PORT) eq "all"} {
        # The worst of the port's timed paths; a port without one is left empty. OpenSTA's slack property of a port
        # gives a figure also where no path is timed (-1176 ps on the unused ahb_haddr[16]), so it is not used.
        set side [expr {$::env(COMPARE_CHECK) eq "setup" ? "max" : "min"}]
        set clocks {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clocks [get_full_name $source]
            }
        }
        set table [open $out/ports.tsv w]
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_full_name $port]
            if {$name in $clocks} continue
            set direction [get_property $port direction]
            set through [expr {$direction eq "input" ? "-from" : "-to"}]
            set worst ""
            foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1 \
                              -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $table [join [list $name $direction $worst] \t]
        }
        close $table
    } else {
        set port [get_ports $::env(COMPARE_PORT)]
        if {[llength $port] != 1} {
            error "no single port $::env(COMPARE_PORT)"
        }
        set side [expr {$::env(COMPARE_CHECK) eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "no timed path from $::env(COMPARE_PORT)"
        }
        fact endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        fact slack [get_property [lindex $paths 0] slack]
        report_checks -from $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} \
            -digits 3 > $out/path.txt
    }
}
