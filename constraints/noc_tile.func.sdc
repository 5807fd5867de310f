# noc_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan held off in this mode. The flow reads this file with ::flow_scan_free set, so that the shift paths through the
# scan flops and clock gates still get hold repair.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan enable changes only between shift cycles of 10 ns, which the shift mode times, so its setup at the
    # functional period is no real path. Left in, it made placement buffer and clone the 8,000-load net.
    set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Column links
set column_in [get_ports {north_in_valid north_in_flit* north_in_ready north_out_credit*
                          south_in_valid south_in_flit* south_in_ready south_out_credit*}]
set_input_delay {*}$core -max 410 $column_in
set_input_delay {*}$core -min 0 $column_in

set column_out [get_ports {north_out_valid north_out_flit* north_out_ready north_in_credit*
                           south_out_valid south_out_flit* south_out_ready south_in_credit*}]
set_output_delay {*}$core -max 418 $column_out
set_output_delay {*}$core -min 0 $column_out

# Cross link
set cross_in [get_ports {east_in_valid east_in_flit* east_in_ready east_out_credit*}]
set_input_delay {*}$core -max 500 $cross_in
set_input_delay {*}$core -min 0 $cross_in

set cross_out [get_ports {east_out_valid east_out_flit* east_out_ready east_in_credit*}]
set_output_delay {*}$core -max 80 $cross_out
set_output_delay {*}$core -min 0 $cross_out

# Endpoint link and tokens
set endpoint_in [get_ports {west_in_valid west_in_flit* west_in_ready west_out_credit*}]
set_input_delay {*}$core -max 380 $endpoint_in
set_input_delay {*}$core -min 0 $endpoint_in

set endpoint_out [get_ports {west_out_valid west_out_flit* west_out_ready west_in_credit* west_in_token*}]
set_output_delay {*}$core -max 80 $endpoint_out
set_output_delay {*}$core -min 0 $endpoint_out

# Configuration bus, frame pulse and reset
set strip_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* frame_start rst_n}]
set_input_delay {*}$core -max 170 $strip_in
set_input_delay {*}$core -min 0 $strip_in

set_output_delay {*}$core -max 80 [get_ports cfg_rdata*]
set_output_delay {*}$core -min 0 [get_ports cfg_rdata*]

# Scan, with the strip's budget where the flow leaves scan free
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 170 $scan_in
set_input_delay {*}$core -min 0 $scan_in

set_output_delay {*}$core -max 80 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Straps
# The top registers the row and column of each copy beside the tile, so they arrive like the configuration bus.
set straps [get_ports {tile_row* tile_column*}]
set_input_delay {*}$core -max 170 $straps
set_input_delay {*}$core -min 0 $straps
