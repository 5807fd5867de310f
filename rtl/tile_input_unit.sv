// Input port of the tile: a GT and a BE channel FIFO behind the link. A flit is accepted when its sender is out of
// reset and holds a credit of the flit's channel, and at the west port also a token of the flit's connection. Its
// output port is computed row first as it is written. A flit without a credit is dropped and flagged, and a west flit
// that has a credit but no token is dropped and flagged by the token buckets while its credit is owed back.
module tile_input_unit
  import noc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [ROW_WIDTH-1:0]           tile_row,
  input  logic [COLUMN_WIDTH-1:0]        tile_column,

  // link
  input  logic                           in_valid,
  input  logic [FLIT_WIDTH-1:0]          in_flit,
  input  logic                           tile_ready,
  input  logic                           sender_ready,
  input  logic                           sender_up,
  output logic [CHANNELS-1:0]            in_credit,
  input  logic                           token_held,

  // allocation
  input  logic                           gt_pop,
  input  logic                           be_pop,
  output logic [PORTS-1:0]               gt_request,
  output logic [PORTS-1:0]               be_request,
  output logic [AGE_WIDTH-1:0]           be_head_age,
  output logic [AGE_WIDTH-1:0]           be_second_age,

  // traversal
  output logic [FLIT_WIDTH-1:0]          read_flit,

  // error pulses, one cycle after the arrival
  output logic [CHANNELS-1:0]            credit_error
);

  localparam int ROW_GROUPS = (ROW_WIDTH + 1) / 2;

  logic [ROW_WIDTH-1:0]      destination_row;
  logic [COLUMN_WIDTH-1:0]   destination_column;
  (* keep *) logic [ROW_GROUPS-1:0]  group_lower;
  (* keep *) logic [ROW_GROUPS-1:0]  group_higher;
  (* keep *) logic [ROW_GROUPS-1:0]  group_equal;
  logic                      row_lower;
  logic                      row_higher;
  logic                      row_equal;
  logic                      column_match;
  logic [PORTS-1:0]          route_request;
  logic [PORT_WIDTH-1:0]     route;
  logic                      arrive;
  logic [CHANNELS-1:0]       channel_arrive;
  logic [CHANNELS-1:0]       channel_offer;
  logic                      stage_clock;
  logic [STORED_WIDTH-1:0]   staged_flit;
  logic [PORT_WIDTH-1:0]     staged_route;
  logic [CHANNELS-1:0]       credit_held;
  logic [CHANNELS-1:0]       spend;
  logic [CHANNELS-1:0]       write;
  logic [CHANNELS-1:0]       read_active;
  logic [STORED_WIDTH-1:0]   gt_read_flit;
  logic [STORED_WIDTH-1:0]   be_read_flit;
  logic [AGE_WIDTH-1:0]      gt_head_age_unused;
  logic [AGE_WIDTH-1:0]      gt_second_age_unused;

  // row-first route
  assign destination_row = in_flit[ROW_LSB +: ROW_WIDTH];
  assign destination_column = in_flit[COLUMN_LSB +: COLUMN_WIDTH];

  // The route feeds the request register in the arrival cycle, on the tightest input budget. Synthesis takes every
  // input as arriving at the clock edge and maps a plain compare as a ripple chain, so the row is compared in groups
  // of two bits whose results are kept as nets, and the highest differing group decides.
  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_row_group
    localparam int LOW = 2 * g;
    localparam int HIGH = (2 * g + 1 < ROW_WIDTH) ? 2 * g + 1 : ROW_WIDTH - 1;

    assign group_lower[g] = destination_row[HIGH:LOW] < tile_row[HIGH:LOW];
    assign group_higher[g] = destination_row[HIGH:LOW] > tile_row[HIGH:LOW];
    assign group_equal[g] = destination_row[HIGH:LOW] == tile_row[HIGH:LOW];
  end

  always_comb begin
    logic equal_above;

    row_lower = 1'b0;
    row_higher = 1'b0;
    equal_above = 1'b1;
    for (int g = ROW_GROUPS - 1; g >= 0; g--) begin
      row_lower = row_lower | (equal_above & group_lower[g]);
      row_higher = row_higher | (equal_above & group_higher[g]);
      equal_above = equal_above & group_equal[g];
    end
  end

  // A matching row is taken from the group results directly rather than from the two ordered compares, which
  // keeps the east and west requests and the route bits off the end of the priority chain.
  assign row_equal = &group_equal;
  assign column_match = destination_column == tile_column;

  assign route_request[NORTH] = row_lower;
  assign route_request[SOUTH] = row_higher;
  assign route_request[EAST] = row_equal & ~column_match;
  assign route_request[WEST] = row_equal & column_match;

  assign route = {row_equal, row_higher | route_request[WEST]};

  // Acceptance and drops. A flit is ignored while either end's ready is low, which covers the sender's first cycle in
  // reset and the last cycle of the tile's own reset. Apart from the valid, ready, channel and connection bits, only
  // registers decide.
  assign arrive = in_valid & sender_ready & tile_ready;
  assign channel_offer[GT] = in_valid & ~in_flit[CHANNEL_BIT];
  assign channel_offer[BE] = in_valid & in_flit[CHANNEL_BIT];
  assign channel_arrive[GT] = arrive & ~in_flit[CHANNEL_BIT];
  assign channel_arrive[BE] = arrive & in_flit[CHANNEL_BIT];
  assign spend = channel_arrive & credit_held;
  assign write = spend & {CHANNELS{token_held}};

  // Staging register
  // Every valid flit is held here for a cycle and then written into its entry, so that the entries' clock gates see
  // registers only. This gate sees the valid bit alone, on the input budget.
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .scan_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_flit <= in_flit[STORED_WIDTH-1:0];
    staged_route <= route;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error <= '0;
    end else begin
      credit_error <= channel_arrive & ~credit_held;
    end
  end

  // channel FIFOs
  tile_channel_buffer #(
    .TRACK_AGE (1'b0)
  ) u_gt (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sender_ready  (sender_ready),
    .sender_up     (sender_up),
    .spend         (spend[GT]),
    .offer         (channel_offer[GT]),
    .write         (write[GT]),
    .staged_flit   (staged_flit),
    .staged_route  (staged_route),
    .write_request (route_request),
    .credit_held   (credit_held[GT]),
    .credit_return (in_credit[GT]),
    .pop           (gt_pop),
    .request       (gt_request),
    .head_age      (gt_head_age_unused),
    .second_age    (gt_second_age_unused),
    .read_active   (read_active[GT]),
    .read_flit     (gt_read_flit)
  );

  tile_channel_buffer #(
    .TRACK_AGE (1'b1)
  ) u_be (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sender_ready  (sender_ready),
    .sender_up     (sender_up),
    .spend         (spend[BE]),
    .offer         (channel_offer[BE]),
    .write         (write[BE]),
    .staged_flit   (staged_flit),
    .staged_route  (staged_route),
    .write_request (route_request),
    .credit_held   (credit_held[BE]),
    .credit_return (in_credit[BE]),
    .pop           (be_pop),
    .request       (be_request),
    .head_age      (be_head_age),
    .second_age    (be_second_age),
    .read_active   (read_active[BE]),
    .read_flit     (be_read_flit)
  );

  // At most one channel is read in a cycle, because an input gets one grant per cycle.
  assign read_flit = {read_active[BE], gt_read_flit | be_read_flit};

endmodule
