// Core side of the configuration crossing. A new request starts one access on the
// configuration bus with the address and data that the fabric side holds. After the fixed
// bus latency the read data is captured and the acknowledge is raised, and the
// acknowledge falls once the request has fallen.
module cluster_crossing_core (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            request,
  input  logic [12:0]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_wdata,
  output logic            acknowledge,
  output logic            core_ready,
  output logic [31:0]     read_data,

  output logic            bus_valid,
  output logic [2:0]      bus_tile,
  output logic            bus_write,
  output logic [9:0]      bus_address,
  output logic [31:0]     bus_wdata,
  input  logic [1:0][31:0] half_rdata
);

  logic request_seen;
  logic [5:0] idle_count;
  logic [4:0] access_stage;
  logic access_busy;
  logic access_complete;
  logic issue;

  synchronizer u_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // After a core reset the request is ignored until it has been seen low for 32 cycles. The slave learns of the
  // reset up to three fclk cycles late and may raise one more request meanwhile; that request must reach a core that
  // is not yet ready, or a write that the slave answers with ERROR would still be performed. 32 core cycles cover the
  // three fclk cycles and both synchronizers with room to spare.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_count <= '0;
    end else if (request_seen) begin
      idle_count <= '0;
    end else if (!idle_count[5]) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (idle_count[5]) begin
      core_ready <= 1'b1;
    end
  end

  // Issue
  assign access_busy = bus_valid | (|access_stage);
  assign issue = core_ready & request_seen & ~acknowledge & ~access_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_tile <= request_address[12:10];
      bus_write <= request_write;
      bus_address <= request_address[9:0];
      bus_wdata <= request_wdata;
    end
  end

  // Fixed latency: the half registers one cycle after issue, the tile port one cycle later, read data two cycles
  // after that, then the half read register and the read data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_stage <= 5'b00000;
    end else begin
      access_stage <= {access_stage[3:0], bus_valid};
    end
  end

  assign access_complete = access_stage[4];

  always_ff @(posedge clk) begin
    if (access_complete) begin
      read_data <= half_rdata[bus_tile[2]];
    end
  end

  // Acknowledge. No acknowledge is raised for a request that fell during a fabric reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | access_complete);
    end
  end

endmodule
