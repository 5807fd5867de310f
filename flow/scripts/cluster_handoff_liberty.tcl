# Cluster timing model of one corner, with the tile's model of that corner for each copy
source $::env(FLOW_SCRIPTS)/stage.tcl
read_libraries
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set view noc_cluster_$::env(VIEW)

# Functional constraints without the driving cells, which write_timing_model would count into every arc, without
# the port delays, since the model's figures count from the pins, and without the loads. The 10 fF that the
# constraints put on the cross link's credit inputs (cross_out_credit) otherwise went into those pins' capacitance,
# where the chip counts its own wire again.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_(driving_cell|input_delay|output_delay|load) .*$} $constraints {} constraints
set sdc $build/$view.sdc
set file [open $sdc w]
puts $file $constraints
close $file

# The model takes the tree's insertion delay
set ::clock_tree_built 1
read_sdc $sdc
report_clock_latency -digits 1

# Model
source $::env(FLOW_SCRIPTS)/handoff_timing_model.tcl
write_ocv_model $view $::env(HANDOFF_LIB) $::env(HANDOFF_SPEF)
