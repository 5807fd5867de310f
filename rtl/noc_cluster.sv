// Cluster of eight switch tiles in one column of the NoC. Copy k's south link joins copy
// k+1's north link directly, and every signal that leaves the cluster passes one register.
// The AHB-Lite slave on fclk reaches each tile's configuration port through a four-phase
// crossing into clk and a pipelined configuration bus along the west strip.
module noc_cluster (
  // Column link north of copy 0
  input  logic            col_north_in_valid,
  input  logic [143:0]    col_north_in_flit,
  input  logic            col_north_in_ready,
  output logic [1:0]      col_north_in_credit,
  output logic            col_north_out_valid,
  output logic [143:0]    col_north_out_flit,
  output logic            col_north_out_ready,
  input  logic [1:0]      col_north_out_credit,

  // Column link south of copy 7
  input  logic            col_south_in_valid,
  input  logic [143:0]    col_south_in_flit,
  input  logic            col_south_in_ready,
  output logic [1:0]      col_south_in_credit,
  output logic            col_south_out_valid,
  output logic [143:0]    col_south_out_flit,
  output logic            col_south_out_ready,
  input  logic [1:0]      col_south_out_credit,

  // Cross links
  input  logic [7:0]      cross_in_valid,
  input  logic [1151:0]   cross_in_flit,
  input  logic [7:0]      cross_in_ready,
  output logic [15:0]     cross_in_credit,
  output logic [7:0]      cross_out_valid,
  output logic [1151:0]   cross_out_flit,
  output logic [7:0]      cross_out_ready,
  input  logic [15:0]     cross_out_credit,

  // Endpoint links
  input  logic [7:0]      endpoint_in_valid,
  input  logic [1151:0]   endpoint_in_flit,
  input  logic [7:0]      endpoint_in_ready,
  output logic [15:0]     endpoint_in_credit,
  output logic [39:0]     endpoint_in_token,
  output logic [7:0]      endpoint_out_valid,
  output logic [1151:0]   endpoint_out_flit,
  output logic [7:0]      endpoint_out_ready,
  input  logic [15:0]     endpoint_out_credit,

  input  logic            frame_start,

  // AHB-Lite slave. Address bits 31:16, the burst type and the protection bits are not used.
  input  logic            ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]      ahb_hburst,
  input  logic [3:0]      ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,

  // Straps
  input  logic [6:0]      cluster_row,
  input  logic [3:0]      cluster_column,

  // Clocks and resets
  input  logic            clk,
  input  logic            fclk,
  input  logic            core_rst_n,
  // The fabric reset is also the AHB slave's synchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic            fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Test. Chain 8 holds the fclk flops, which scan insertion adds to it.
  input  logic            scan_en,
  input  logic            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]      scan_out
);

  localparam int TILES = 8;

  // Column links. Link j runs between copies j-1 and j, and links 0 and 8 leave the cluster.
  logic [TILES:0]              southward_valid;
  logic [TILES:0][143:0]       southward_flit;
  logic [TILES:0]              southward_ready;
  logic [TILES:0][1:0]         southward_credit;
  logic [TILES:0]              northward_valid;
  logic [TILES:0][143:0]       northward_flit;
  logic [TILES:0]              northward_ready;
  logic [TILES:0][1:0]         northward_credit;

  // Tile side of the cross and endpoint links
  logic [TILES-1:0]            east_out_valid;
  logic [TILES-1:0][143:0]     east_out_flit;
  logic [TILES-1:0]            east_out_ready;
  logic [TILES-1:0][1:0]       east_in_credit;
  logic [TILES-1:0]            west_out_valid;
  logic [TILES-1:0][143:0]     west_out_flit;
  logic [TILES-1:0]            west_out_ready;
  logic [TILES-1:0][1:0]       west_in_credit;
  logic [TILES-1:0][4:0]       west_in_token;

  // Resets and frame alignment
  logic [TILES-1:0]            tile_reset_n;
  logic [TILES-1:0]            link_reset_n;
  logic [TILES-1:0]            tile_frame_start;
  logic                        config_reset_n;
  logic                        fabric_reset_n;
  logic                        fabric_reset_async_n;

  // Configuration
  logic                        access_pending;
  logic [12:0]                 access_address;
  logic                        access_write;
  logic                        access_done;
  logic                        access_abort;
  logic                        request;
  logic [12:0]                 request_address;
  logic                        request_write;
  logic [31:0]                 request_wdata;
  logic                        acknowledge;
  logic                        core_ready;
  logic [31:0]                 read_data;
  logic                        bus_valid;
  logic [2:0]                  bus_tile;
  logic                        bus_write;
  logic [9:0]                  bus_address;
  logic [31:0]                 bus_wdata;
  logic [1:0][31:0]            half_rdata;
  logic [TILES-1:0]            cfg_valid;
  logic [TILES-1:0]            cfg_write;
  logic [TILES-1:0][9:0]       cfg_addr;
  logic [TILES-1:0][31:0]      cfg_wdata;
  logic [TILES-1:0][31:0]      cfg_rdata;

  // Scan chains between copies
  logic [TILES:0][7:0]         scan_chain;

  // Resets
  cluster_reset_distribution u_reset (
    .clk                  (clk),
    .fclk                 (fclk),
    .core_rst_n           (core_rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .test_mode            (test_mode),
    .frame_start          (frame_start),
    .tile_reset_n         (tile_reset_n),
    .link_reset_n         (link_reset_n),
    .tile_frame_start     (tile_frame_start),
    .config_reset_n       (config_reset_n),
    .fabric_reset_n       (fabric_reset_n),
    .fabric_reset_async_n (fabric_reset_async_n)
  );

  // The slave takes the reset port as a synchronous reset, not the synchronized copy, so
  // that it answers a transfer in the first cycle after the release with wait states. The
  // fabric releases it synchronously to fclk.
  cluster_ahb_slave u_ahb_slave (
    .fclk           (fclk),
    .reset_n        (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[15:0]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .access_pending (access_pending),
    .access_address (access_address),
    .access_write   (access_write),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .read_data      (read_data)
  );

  cluster_crossing_fabric u_crossing_fabric (
    .fclk            (fclk),
    .reset_n         (fabric_reset_n),
    .reset_async_n   (fabric_reset_async_n),
    .core_rst_n      (core_rst_n),
    .access_pending  (access_pending),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (ahb_hwdata),
    .access_done     (access_done),
    .access_abort    (access_abort),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready)
  );

  cluster_crossing_core u_crossing_core (
    .clk             (clk),
    .reset_n         (config_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .read_data       (read_data),
    .bus_valid       (bus_valid),
    .bus_tile        (bus_tile),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_wdata       (bus_wdata),
    .half_rdata      (half_rdata)
  );

  // Configuration bus, north half (copies 0 to 3) and south half (copies 4 to 7)
  for (genvar h = 0; h < 2; h++) begin : g_config_bus
    cluster_config_bus #(
      .HALF (h[0])
    ) u_config_bus (
      .clk         (clk),
      .reset_n     (config_reset_n),
      .bus_valid   (bus_valid),
      .bus_tile    (bus_tile),
      .bus_write   (bus_write),
      .bus_address (bus_address),
      .bus_wdata   (bus_wdata),
      .half_rdata  (half_rdata[h]),
      .cfg_valid   (cfg_valid[4*h +: 4]),
      .cfg_write   (cfg_write[4*h +: 4]),
      .cfg_addr    (cfg_addr[4*h +: 4]),
      .cfg_wdata   (cfg_wdata[4*h +: 4]),
      .cfg_rdata   (cfg_rdata[4*h +: 4])
    );
  end

  // Column ends
  assign southward_valid[0] = col_north_in_valid;
  assign southward_flit[0] = col_north_in_flit;
  assign southward_ready[0] = col_north_in_ready;
  assign northward_credit[0] = col_north_out_credit;

  assign northward_valid[TILES] = col_south_in_valid;
  assign northward_flit[TILES] = col_south_in_flit;
  assign northward_ready[TILES] = col_south_in_ready;
  assign southward_credit[TILES] = col_south_out_credit;

  cluster_link_register #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (144)
  ) u_north_register (
    .clk         (clk),
    .reset_n     (link_reset_n[0]),
    .control_in  ({northward_valid[0], northward_ready[0], southward_credit[0]}),
    .data_in     (northward_flit[0]),
    .control_out ({col_north_out_valid, col_north_out_ready, col_north_in_credit}),
    .data_out    (col_north_out_flit)
  );

  cluster_link_register #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (144)
  ) u_south_register (
    .clk         (clk),
    .reset_n     (link_reset_n[TILES-1]),
    .control_in  ({southward_valid[TILES], southward_ready[TILES], northward_credit[TILES]}),
    .data_in     (southward_flit[TILES]),
    .control_out ({col_south_out_valid, col_south_out_ready, col_south_in_credit}),
    .data_out    (col_south_out_flit)
  );

  // Tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic [6:0] tile_row;
    logic [3:0] tile_column;

    // The straps are static, but the row sum feeds the route compare of every input. Registering it here keeps the
    // adder and the strap wires out of the tile's flit input paths.
    always_ff @(posedge clk) begin
      tile_row <= cluster_row + 7'(k);
      tile_column <= cluster_column;
    end

    noc_tile u_tile (
      .north_in_valid   (southward_valid[k]),
      .north_in_flit    (southward_flit[k]),
      .north_in_ready   (southward_ready[k]),
      .north_in_credit  (southward_credit[k]),
      .north_out_valid  (northward_valid[k]),
      .north_out_flit   (northward_flit[k]),
      .north_out_ready  (northward_ready[k]),
      .north_out_credit (northward_credit[k]),
      .south_in_valid   (northward_valid[k+1]),
      .south_in_flit    (northward_flit[k+1]),
      .south_in_ready   (northward_ready[k+1]),
      .south_in_credit  (northward_credit[k+1]),
      .south_out_valid  (southward_valid[k+1]),
      .south_out_flit   (southward_flit[k+1]),
      .south_out_ready  (southward_ready[k+1]),
      .south_out_credit (southward_credit[k+1]),
      .east_in_valid    (cross_in_valid[k]),
      .east_in_flit     (cross_in_flit[144*k +: 144]),
      .east_in_ready    (cross_in_ready[k]),
      .east_in_credit   (east_in_credit[k]),
      .east_out_valid   (east_out_valid[k]),
      .east_out_flit    (east_out_flit[k]),
      .east_out_ready   (east_out_ready[k]),
      .east_out_credit  (cross_out_credit[2*k +: 2]),
      .west_in_valid    (endpoint_in_valid[k]),
      .west_in_flit     (endpoint_in_flit[144*k +: 144]),
      .west_in_ready    (endpoint_in_ready[k]),
      .west_in_credit   (west_in_credit[k]),
      .west_in_token    (west_in_token[k]),
      .west_out_valid   (west_out_valid[k]),
      .west_out_flit    (west_out_flit[k]),
      .west_out_ready   (west_out_ready[k]),
      .west_out_credit  (endpoint_out_credit[2*k +: 2]),
      .frame_start      (tile_frame_start[k]),
      .cfg_valid        (cfg_valid[k]),
      .cfg_write        (cfg_write[k]),
      .cfg_addr         (cfg_addr[k]),
      .cfg_wdata        (cfg_wdata[k]),
      .cfg_rdata        (cfg_rdata[k]),
      .tile_row         (tile_row),
      .tile_column      (tile_column),
      .clk              (clk),
      .rst_n            (tile_reset_n[k]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_chain[k]),
      .scan_out         (scan_chain[k+1])
    );

    // Cross link registers in the east strip
    cluster_link_register #(
      .CONTROL_WIDTH (4),
      .DATA_WIDTH    (144)
    ) u_cross_register (
      .clk         (clk),
      .reset_n     (link_reset_n[k]),
      .control_in  ({east_out_valid[k], east_out_ready[k], east_in_credit[k]}),
      .data_in     (east_out_flit[k]),
      .control_out ({cross_out_valid[k], cross_out_ready[k], cross_in_credit[2*k +: 2]}),
      .data_out    (cross_out_flit[144*k +: 144])
    );

    // Endpoint link registers in the west strip
    cluster_link_register #(
      .CONTROL_WIDTH (9),
      .DATA_WIDTH    (144)
    ) u_endpoint_register (
      .clk         (clk),
      .reset_n     (link_reset_n[k]),
      .control_in  ({west_out_valid[k], west_out_ready[k], west_in_credit[k], west_in_token[k]}),
      .data_in     (west_out_flit[k]),
      .control_out ({endpoint_out_valid[k], endpoint_out_ready[k], endpoint_in_credit[2*k +: 2], endpoint_in_token[5*k +: 5]}),
      .data_out    (endpoint_out_flit[144*k +: 144])
    );
  end

  // Scan chains 0 to 7 thread the copies in order. Chain 8 starts empty in the RTL.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[TILES];
  assign scan_out[8] = 1'b0;

endmodule
