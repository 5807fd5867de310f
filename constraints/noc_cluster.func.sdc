# noc_cluster, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 25 [get_clocks {clk fclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test held off
# The flow reads this file with ::flow_scan_free set and leaves both free, so that the shift paths through the scan
# flops and the tiles' clock gates still get hold repair.
if {![info exists ::flow_scan_free]} {
    # test_mode is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cross_out_* cross_in_credit*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# Column links
set column_in [get_ports {col_north_in_valid col_north_in_flit* col_north_in_ready col_north_out_credit*
                          col_south_in_valid col_south_in_flit* col_south_in_ready col_south_out_credit*}]
set_input_delay {*}$core -max 330 $column_in
set_input_delay {*}$core -min 0 $column_in

set column_out [get_ports {col_north_out_valid col_north_out_flit* col_north_out_ready col_north_in_credit*
                           col_south_out_valid col_south_out_flit* col_south_out_ready col_south_in_credit*}]
set_output_delay {*}$core -max 330 $column_out
set_output_delay {*}$core -min 0 $column_out

# Cross links
set cross_in [get_ports {cross_in_valid* cross_in_flit* cross_in_ready* cross_out_credit*}]
set_input_delay {*}$core -max 420 $cross_in
set_input_delay {*}$core -min 0 $cross_in

set cross_out [get_ports {cross_out_valid* cross_out_flit* cross_out_ready* cross_in_credit*}]
set_output_delay {*}$core -max 420 $cross_out
set_output_delay {*}$core -min 0 $cross_out

# Endpoint links, tokens and frame pulse
set endpoint_in [get_ports {endpoint_in_valid* endpoint_in_flit* endpoint_in_ready* endpoint_out_credit* frame_start}]
set_input_delay {*}$core -max 300 $endpoint_in
set_input_delay {*}$core -min 0 $endpoint_in

set endpoint_out [get_ports {endpoint_out_valid* endpoint_out_flit* endpoint_out_ready* endpoint_in_credit*
                             endpoint_in_token*}]
set_output_delay {*}$core -max 300 $endpoint_out
set_output_delay {*}$core -min 0 $endpoint_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*
                       ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in

set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
# Held by scan_en here, so they take the budget of the west edge that they share with the endpoint links. Chain 8
# holds the fclk flops and counts from fclk.
set scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_in[7]}]
set_input_delay {*}$core -max 300 $scan_in
set_input_delay {*}$core -min 0 $scan_in

set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                         scan_out[7]}]
set_output_delay {*}$core -max 300 $scan_out
set_output_delay {*}$core -min 0 $scan_out

set_input_delay {*}$fabric -max 300 [get_ports scan_in[8]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[8]]
set_output_delay {*}$fabric -max 300 [get_ports scan_out[8]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[8]]

# Straps
# The straps are tied on the device and never change while the clocks run, so they keep a bound of one core period
# for the crossing check.
set straps [get_ports {cluster_row* cluster_column*}]
set_max_delay 833 -ignore_clock_latency -from $straps
# A static strap needs no hold check
set_false_path -hold -from $straps

# Test controls where the flow leaves them free
if {[info exists ::flow_scan_free]} {
    # test_mode is as static as the straps and gets their bound
    set_max_delay 833 -ignore_clock_latency -from [get_ports test_mode]
    # No hold check on a static input
    set_false_path -hold -from [get_ports test_mode]
    # scan_en changes only between shift cycles of 10 ns, so it gets twelve core cycles to reach the whole column
    set_multicycle_path -setup 12 -from [get_ports scan_en]
    # Hold stays at the launch edge
    set_multicycle_path -hold 11 -from [get_ports scan_en]
    # The same bound into the fclk flops, which the one-period bound between the clocks below would otherwise set
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks fclk]
}

# Resets
# core_rst_n asserts asynchronously and is released through the clk synchronizer, with a bound of one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is the AHB-Lite bus reset and the slave's synchronous reset. The fabric releases it synchronously to
# fclk, so it is timed like the bus. An assertion between edges may leave the slave's registers apart for a cycle
# while the master is in reset, and the crossing issues no request that such an edge may have loaded.
set_input_delay {*}$fabric -max 1100 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Configuration crossing
# The request and core_ready lines pass two-flop synchronizers, and the address, data and read data registers hold
# still for the whole four-phase handshake. Paths from fclk to clk are bounded to one core period, so that the held
# values settle before the synchronized request lets the core sample them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# The acknowledge, core_ready and read data cross back to fclk under the same bound
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
# No hold relation from clk to fclk either
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
