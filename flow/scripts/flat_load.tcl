# The flat cluster in OpenSTA: the kit's libraries, the netlists of the top and of noc_tile with every copy linked in,
# both levels' parasitics and the constraints with the tree built. Sourced at global level by flat_timing.tcl and
# flat_compare.tcl, with the FLAT_* variables of scripts/flat_timing.py set.

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design noc_cluster

set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == noc_tile" *] {get_full_name $cell}]]

# Parasitics
# The top's file goes first. A net of the top gets a new network from its own SPEF, while a copy's SPEF read with
# -path adds its half of each port net to the network of the top net that it joins, so the reverse order loses
# the copies' halves.
proc read_parasitics {} {
    sta::set_path_divider $::env(FLAT_CLUSTER_DIVIDER)
    read_spef $::env(FLAT_CLUSTER_SPEF)
    sta::set_path_divider $::env(FLAT_TILE_DIVIDER)
    foreach copy $::copies {
        read_spef -path $copy $::env(FLAT_TILE_SPEF)
    }
    sta::set_path_divider /
}
read_parasitics

# Constraints with the tree built, so that the SDC propagates every clock and counts port delays from the mean
# arrival. Its loads come after the first SPEF, and OpenSTA times a later load wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics
