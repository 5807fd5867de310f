// Fabric side of the configuration crossing. A pending access loads its address and data
// into the held registers, and the request rises one cycle later and drops once the
// acknowledge is seen. A new access starts only while the acknowledge is seen low, 64
// cycles or more after the fabric reset, and while the core domain reports ready.
module cluster_crossing_fabric (
  input  logic        fclk,
  input  logic        reset_n,
  input  logic        reset_async_n,
  input  logic        core_rst_n,

  input  logic        access_pending,
  input  logic [12:0] access_address,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_abort,

  output logic        request,
  output logic [12:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        core_ready
);

  logic acknowledge_seen;
  logic core_ready_synchronized;
  logic [1:0] core_ready_retimed;
  logic core_ready_seen;
  logic [6:0] settle_count;
  logic settled;
  logic core_ready_valid;
  logic request_start;
  logic request_loaded;

  // Handshake lines from the core domain
  synchronizer u_acknowledge (
    .clk      (fclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // The raw core reset clears this synchronizer, so a reset pulse of any length is seen.
  // Its output only feeds the two plain flops below, never the slave's registers.
  synchronizer_clear u_core_ready (
    .clk      (fclk),
    .clear_n  (core_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_synchronized)
  );

  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      core_ready_retimed <= 2'b00;
    end else begin
      core_ready_retimed <= {core_ready_retimed[0], core_ready_synchronized};
    end
  end

  assign core_ready_seen = core_ready_retimed[1];

  // Hold after the fabric reset. An acknowledge of an access from before the reset has
  // ended by the time the count reaches 64, so it cannot end a new access.
  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settle_count[6]) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  assign settled = settle_count[6];

  // The retimed core_ready is a true sample from the second cycle after the reset on. From
  // then a low core_ready ends a pending access at once, also during the hold.
  assign core_ready_valid = |settle_count[6:1];

  // Request
  assign access_done = request & acknowledge_seen;
  assign access_abort = core_ready_valid & ~core_ready_seen;

  assign request_start = access_pending & ~request_loaded & ~acknowledge_seen & settled & core_ready_seen;

  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      request_loaded <= 1'b0;
    end else if (request_start) begin
      request_loaded <= 1'b1;
    end else if (access_done | access_abort) begin
      request_loaded <= 1'b0;
    end
  end

  // A fabric reset may be asserted near the edge that loads the held registers, and the
  // master may change the write data as it enters its own reset, so the load can be torn.
  // The request therefore rises only at the next edge, and only if the reset synchronizer,
  // which the assertion clears at once, still reads released.
  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= request_loaded & reset_async_n & ~access_done & ~access_abort;
    end
  end

  // Held address and data, read by the core domain
  always_ff @(posedge fclk) begin
    if (request_start) begin
      request_address <= access_address;
      request_write <= access_write;
      request_wdata <= access_wdata;
    end
  end

endmodule
