# Cluster clock trees, then timing repair at both corners against the built trees
#
# clk enters at the middle of the west edge and feeds a spine up and down the west strip: a binary tree of equal
# branches with one tap beside each copy's clock pin, so the eight pins see the same delay. Each tap also feeds the
# tree of the top's registers around its copy through a chain of delay buffers. The chain is grown until those
# registers clock with the flops inside the copy, whose insertion delay the tile's timing model gives.
source $::env(FLOW_SCRIPTS)/cluster_backend.tcl
source $::env(FLOW_SCRIPTS)/cluster_bands.tcl
open_backend 3_4_scan_chains.odb 0
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]

# Spine
# Buffers stand in the middle of the west strip at most SPINE_STEP um apart. A branch point drives two equal
# branches, and every tap is reached through the same number of buffers and the same length of wire.
set spine_x [expr {round($::env(WEST_STRIP) / 2.0 * $dbu)}]
set spine_step [expr {$::env(SPINE_STEP) * $dbu}]
set spine_buffers 0
proc spine_buffer {input y} {
    set name clk_spine_$::spine_buffers
    incr ::spine_buffers
    set buffer [odb::dbInst_create $::block $::clock_buffer $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation $::spine_x [expr {round($y) - [$::clock_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $output
}

# A straight run of the spine from one height to another, in equal steps, ending in a buffer at the far end
proc spine_run {net from to} {
    set steps [expr {max(1, int(ceil(abs($to - $from) / $::spine_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set net [spine_buffer $net [expr {$from + ($to - $from) * $step / double($steps)}]]
    }
    return $net
}

# The tap nets of the copies, north first, below a branch point at one height
proc spine_branch {net y taps} {
    set half [expr {[llength $taps] / 2}]
    set nets {}
    foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
        if {[llength $part] == 1} {
            lappend nets [spine_run $net $y [lindex $part 0]]
        } else {
            set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
            lappend nets {*}[spine_branch [spine_run $net $y $centre] $centre $part]
        }
    }
    return $nets
}

set copies [lmap copy {0 1 2 3 4 5 6 7} {$block findInst u_tile_$copy}]
set tile_pins [lmap copy $copies {$copy findITerm clk}]
set core_clock [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [spine_buffer $core_clock $root_y]
set taps [spine_branch $root $root_y [lmap pin $tile_pins {lindex [$pin getAvgXY] 2}]]
puts "clk spine of $spine_buffers buffers"

# Register groups
# Every clk register and lockup latch joins the copy nearest to it in height and, with it, the group of its strip:
# west or east of the column, or the end strip beyond the end copy. Each group gets a net of its own, driven from its
# copy's tap through the first buffer of its delay chain, which stands in the group's strip beside the tap.
foreach copy $copies pin $tile_pins tap $taps {
    $pin disconnect
    $pin connect $tap
}
set centres [lmap copy $copies {expr {([[$copy getBBox] yMin] + [[$copy getBBox] yMax]) / 2}}]
set tile_west [[[lindex $copies 0] getBBox] xMin]
set tile_east [[[lindex $copies 0] getBBox] xMax]
set column_top [[[lindex $copies 0] getBBox] yMax]
set column_bottom [[[lindex $copies end] getBBox] yMin]
set margin [expr {round(4 * $dbu)}]
set groups {}
set group_pins {}
foreach iterm [$core_clock getITerms] {
    if {[[$iterm getInst] getName] eq "clk_spine_0"} continue
    lassign [$iterm getAvgXY] - x y
    set distances [lmap centre $centres {expr {abs($y - $centre)}}]
    set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set tap [lindex $taps $index]
    set tap_y [lindex [[lindex $tile_pins $index] getAvgXY] 2]
    if {$y >= $column_top} {
        lassign [list north $spine_x [expr {$column_top + $margin}]] side head_x head_y
    } elseif {$y < $column_bottom} {
        lassign [list south $spine_x [expr {$column_bottom - $margin}]] side head_x head_y
    } elseif {$x > $tile_east} {
        lassign [list east [expr {$tile_east + $margin}] $tap_y] side head_x head_y
    } else {
        lassign [list west [expr {$tile_west - $margin}] $tap_y] side head_x head_y
    }
    set group clk_registers_${index}_$side
    if {![dict exists $groups $group]} {
        set buffer [odb::dbInst_create $block $clock_buffer ${group}_delay]
        [$buffer findITerm A] connect $tap
        set net [odb::dbNet_create $block $group]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation $head_x $head_y
        $buffer setPlacementStatus PLACED
        dict set groups $group [dict create copy [lindex $copies $index] tap $tap head [$buffer findITerm A]]
    }
    $iterm disconnect
    $iterm connect [$block findNet $group]
    dict lappend group_pins $group [$iterm getName]
}
puts "[dict size $groups] register groups"
detailed_placement

# The register trees and the fclk tree
repair_clock_inverters
clock_tree_synthesis -clk_nets [concat [dict keys $groups] fclk] \
    -root_buf [$clock_buffer getName] -buf_list [$clock_buffer getName] \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains
# A group's registers should clock with the flops inside its copy, at the arrival on the copy's clock pin plus the
# insertion delay that the tile's model gives. The chains are sized at the slow corner.
proc arrival {pin corner} {
    sta::worst_slack_cmd max
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}
set insertion [tile_insertion slow]

# A chain's new head buffer beside its tap: group, number of the buffer in the chain
proc add_delay {group number} {
    set name ${group}_delay_$number
    set head [dict get $::groups $group head]
    lassign [$head getAvgXY] - x y
    set buffer [odb::dbInst_create $::block $::clock_buffer $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $head disconnect
    $head connect $net
    [$buffer findITerm A] connect [dict get $::groups $group tap]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$::spine_x + round(2 * $::dbu)}] $y
    $buffer setPlacementStatus PLACED
    dict set ::groups $group head [$buffer findITerm A]
}
# Take a chain's head buffer out again, unless it is the group's first: group
proc remove_delay {group} {
    set buffer [[dict get $::groups $group head] getInst]
    if {![string match *_delay_* [$buffer getName]]} {
        return 0
    }
    set net [[$buffer findITerm Y] getNet]
    set next [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $next disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $next connect [dict get $::groups $group tap]
    dict set ::groups $group head $next
    return 1
}

proc group_gap {group} {
    set pins [lmap name [dict get $::group_pins $group] {get_pins $name}]
    set tile_pin [get_pins [[dict get $::groups $group copy] getName]/clk]
    return [expr {[arrival $tile_pin slow] + $::insertion - [mean_arrival $pins slow]}]
}

# Rounds over all groups: each group's chain grows or shrinks by its gap over the delay of one buffer, measured first
# on the group's first buffer and then from how far the group's last round moved it. A group is done once its gap is
# under half a buffer.
set serial 0
set unit {}
set gaps {}
dict for {group fields} $groups {
    set first [[dict get $fields head] getInst]
    dict set unit $group [expr {[arrival [get_pins [$first getName]/Y] slow] - [arrival [get_pins [$first getName]/A] slow]}]
    dict set gaps $group [group_gap $group]
}
for {set round 0} {$round < 8} {incr round} {
    set changes {}
    dict for {group gap} $gaps {
        set count [expr {round($gap / [dict get $unit $group])}]
        for {set moved 0} {$moved < abs($count)} {incr moved} {
            if {$count > 0} {
                add_delay $group $serial
                incr serial
            } elseif {![remove_delay $group]} {
                break
            }
        }
        if {$moved} {
            dict set changes $group [expr {$count > 0 ? $moved : -$moved}]
        }
    }
    if {![dict size $changes]} break
    estimate_parasitics -placement
    dict for {group count} $changes {
        set gap [group_gap $group]
        set step [expr {([dict get $gaps $group] - $gap) / $count}]
        if {$step > 0} {
            dict set unit $group $step
        }
        dict set gaps $group $gap
    }
}
dict for {group gap} $gaps {
    puts [format "%s: registers %.1f ps after the copy's flops, %.1f ps a buffer" $group [expr {-$gap}] \
        [dict get $unit $group]]
}
set chain_buffers [lmap inst [$block getInsts] {
    expr {[string match clk_registers_*_delay* [$inst getName]] ? $inst : [continue]}
}]
puts "[llength $chain_buffers] buffers in the register chains"

# Spine spacing
# After routing, spine runs of the same length on M5 differed by up to 5 ps a stage, from the wires that ran beside
# them, which added up to 21 ps between copies at the slow corner. The spine and the chains up to each group's first
# buffer keep twice the spacing. Twice the width as well broke the kit's rule that wide metal is rectangular, where
# the wires turn at the buffers' pins.
create_ndr -name clock_spine -spacing {*2}
set spine [lmap inst [$block getInsts] {expr {[string match clk_spine_* [$inst getName]] ? $inst : [continue]}}]
foreach inst [concat $spine $chain_buffers] {
    set net [[$inst findITerm Y] getNet]
    if {![dict exists $groups [$net getName]]} {
        assign_ndr -ndr clock_spine -net [$net getName]
    }
}
detailed_placement
estimate_parasitics -placement
report_tree
report_tile_clock

# Port budgets against the tree
read_backend_constraints 1
report_figures "clock tree"
report_top_cells "clock tree"

# Setup and hold repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
tighten_inbound_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree
report_tile_clock
report_figures "repaired tree"
report_top_cells "repaired tree"
report_worst_slack -max
report_worst_slack -min
report_design_area

# Band openings of the east branches
# The net into each east group's first buffer crosses its copy, which only the reserved M6 bands let it do. The band
# nearest that buffer is opened from the net's westmost to its eastmost pin and 1 um beyond, for the vias. The global
# router sees no track in a gcell that an obstruction touches, so the opening takes the band's full height for the
# branch's own route below, which then narrows it to the one track that the branch takes.
set m6 [[$db getTech] findLayer M6]
set reach [expr {round(1.0 * $dbu)}]
set bands [cluster_bands $block]
set openings {}
dict for {group fields} $groups {
    if {![string match *_east $group]} continue
    set sink [[$block findInst ${group}_delay] findITerm A]
    set net [$sink getNet]
    set sink_y [lindex [$sink getAvgXY] 2]
    set nearest [lindex [lsort -real -index 0 [lmap band $bands {
        list [expr {abs(([lindex $band 0] + [lindex $band 1]) / 2.0 - $sink_y)}] {*}$band
    }]] 0]
    lassign $nearest - bottom top
    set xs [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 1}]
    set left [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set cut 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6 || [$box yMin] != $bottom || [$box yMax] != $top} continue
        lassign [list [$box xMin] [$box xMax]] x0 x1
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $m6 $x0 $bottom $left $top
        odb::dbObstruction_create $block $m6 $right $bottom $x1 $top
        incr cut
    }
    if {$cut != 1} {
        error "$group: the band at [expr {$bottom / double($dbu)}] um has $cut obstructions"
    }
    puts [format "%s: %s opens the band at %.3f um from %.3f to %.3f um" $group [$net getName] \
        [expr {$bottom / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
    dict set openings [$net getName] [list $bottom $top $left $right]
}

# Routes of the east branches
# Only the branches may take a band. The global router would send any net that crosses the column through an open
# band, so the branches are routed here, alone, before any other net: a global route of the whole design gives their
# guides, every other net's guides are dropped, and the detailed router routes the branches. Each opened band then
# closes again but for the branch's own M6 track, with the spine's double spacing on both sides. The later global
# routes keep a net that has wires and see no track in the bands, and the branches' cells are fixed, so that no
# legalization moves a pin of theirs and no incremental route takes their wires away.
pin_access
global_route -congestion_iterations 50 -verbose
foreach net [$block getNets] {
    if {![dict exists $openings [$net getName]]} {
        $net clearGuides
    }
}
detailed_route -output_drc $build/reports/cluster_branch_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers} {
    error "the east branches' route left $markers violations, see $build/reports/cluster_branch_drc.rpt"
}
source $::env(FLOW_SCRIPTS)/cluster_shapes.tcl
dict for {name opening} $openings {
    lassign $opening bottom top left right
    # The track keeps the spine's double spacing and the spacing that the layer's table asks next to an obstruction
    # as wide as the band, whichever is more: the double spacing alone left the route stage 19 spacing markers
    # between the branches and the band's obstructions in run release_4.
    set clearance [expr {[$m6 getWidth] / 2 + max(2 * [$m6 getSpacing], [$m6 getSpacing [expr {$top - $bottom}] \
        [expr {$right - $left}]])}]
    set net [$block findNet $name]
    $net clearGuides
    set tracks {}
    set run 0
    foreach shape [net_shapes $net M6] {
        lassign $shape - x0 y0 x1 y1
        if {$y1 <= $bottom || $y0 >= $top} continue
        if {$x1 - $x0 > $y1 - $y0} {
            lappend tracks [expr {($y0 + $y1) / 2}]
            incr run [expr {$x1 - $x0}]
        }
    }
    set tracks [lsort -unique -integer $tracks]
    if {[llength $tracks] != 1} {
        error [format "%s runs on %d M6 tracks in its band at %.3f um, not one" $name [llength $tracks] \
            [expr {$bottom / double($dbu)}]]
    }
    set track [lindex $tracks 0]
    foreach shape [net_shapes $net M6] {
        lassign $shape - x0 y0 x1 y1
        if {$y1 <= $bottom || $y0 >= $top} continue
        if {$x0 < $left || $x1 > $right || $y0 < $track - $clearance || $y1 > $track + $clearance} {
            error [format "%s has an M6 shape in its band outside the track at %.3f um" $name \
                [expr {$track / double($dbu)}]]
        }
    }
    foreach {y0 y1} [list $bottom [expr {$track - $clearance}] [expr {$track + $clearance}] $top] {
        if {$y1 > $y0} {
            odb::dbObstruction_create $block $m6 $left $y0 $right $y1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus FIRM
        }
    }
    puts [format "%s keeps the M6 track at %.3f um from %.3f to %.3f um, %.1f um of M6 on it" $name \
        [expr {$track / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
        [expr {$run / double($dbu)}]]
}
foreach net [$block getNets] {
    $net clearGuides
}

save_stage 4_1_cts.odb
