# Instances, signal pins and ports of one stage database, as a table for scripts/cell_census.py
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(CENSUS_TABLE) w]
fconfigure $table -buffering full

proc microns {box} {
    return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

puts $table "design\t[$block getName]"
puts $table "die\t[microns [$block getDieArea]]"
puts $table "core\t[microns [$block getCoreArea]]"

# Instances and their signal pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $table [join [list inst [$inst getName] [$master getName] [$master getType] [$inst getSourceType] \
        [$inst getPlacementStatus] [microns [$inst getBBox]]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $table [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}

# Ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set location [list 0 0 0 0]
    set pins [$bterm getBPins]
    if {[llength $pins]} {
        set location [microns [[lindex $pins 0] getBBox]]
    }
    puts $table [join [list port [$bterm getName] [$bterm getIoType] [$net getName] $location] \t]
}

puts $table "end"
close $table
puts "census table of [llength [$block getInsts]] instances written to $::env(CENSUS_TABLE)"
