# Tile timing model of one corner, on the routed tile's extracted parasitics
source $::env(FLOW_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(CLUSTER_TILE_ODB)
read_spef [file rootname $::env(CLUSTER_TILE_ODB)].spef

# Functional constraints without the driving cell, which write_timing_model would count into every arc
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc $::env(CLUSTER_VIEWS)/noc_tile_$::env(VIEW).sdc
set file [open $sdc w]
puts $file $constraints
close $file

# The model takes the tree's insertion delay, which the top balances its link registers to
set ::clock_tree_built 1
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]

# Input slew of the slow model
# The model's setup arcs are scalars taken at the slew of its inputs. With an ideal slew, the configuration inputs'
# arcs came out 35 ps short of flat timing, where the top's repeaters drive the pins with about 36 ps. The fast
# and typical models keep the ideal slew, which is the harder case for hold.
if {$::env(VIEW) eq "slow"} {
    set_input_transition 40 [all_inputs -no_clocks]
}
report_clock_latency -clocks clk -digits 1
write_timing_model -library_name noc_tile_$::env(VIEW) $::env(CLUSTER_VIEWS)/noc_tile_$::env(VIEW).lib
