# Chip trial of a block abstract: a straight net across the block on every track that the abstract leaves free
set out $::env(TRIAL_OUT)
file mkdir $out
set report [open $out/abstract_trial.txt w]
puts $report "abstract $::env(TRIAL_LEF)"

read_lef $::env(TECH_LEF)
read_lef $::env(TRIAL_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

set masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend masters $master
        }
    }
}
if {[llength $masters] != 1} {
    error "the abstract holds [llength $masters] blocks, not one"
}
set master [lindex $masters 0]

# Chip with one instance
# The margin is a multiple of every routing layer's pitch, so that the block's own tracks lie on the chip's.
set step 1
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set a $step
        set b [$layer getPitch]
        while {$b} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set step [expr {$step / $a * [$layer getPitch]}]
    }
}
set margin [expr {$step * int(ceil(10.0 * $dbu / $step))}]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_top]
set die_width [expr {[$master getWidth] + 2 * $margin}]
set die_height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)

set inst [odb::dbInst_create $block $master [$master getName]]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
set outline [$inst getBBox]
if {[$outline xMin] != $margin || [$outline yMin] != $margin} {
    error "the block's outline does not start at its origin"
}
puts $report [format "block %s %.3f x %.3f um in a die of %.3f x %.3f um, %.3f um margin" [$master getName] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] [expr {$margin / double($dbu)}]]

# Abstract shapes of each trial layer
# Each shape is {x0 y0 x1 y1 width}. The width of an obstruction is that of the merged obstruction that holds it, as
# the router measures it (obstruction_widths.tcl); a pin's is its own.
source $::env(FLOW_SCRIPTS)/obstruction_widths.tcl
set layers $::env(TRIAL_LAYERS)
foreach name $layers {
    set shapes($name) {}
    set obstructions($name) {}
}
proc box_rect {box} {
    if {[$box isVia]} {
        error "the abstract has a via among its shapes, which the trial does not read"
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box [$master getObstructions] {
    lappend obstructions([[$box getTechLayer] getName]) [box_rect $box]
}
foreach name [array names obstructions] {
    foreach rect $obstructions($name) width [obstruction_widths $obstructions($name)] {
        lappend shapes($name) [list {*}$rect $width]
    }
}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lassign [box_rect $box] x0 y0 x1 y1
            lappend shapes([[$box getTechLayer] getName]) [list $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
        }
    }
}

# Free tracks and their nets
# A track is free when a wire of the layer's width on it, running the whole die, keeps the spacing of the layer's
# table from every abstract shape of the layer. Obstructions count at their drawn width, as the router counts them
# under the technology's USEMINSPACING OBS OFF, taken on the merged obstruction. A horizontal layer's nets run from
# the west edge to the east edge, a vertical layer's from south to north.
set planned {}
foreach name $layers {
    set layer [$tech findLayer $name]
    set wire [$layer getWidth]
    set pitch [$layer getPitch]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
        set tracks [$grid getGridY]
        set low [$outline yMin]
        set high [$outline yMax]
    } else {
        set tracks [$grid getGridX]
        set low [$outline xMin]
        set high [$outline xMax]
    }

    # Span of track positions that each shape blocks, from the south or west
    set blocked {}
    foreach shape $shapes($name) {
        lassign $shape x0 y0 x1 y1 width
        if {$horizontal} {
            lassign [list $y0 $y1 [expr {$x1 - $x0}]] first last run
        } else {
            lassign [list $x0 $x1 [expr {$y1 - $y0}]] first last run
        }
        set reach [expr {[$layer getSpacing $width $run] + $wire / 2}]
        lappend blocked [list [expr {$margin + $first - $reach}] [expr {$margin + $last + $reach}]]
    }
    set blocked [lsort -integer -index 0 $blocked]

    set free {}
    set next 0
    set blocked_to -1
    foreach track $tracks {
        if {$track - $wire / 2 < $low || $track + $wire / 2 > $high} {
            continue
        }
        while {$next < [llength $blocked] && [lindex $blocked $next 0] < $track} {
            set blocked_to [expr {max($blocked_to, [lindex $blocked $next 1])}]
            incr next
        }
        if {$track >= $blocked_to} {
            lappend free $track
        }
    }

    # Bands of adjacent free tracks
    set bands {}
    set band {}
    foreach track $free {
        if {[llength $band] && $track - [lindex $band end] != $pitch} {
            lappend bands $band
            set band {}
        }
        lappend band $track
    }
    if {[llength $band]} {
        lappend bands $band
    }
    puts $report "$name: [llength $free] free tracks in [llength $bands] bands over the block"
    set index 0
    foreach band $bands {
        puts $report [format "  band %d: %d tracks at %.3f to %.3f um from the block's origin" $index [llength $band] \
            [expr {([lindex $band 0] - $margin) / double($dbu)}] [expr {([lindex $band end] - $margin) / double($dbu)}]]
        incr index
    }

    flush $report

    # Pins at both die edges, long enough for the layer's minimum area
    set pin_length [expr {$pitch * int(ceil([$layer getArea] * $dbu * $dbu / $wire / $pitch))}]
    foreach track $free {
        set net [odb::dbNet_create $block [format "%s_%d" [string tolower $name] $track]]
        $net setSigType SIGNAL
        if {$horizontal} {
            set pins [list west INPUT 0 $pin_length east OUTPUT [expr {$die_width - $pin_length}] $die_width]
        } else {
            set pins [list south INPUT 0 $pin_length north OUTPUT [expr {$die_height - $pin_length}] $die_height]
        }
        foreach {side direction start end} $pins {
            set term [odb::dbBTerm_create $net [$net getName]_$side]
            $term setIoType $direction
            $term setSigType SIGNAL
            set pin [odb::dbBPin_create $term]
            if {$horizontal} {
                odb::dbBox_create $pin $layer $start [expr {$track - $wire / 2}] $end [expr {$track + $wire / 2}]
            } else {
                odb::dbBox_create $pin $layer [expr {$track - $wire / 2}] $start [expr {$track + $wire / 2}] $end
            }
            $pin setPlacementStatus FIRM
        }
        lappend planned [list $net $layer $horizontal $track $pin_length \
            [expr {($horizontal ? $die_width : $die_height) - $pin_length}]]
    }
}
if {![llength $planned]} {
    puts $report "abstract trial: FAIL, no track free across the block"
    close $report
    error "the abstract leaves no track free across the block on $layers"
}

