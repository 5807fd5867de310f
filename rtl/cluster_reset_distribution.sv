// Reset synchronizers of both domains and the core reset and frame_start trees. The
// core reset and frame_start pass one register per half of the column and then one
// register beside each tile, so every tile sees them in the same cycle.
module cluster_reset_distribution (
  input  logic       clk,
  input  logic       fclk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  input  logic       frame_start,
  output logic [7:0] tile_reset_n,
  output logic [7:0] link_reset_n,
  output logic [7:0] tile_frame_start,
  output logic       config_reset_n,
  output logic       fabric_reset_n,
  output logic       fabric_reset_async_n
);

  logic core_reset_synchronized_n;
  logic middle_reset_n;
  logic [1:0] half_reset_n;
  logic frame_start_sampled;
  logic [1:0] half_frame_start;

  // Synchronizers
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_synchronized_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk         (fclk),
    .reset_in_n  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_async_n)
  );

  // Fabric domain
  always_ff @(posedge fclk) begin
    fabric_reset_n <= fabric_reset_async_n;
  end

  // Configuration logic at mid-height, as deep as the tiles
  (* keep *)
  always_ff @(posedge clk) begin
    middle_reset_n <= core_reset_synchronized_n;
  end

  always_ff @(posedge clk) begin
    config_reset_n <= middle_reset_n;
  end

  // frame_start sample at the port
  always_ff @(posedge clk) begin
    frame_start_sampled <= frame_start;
  end

  // Copies of equal registers are kept apart because each one drives its own part of the
  // column. The frame_start registers have no reset: a pulse near the reset release must
  // still reach the tiles three cycles after the port, as the bridges count from it.
  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      half_reset_n[h] <= core_reset_synchronized_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      half_frame_start[h] <= frame_start_sampled;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[k] <= half_reset_n[k / 4];
    end

    // The link registers of each copy get their own reset register, so that the tile's copy only feeds the tile's
    // pin and stands beside it. The tile's reset tree takes about 275 ps of setup at its pin.
    (* keep *)
    always_ff @(posedge clk) begin
      link_reset_n[k] <= half_reset_n[k / 4];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      tile_frame_start[k] <= half_frame_start[k / 4];
    end
  end

endmodule
