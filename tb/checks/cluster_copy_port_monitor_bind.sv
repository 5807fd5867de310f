// Configuration port monitor on every copy and on the cluster's AHB port

// A misspelt signal below would otherwise become an implicit net and leave the monitor input floating
`default_nettype none

bind noc_tile cluster_copy_port_monitor u_copy_port_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .cfg_valid (cfg_valid),
  .cfg_write (cfg_write),
  .cfg_addr  (cfg_addr),
  .cfg_wdata (cfg_wdata),
  .tile_row  (tile_row)
);

bind noc_cluster cluster_ahb_transfer_monitor u_ahb_transfer_monitor (
  .fclk         (fclk),
  .fabric_rst_n (fabric_rst_n),
  .ahb_hsel     (ahb_hsel),
  .ahb_haddr    (ahb_haddr),
  .ahb_htrans   (ahb_htrans),
  .ahb_hwrite   (ahb_hwrite),
  .ahb_hwdata   (ahb_hwdata),
  .ahb_hready   (ahb_hready),
  .ahb_hresp    (ahb_hresp),
  .cluster_row  (cluster_row)
);

`default_nettype wire
