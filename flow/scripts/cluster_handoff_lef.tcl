# Cluster abstract for the chip
source $::env(FLOW_SCRIPTS)/stage.tcl
source $::env(FLOW_SCRIPTS)/cluster_bands.tcl
source $::env(FLOW_SCRIPTS)/cluster_shapes.tcl
read_libraries
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]

# Bloated abstract
# It blocks every layer over the outline and gives the pins: the links on M4 and M5 at the edges, and VDD and VSS on
# the M9 straps. M1 to M5 stay blocked, since the cluster routes on them everywhere, and so do M8 and M9, which carry
# its grid. M6 and M7 are blocked only where the cluster uses them, below.
set bloated [file rootname $::env(HANDOFF_LEF)].bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Shapes of a layer, each grown by the spacing that its net keeps there
set layers {M6 M7}
foreach name $layers {
    set shapes($name) {}
}
proc add_shape {layer net x0 y0 x1 y1} {
    set name [$layer getName]
    if {$name ni $::layers} return
    set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
    if {$net ne "NULL"} {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
        }
    }
    lappend ::shapes($name) [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
        [expr {$y1 + $spacing}]]
}

# Routed wires and the grid
foreach net [$block getNets] {
    foreach shape [net_shapes $net $layers] {
        add_shape [$tech findLayer [lindex $shape 0]] $net {*}[lrange $shape 1 end]
    }
}

# Pins of the cluster
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_shape [$box getTechLayer] [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# The copies' own obstructions and pins, taken as they are
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getOrigin] x y
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend shapes([$layer getName]) [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
}

# M6 between the bands
# The bands hold across the full width, so everything between two bands, and below the first and above the last,
# is blocked.
set bands [cluster_bands $block]
set free_bottom 0
foreach band $bands {
    lassign $band bottom top
    if {$bottom > $free_bottom} {
        lappend shapes(M6) [list 0 $free_bottom $width $bottom]
    }
    set free_bottom [expr {max($free_bottom, $top)}]
}
if {$free_bottom < $height} {
    lappend shapes(M6) [list 0 $free_bottom $width $height]
}

# Merged obstructions, clipped to the outline
foreach name $layers {
    set merged [odb::orSets [lmap shape $shapes($name) {
        lassign $shape x0 y0 x1 y1
        odb::newSetFromRect [expr {max(0, $x0)}] [expr {max(0, $y0)}] [expr {min($width, $x1)}] \
            [expr {min($height, $y1)}]
    }]]
    set rects($name) [lmap rect [odb::getRectangles $merged] {
        list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
    puts "$name: [llength $shapes($name)] shapes, [llength $rects($name)] obstructions"
}

# Abstract
# The bloated abstract's single M6 and M7 rectangles give way to the merged obstructions.
set file [open $bloated]
set text [read $file]
close $file
set obstructions [string last "  OBS\n" $text]
set head [string range $text 0 [expr {$obstructions - 1}]]
set tail [string range $text $obstructions end]
foreach name $layers {
    set lines [lmap rect $rects($name) {
        format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]
    }]
    if {![regsub "    LAYER $name ;\n(\\s+RECT\[^\n\]*\n)+" $tail "    LAYER $name ;\n[join $lines \n]\n" tail]} {
        error "no $name obstruction in the bloated abstract"
    }
}
set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file $head$tail
close $file
file delete $bloated

# Free tracks
# A track is free where a wire of the layer's width keeps its spacing from every obstruction over the whole width
# (M6) or height (M7) of the cluster. The spacing is the table's at the obstruction's width, since the tech LEF
# holds obstructions to the wide-wire spacing (USEMINSPACING OBS OFF), and the width is that of the merged
# obstruction, since a thin rectangle along a band's edge belongs to the wide obstruction beside it.
source $::env(FLOW_SCRIPTS)/obstruction_widths.tcl
proc blocked_tracks {layer rects axis} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set blocked [lrepeat [llength $tracks] 0]
    foreach rect $rects narrow [obstruction_widths $rects] {
        lassign $rect x0 y0 x1 y1
        set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing $narrow [expr {max($x1 - $x0, $y1 - $y0)}]]}]
        lassign [expr {$axis eq "y" ? [lrange $rect 1 1] : [lrange $rect 0 0]}] low
        lassign [expr {$axis eq "y" ? [lrange $rect 3 3] : [lrange $rect 2 2]}] high
        set first [expr {max(0, int(floor(double($low - $reach - $origin) / $pitch)) + 1)}]
        set last [expr {min([llength $tracks] - 1, int(ceil(double($high + $reach - $origin) / $pitch)) - 1)}]
        for {set index $first} {$index <= $last} {incr index} {
            lset blocked $index 1
        }
    }
    return [list $tracks $blocked]
}

# Runs of tracks one pitch apart, as first-last in um
proc track_runs {tracks pitch} {
    set runs {}
    foreach track $tracks {
        if {[llength $runs] && $track == [lindex $runs end 1] + $pitch} {
            lset runs end 1 $track
        } else {
            lappend runs [list $track $track]
        }
    }
    return [join [lmap run $runs {
        format "%.3f-%.3f" {*}[lmap value $run {expr {$value / double($::dbu)}}]
    }] " "]
}

set report_file [file rootname $::env(HANDOFF_LEF)]_free_tracks.txt
set report [open $report_file w]
puts $report "Free tracks of the noc_cluster abstract, from $::env(HANDOFF_ODB)"
puts $report [format "A track is free where a wire of the layer's width keeps its spacing from every obstruction,\
 over the cluster's full width on M6 (%.3f um) and its full height on M7 (%.3f um)." [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}]]

# M6 by band
set m6 [$tech findLayer M6]
lassign [blocked_tracks $m6 $rects(M6) y] tracks blocked
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
puts $report ""
puts $report [format "%-5s %-9s %-10s %-10s %-6s %-5s %s" band copy bottom_um top_um tracks free free_tracks_um]
set copies [lsort -integer -index 1 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [$inst getName] [lindex [$inst getOrigin] 1]] : [continue]}
}]]
set total 0
set total_free 0
set number 0
foreach band $bands {
    lassign $band bottom top
    set copy [lindex [lindex [lmap entry $copies {
        expr {[lindex $entry 1] <= $bottom ? $entry : [continue]}
    }] end] 0]
    set inside {}
    set free {}
    foreach track $tracks flag $blocked {
        if {$track > $bottom && $track < $top} {
            lappend inside $track
            if {!$flag} {
                lappend free $track
            }
        }
    }
    puts $report [format "%-5d %-9s %-10.3f %-10.3f %-6d %-5d %s" $number $copy [expr {$bottom / double($dbu)}] \
        [expr {$top / double($dbu)}] [llength $inside] [llength $free] [track_runs $free $pitch]]
    incr total [llength $inside]
    incr total_free [llength $free]
    incr number
}
set m6_summary "M6: $total_free of $total band tracks free in [llength $bands] bands"
puts $report $m6_summary

# M7 over the full height
set m7 [$tech findLayer M7]
lassign [blocked_tracks $m7 $rects(M7) x] tracks blocked
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set free [lmap track $tracks flag $blocked {expr {$flag ? [continue] : $track}}]
set m7_summary "M7: [llength $free] of [llength $tracks] tracks free over the full height"
puts $report ""
puts $report $m7_summary
puts $report "M7 free tracks (x in um): [track_runs $free $pitch]"
close $report

puts $m6_summary
puts $m7_summary
puts "free tracks written to $report_file"
