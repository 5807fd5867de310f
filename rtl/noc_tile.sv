// Four-port switch tile of the cluster column. A flit is written into the GT or BE FIFO of its input together with its
// route, is granted by the allocator in the next cycle, and crosses the crossbar into the output register in the cycle
// after that, so it leaves three cycles after it arrived. Credits are handed out per channel after reset and returned
// on every grant, and the west input is paced by token buckets.
module noc_tile
  import noc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // north link
  input  logic                          north_in_valid,
  input  logic [FLIT_WIDTH-1:0]         north_in_flit,
  input  logic                          north_in_ready,
  output logic [CHANNELS-1:0]           north_in_credit,
  output logic                          north_out_valid,
  output logic [FLIT_WIDTH-1:0]         north_out_flit,
  output logic                          north_out_ready,
  input  logic [CHANNELS-1:0]           north_out_credit,

  // south link
  input  logic                          south_in_valid,
  input  logic [FLIT_WIDTH-1:0]         south_in_flit,
  input  logic                          south_in_ready,
  output logic [CHANNELS-1:0]           south_in_credit,
  output logic                          south_out_valid,
  output logic [FLIT_WIDTH-1:0]         south_out_flit,
  output logic                          south_out_ready,
  input  logic [CHANNELS-1:0]           south_out_credit,

  // east link
  input  logic                          east_in_valid,
  input  logic [FLIT_WIDTH-1:0]         east_in_flit,
  input  logic                          east_in_ready,
  output logic [CHANNELS-1:0]           east_in_credit,
  output logic                          east_out_valid,
  output logic [FLIT_WIDTH-1:0]         east_out_flit,
  output logic                          east_out_ready,
  input  logic [CHANNELS-1:0]           east_out_credit,

  // west link
  input  logic                          west_in_valid,
  input  logic [FLIT_WIDTH-1:0]         west_in_flit,
  input  logic                          west_in_ready,
  output logic [CHANNELS-1:0]           west_in_credit,
  output logic [CONNECTION_WIDTH:0]     west_in_token,
  output logic                          west_out_valid,
  output logic [FLIT_WIDTH-1:0]         west_out_flit,
  output logic                          west_out_ready,
  input  logic [CHANNELS-1:0]           west_out_credit,

  // frame and configuration
  input  logic                          frame_start,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDRESS_WIDTH-1:0]  cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]     cfg_wdata,
  output logic [CFG_DATA_WIDTH-1:0]     cfg_rdata,

  // straps
  input  logic [ROW_WIDTH-1:0]          tile_row,
  input  logic [COLUMN_WIDTH-1:0]       tile_column,

  // test
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          test_mode,
  input  logic [7:0]                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                    scan_out
);

  logic [PORTS-1:0]                                in_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]                in_flit;
  logic [PORTS-1:0]                                partner_ready;
  logic [PORTS-1:0]                                partner_ready_q;
  logic [PORTS-1:0][CHANNELS-1:0]                  in_credit;
  logic [PORTS-1:0][CHANNELS-1:0]                  out_credit;
  logic [PORTS-1:0]                                out_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]                out_flit;
  logic [PORTS-1:0]                                out_ready;
  logic [PORTS-1:0]                                token_held;
  logic                                            west_token_held;
  logic                                            token_error;

  logic [PORTS-1:0][PORTS-1:0]                     gt_request;
  logic [PORTS-1:0][PORTS-1:0]                     be_request;
  logic [PORTS-1:0][AGE_WIDTH-1:0]                 be_head_age;
  logic [PORTS-1:0][AGE_WIDTH-1:0]                 be_second_age;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]                read_flit;
  logic [PORTS-1:0][CHANNELS-1:0]                  credit_error;
  logic [PORTS-1:0]                                gt_pop;
  logic [PORTS-1:0]                                be_pop;
  logic [PORTS-1:0][CHANNELS-1:0]                  spend;
  logic [PORTS-1:0][CHANNELS-1:0]                  credit_available;
  logic [PORTS-1:0][PORTS-1:0]                     owner;
  logic [PORTS-1:0][PORTS-1:0]                     older;
  logic [PORTS-1:0]                                grant_valid;
  logic [PORTS-1:0][PORTS-1:0]                     grant_source;

  logic                                            frame_reload;
  logic [SLOT_WIDTH-1:0]                           slot;
  logic                                            slot_write;
  logic [PORT_WIDTH+SLOT_WIDTH-1:0]                slot_address;
  logic [OWNER_WIDTH-1:0]                          slot_write_data;
  logic [OWNER_WIDTH-1:0]                          slot_read_data;
  logic [PORTS-1:0][PORTS-1:0][QUANTUM_WIDTH-1:0]  quantum;
  logic [CONNECTIONS-1:0][RATE_WIDTH-1:0]          rate;
  logic [CONNECTIONS-1:0][TOKEN_DEPTH_WIDTH-1:0]   token_depth;
  logic [ERROR_WIDTH-1:0]                          error_set;

  // port bundles
  assign in_valid = {west_in_valid, east_in_valid, south_in_valid, north_in_valid};
  assign in_flit = {west_in_flit, east_in_flit, south_in_flit, north_in_flit};
  assign partner_ready = {west_in_ready, east_in_ready, south_in_ready, north_in_ready};
  assign out_credit = {west_out_credit, east_out_credit, south_out_credit, north_out_credit};

  assign north_in_credit = in_credit[NORTH];
  assign south_in_credit = in_credit[SOUTH];
  assign east_in_credit = in_credit[EAST];
  assign west_in_credit = in_credit[WEST];

  assign north_out_valid = out_valid[NORTH];
  assign south_out_valid = out_valid[SOUTH];
  assign east_out_valid = out_valid[EAST];
  assign west_out_valid = out_valid[WEST];

  assign north_out_flit = out_flit[NORTH];
  assign south_out_flit = out_flit[SOUTH];
  assign east_out_flit = out_flit[EAST];
  assign west_out_flit = out_flit[WEST];

  assign north_out_ready = out_ready[NORTH];
  assign south_out_ready = out_ready[SOUTH];
  assign east_out_ready = out_ready[EAST];
  assign west_out_ready = out_ready[WEST];

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // One ready register per side, placed at its own edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= '0;
    end else begin
      out_ready <= '1;
    end
  end

  // Partner ready and its registered copy. The copy resets low, so it also reads low in the last cycle of the tile's
  // own reset. Internal state follows the copy, and the raw ready is only a last AND in front of a register: the
  // output valid, credit, token and credit-available registers of its link, and the arrival of an inbound flit.
  //
  // Take a partner whose ready is low in cycles f to g-1, with g = f+1 for a one-cycle reset. The raw ready stops
  // our valid, credit and token from f+1, ignores flits from f, and clears every credit-available bit for f+1, so
  // the last grant towards the partner is in f. The copy reads low in f+1 to g. It discards the flits granted in f-1
  // and f as they reach the output register, reloads each credit counter with the credit of the cycle, which can be
  // a fresh one only in g, and rebuilds what each input owes from its free entries. A credit that left in f was
  // ignored by the partner, which was in reset then, and is owed again. From g+1 the copy is high and every count
  // starts from what both ends agree on, however short the reset was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_ready_q <= '0;
    end else begin
      partner_ready_q <= partner_ready;
    end
  end

  // inputs
  assign token_held = {west_token_held, 3'b111};

  for (genvar p = 0; p < PORTS; p++) begin : g_input
    tile_input_unit u_input (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .tile_row      (tile_row),
      .tile_column   (tile_column),
      .in_valid      (in_valid[p]),
      .in_flit       (in_flit[p]),
      .tile_ready    (out_ready[p]),
      .sender_ready  (partner_ready[p]),
      .sender_up     (partner_ready_q[p]),
      .in_credit     (in_credit[p]),
      .token_held    (token_held[p]),
      .gt_pop        (gt_pop[p]),
      .be_pop        (be_pop[p]),
      .gt_request    (gt_request[p]),
      .be_request    (be_request[p]),
      .be_head_age   (be_head_age[p]),
      .be_second_age (be_second_age[p]),
      .read_flit     (read_flit[p]),
      .credit_error  (credit_error[p])
    );
  end

  tile_token_buckets u_token_buckets (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_ready      (out_ready[WEST]),
    .bridge_ready    (west_in_ready),
    .bridge_up       (partner_ready_q[WEST]),
    .rate            (rate),
    .token_depth     (token_depth),
    .flit_valid      (west_in_valid),
    .flit_connection (west_in_flit[CONNECTION_LSB +: CONNECTION_WIDTH]),
    .token_held      (west_token_held),
    .token_error     (token_error),
    .token           (west_in_token)
  );

  // allocation
  tile_slot_table u_slot_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .write        (slot_write),
    .address      (slot_address),
    .write_data   (slot_write_data),
    .read_load    (cfg_valid),
    .read_slot    (cfg_addr[SLOT_WIDTH-1:0]),
    .read_data    (slot_read_data),
    .slot         (slot),
    .frame_reload (frame_reload),
    .owner        (owner)
  );

  tile_age_order u_age_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_age   (be_head_age),
    .second_age (be_second_age),
    .be_pop     (be_pop),
    .older      (older)
  );

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      tile_credit_counter u_credit (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_ready     (out_ready[o]),
        .receiver_ready (partner_ready[o]),
        .receiver_up    (partner_ready_q[o]),
        .credit_in      (out_credit[o][c]),
        .spend          (spend[o][c]),
        .available      (credit_available[o][c])
      );
    end
  end

  tile_allocator u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .gt_request       (gt_request),
    .be_request       (be_request),
    .owner            (owner),
    .credit_available (credit_available),
    .older            (older),
    .frame_reload     (frame_reload),
    .quantum          (quantum),
    .gt_pop           (gt_pop),
    .be_pop           (be_pop),
    .spend            (spend),
    .grant_valid      (grant_valid),
    .grant_source     (grant_source)
  );

  // traversal
  tile_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .receiver_ready (partner_ready),
    .receiver_up    (partner_ready_q),
    .grant_valid    (grant_valid),
    .grant_source   (grant_source),
    .input_flit     (read_flit),
    .out_valid      (out_valid),
    .out_flit       (out_flit)
  );

  // configuration
  assign error_set = {token_error, credit_error};

  tile_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .tile_row        (tile_row),
    .tile_column     (tile_column),
    .slot            (slot),
    .error_set       (error_set),
    .slot_write      (slot_write),
    .slot_address    (slot_address),
    .slot_write_data (slot_write_data),
    .slot_read_data  (slot_read_data),
    .quantum         (quantum),
    .rate            (rate),
    .token_depth     (token_depth)
  );

endmodule
