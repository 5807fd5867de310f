# Tile power grid: M1 and M2 rails, M3 and M5 straps, M6 straps between the reserved bands
source $::env(FLOW_SCRIPTS)/stage.tcl
open_stage 2_1_floorplan.odb

start_grid tile M6

# M5 straps
set m5_pitch $::env(STRAP_M5_PITCH)
set m5_offset 0.3
add_pdn_stripe -grid tile -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# M3 straps
# A minimum-width pair halfway between the M5 pairs joins the rails of neighbouring rows, so that a cluster of clock
# buffers on one rail also draws on the via stacks of the rows around it. The pair has no via of its own to M5.
add_pdn_stripe -grid tile -layer M3 -width 0.018 -spacing 0.018 -pitch $m5_pitch \
    -offset [expr {$m5_offset + $m5_pitch / 2}]

# M6 straps
# The straps sit in the gaps between the reserved bands, found from the bands' obstructions, and repeat with the
# bands' period, so that the bands stay free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands [reserved_bands $block]
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set period [expr {$::env(M6_BAND_PERIOD) * $m6_pitch}]
set strap $::env(STRAP_M6_WIDTH)
set spacing 0.096
set core_bottom [[$block getCoreArea] yMin]
set core_top [[$block getCoreArea] yMax]

# M6 pairs at the core edges
# Where the strip between the outermost band and the core edge can hold a pair, one is placed in it. Rows there are
# otherwise fed over several um of M5 from the straps beyond the band. These pairs are defined before the gap pairs,
# because pdngen otherwise moves the north pair up by one strap and spacing, past the core edge.
foreach {low high} [list $core_bottom [lindex $bands 0 0] [lindex $bands end 1] $core_top] {
    set room [expr {($high - $low) / double($dbu)}]
    if {$room < 2 * $strap + $spacing + 2 * 0.072} {
        continue
    }
    set offset [expr {(($low + $high) / 2.0 - $core_bottom) / $dbu - ($strap + $spacing) / 2}]
    puts [format "M6 edge pair at %.3f um above the core" $offset]
    add_pdn_stripe -grid tile -layer M6 -width $strap -spacing $spacing -pitch $period -offset $offset \
        -number_of_straps 1
}

# M6 pairs in the gaps
# STRAP_M6_PAIRS VSS and VDD pairs share each gap between two reserved bands evenly, and repeat with the bands'
# period. pdngen takes the offset at the centre of the first strap.
set gap_bottom [lindex $bands 1 1]
set gap_top [lindex $bands 2 0]
set gap [expr {($gap_top - $gap_bottom) / double($dbu)}]
set pairs $::env(STRAP_M6_PAIRS)
for {set pair 0} {$pair < $pairs} {incr pair} {
    set centre [expr {($gap_bottom - $core_bottom) / double($dbu) + (2 * $pair + 1) * $gap / (2 * $pairs)}]
    set offset [expr {fmod($centre - ($strap + $spacing) / 2, $period)}]
    puts [format "M6 straps every %.3f um from %.3f um above the core" $period $offset]
    add_pdn_stripe -grid tile -layer M6 -width $strap -spacing $spacing -pitch $period -offset $offset
}

add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage 2_2_pdn.odb
