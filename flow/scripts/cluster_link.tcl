# Synthesized cluster linked to the kit's and the tile's abstracts, for the scan step to open
source $::env(FLOW_SCRIPTS)/stage.tcl

read_netlist $::env(CLUSTER_VIEWS)/noc_tile.lef

# The scan step sets the routing layers, which need the kit's tracks, and tracks need a die. Nothing is placed, so a
# die of 10 um square serves.
set block [ord::get_db_block]
set side [expr {10 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect 0 0 $side $side]
source $::env(MAKE_TRACKS)

save_stage linked/2_3_tap.odb