# Routing
# Every free track carries a net, which the global router's cells cannot hold: they lose a track at each band edge,
# and its detours left the detailed router with thousands of violations. Each net's guide is therefore the row of
# cells along its own track, and the detailed router alone judges the abstract. A cell is 15 tracks of the first
# layer, on the die's origin.
set_routing_layers -signal "[lindex $layers 0]-[lindex $layers end]"
set cell [expr {15 * [[$tech findLayer [lindex $layers 0]] getPitch]}]
set cell_grid [odb::dbGCellGrid_create $block]
$cell_grid addGridPatternX 0 [expr {$die_width / $cell + 1}] $cell
$cell_grid addGridPatternY 0 [expr {$die_height / $cell + 1}] $cell

foreach net_plan $planned {
    lassign $net_plan net layer horizontal track
    set row [expr {$track / $cell * $cell}]
    if {$horizontal} {
        set box [odb::new_Rect 0 $row $die_width [expr {min($row + $cell, $die_height)}]]
    } else {
        set box [odb::new_Rect $row 0 [expr {min($row + $cell, $die_width)}] $die_height]
    }
    odb::dbGuide_create $net $layer $layer $box 0
}

detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $out/abstract_trial.odb

# Nets routed across
# A net counts when its wires on its own layer and track reach without a gap from one pin to the other.
odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape
set failed {}
foreach name $layers {
    set routed($name) 0
    set nets($name) 0
}
foreach net_plan $planned {
    lassign $net_plan net layer horizontal track start end
    set name [$layer getName]
    incr nets($name)
    set spans {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        paths begin $wire
        while {[paths getNextPath path]} {
            while {[paths getNextShape path_shape]} {
                set shape [path_shape cget -shape]
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal && [$shape yMin] + [$shape yMax] == 2 * $track} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                } elseif {!$horizontal && [$shape xMin] + [$shape xMax] == 2 * $track} {
                    lappend spans [list [$shape yMin] [$shape yMax]]
                }
            }
        }
    }
    set reached $start
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first last
        if {$first <= $reached} {
            set reached [expr {max($reached, $last)}]
        }
    }
    if {$reached >= $end} {
        incr routed($name)
    } elseif {[llength $failed] < 10} {
        lappend failed [$net getName]
    }
}

set verdict PASS
puts $report "detailed route: $violations violations"
if {$violations != 0} {
    set verdict FAIL
}
foreach name $layers {
    puts $report "$name: $routed($name) of $nets($name) nets routed across on their own track"
    if {$nets($name) == 0 || $routed($name) != $nets($name)} {
        set verdict FAIL
    }
}
if {[llength $failed]} {
    puts $report "first nets not routed across: $failed"
}
puts $report "abstract trial: $verdict"
close $report
set file [open $out/abstract_trial.txt]
puts [read $file]
close $file
if {$verdict ne "PASS"} {
    error "abstract trial failed, see $out/abstract_trial.txt"
}
