# Shared by the cluster's clock tree, routing and final stages
source $::env(FLOW_SCRIPTS)/tile_backend.tcl

# Both corners, each with the tile's timing model of that corner
set ::env(CLUSTER_SLOW_LIBS) [concat $::env(WC_NLDM_LIB_FILES) $::env(CLUSTER_VIEWS)/noc_tile_slow.lib]
set ::env(CLUSTER_FAST_LIBS) [concat $::env(BC_NLDM_LIB_FILES) $::env(CLUSTER_VIEWS)/noc_tile_fast.lib]
set corners {slow CLUSTER_SLOW_LIBS fast CLUSTER_FAST_LIBS}

# The routed database with the libraries of both corners, for the stages after detailed routing
proc open_routed {odb} {
    read_corners
    read_db $::build/$odb
    set_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics at global route. The clock tree stage routes the east clock branches itself, and the global router keeps
# a net that has wires but leaves it out of its parasitics, so each such net takes the placement estimate instead.
proc estimate_global_route_parasitics {} {
    estimate_parasitics -global_routing
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
        }
    }
}

# Global route guides of a net that has wires, one on each layer over the gcells that each of its wire shapes touches,
# so that a later session reads the global route of every net from the database
proc wire_guides {net layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set boxes {}
    foreach shape [net_shapes $net $layers] {
        lassign $shape name x0 y0 x1 y1
        lassign [gcell_span [$grid getGridX] $x0 $x1 [$die xMax]] gx0 gx1
        lassign [gcell_span [$grid getGridY] $y0 $y1 [$die yMax]] gy0 gy1
        dict set boxes [list $name $gx0 $gy0 $gx1 $gy1] 1
    }
    foreach box [dict keys $boxes] {
        lassign $box name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    return [dict size $boxes]
}

# The gcell lines around a span: the last line at or below its low end and the first above its high end
proc gcell_span {lines low high limit} {
    set first [lindex $lines 0]
    set last $limit
    foreach line $lines {
        if {$line <= $low} {
            set first $line
        }
        if {$line > $high && $line < $last} {
            set last $line
        }
    }
    return [list $first $last]
}

# Extracted parasitics written to a SPEF file and read for both corners: the kit has one set of extraction rules, so
# one extraction serves the slow and the fast corner. Extraction drops the router's patches from the database, so a
# stage writes its database before this.
proc read_extracted {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $spef
    }
}

# The tile's insertion delay in ps at one corner, midway between its model's shortest and longest rising clock path
proc tile_insertion {corner} {
    set file [open $::env(CLUSTER_VIEWS)/noc_tile_$corner.lib]
    set text [read $file]
    close $file
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s+cell_rise\\(scalar\\) \{\\s+values\\(\"(\[0-9.\]+)\"\\)" \
                $text -> path($side)]} {
            error "the $corner tile model has no $side clock tree path"
        }
    }
    return [expr {($path(min) + $path(max)) / 2}]
}

# Arrival of clk at the copies' clock pins against the top's own registers, at each corner: the copies' spread, and
# how far the mean arrival at the top's registers lies from the mean arrival inside the copies
proc report_tile_clock {} {
    set pins [get_pins u_tile_*/clk]
    foreach corner [dict keys $::corners] {
        set arrivals [lmap pin $pins {
            dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner
        }]
        set arrivals [lmap time $arrivals {sta::time_sta_ui $time}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set tiles [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [tile_insertion $corner]}]
        set top [mean_clock_arrival clk $corner]
        puts [format "clk at the %s corner: copies' pins %.1f to %.1f ps (skew %.1f ps), inside the copies %.1f ps, top's registers %.1f ps (%+.1f ps)" \
            $corner $earliest $latest [expr {$latest - $earliest}] $tiles $top [expr {$top - $tiles}]]
    }
}

# The top's own instances and their area, without the copies and the taps, endcaps and fill
proc report_top_cells {stage} {
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "%s: top's own %d cells, %.1f um2" $stage $cells $area]
}

# Extra hold on the inputs that feed the copies directly, for repair in the flow only
# The tile's fast model was kinder than its netlist: flat timing found these inputs 2.2 ps short of hold at FF where
# sign-off, through the model, gave them 6.5 ps. The minimum input delay drops by INBOUND_HOLD_MARGIN ps, so that hold
# repair adds that much on these paths and nowhere else.
proc tighten_inbound_hold {} {
    set ports [get_ports {cross_in_valid* cross_in_flit* cross_in_ready* cross_out_credit*
                          endpoint_in_valid* endpoint_in_flit* endpoint_in_ready* endpoint_out_credit*}]
    set_input_delay {*}$::core -min [expr {-$::env(INBOUND_HOLD_MARGIN)}] $ports
}

