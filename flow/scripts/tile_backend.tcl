# Shared by the tile's clock tree, routing, final and view stages
source $::env(FLOW_SCRIPTS)/stage.tcl

# Setup and hold at SS, hold at FF, from the platform's WC and BC lists in every Vt
set corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}

proc read_corners {} {
    source $::env(PLATFORM_TCL)
    define_corners {*}[dict keys $::corners]
    dict for {corner libs} $::corners {
        foreach lib $::env($libs) {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform estimates clock wires at 51 ohm/um. They are estimated as M5 wires instead, at 19 ohm/um.
proc set_wire_estimates {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# The functional constraints with scan left free, read once the parasitics are known, so that the port budgets are
# taken from the mean arrival at the registers of this layout
proc read_backend_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    set ::flow_scan_free 1
    read_sdc $::env(SDC_FILE)
}

proc open_backend {odb tree_built {parasitics placement}} {
    read_corners
    read_db $::build/$odb
    set_wire_estimates
    set_layers
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -$parasitics
    read_backend_constraints $tree_built
}

# Figures of a stage, one line, as runs.csv takes them
proc report_figures {stage} {
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $area]
}

# Insertion delay and skew of clk at each corner, over the register clock pins
proc report_tree {} {
    foreach corner [dict keys $::corners] {
        report_clock_latency -clocks clk -scenes $corner -digits 1
        puts [format "clk mean arrival at the %s corner: %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}

# Hold repair
# Functional paths get a margin of 5 ps, because hold inside the tile reads 4 to 6 ps worse in flat timing of the
# cluster. The scan chains are ordered by clock arrival, and a step inside an arrival bin has about the flop's clock to
# output delay at FF to cover the 8 ps uncertainty and the flop's hold time. At 5 ps more, about 2,000 scan inputs needed
# a buffer each, so they are repaired to a margin of 2 ps in a second pass.
proc repair_hold {} {
    # The scan inputs feed the first flop of each chain, which can be a late-clocked request register. They get
    # 10 ps more hold here, in the flow alone, since the ECO's swaps only mend paths that a flop launches.
    set_input_delay {*}$::core -min -10 [get_ports scan_in*]
    set scan_inputs [get_pins -hierarchical */SI]
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose
    unset_path_exceptions -hold -to $scan_inputs
    repair_timing -hold -hold_margin 2 -max_buffer_percent 40 -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose
}

