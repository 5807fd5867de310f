// Configuration bus stage for one half of the column (four tiles)
//
// The half registers take an access from the crossing, and a port register stage beside each copy takes it from
// them. A copy's port registers change only in the cycle after its own access is selected, and not in reset, so a
// copy's write, address and write data lines hold their values while its cfg_valid is low. The port stage keeps the
// wire from the half registers, which sit between the four copies, out of the tile's input budget.
module cluster_config_bus #(
  parameter bit HALF = 1'b0
) (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            bus_valid,
  input  logic [2:0]      bus_tile,
  input  logic            bus_write,
  input  logic [9:0]      bus_address,
  input  logic [31:0]     bus_wdata,
  output logic [31:0]     half_rdata,

  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata
);

  logic selected;
  logic [1:0] tile;
  logic [3:0] half_valid;
  logic half_write;
  logic [9:0] half_address;
  logic [31:0] half_wdata;

  assign selected = bus_valid & (bus_tile[2] == HALF);

  // Half registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 4'b0000;
    end else begin
      for (int j = 0; j < 4; j++) begin
        half_valid[j] <= selected & (bus_tile[1:0] == 2'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      tile <= bus_tile[1:0];
      half_write <= bus_write;
      half_address <= bus_address;
      half_wdata <= bus_wdata;
    end
  end

  // Port registers, one set per copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 4'b0000;
    end else begin
      cfg_valid <= half_valid;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_port
    always_ff @(posedge clk) begin
      if (half_valid[j] && reset_n) begin
        cfg_write[j] <= half_write;
        cfg_addr[j] <= half_address;
        cfg_wdata[j] <= half_wdata;
      end
    end
  end

  // Read data of the last tile accessed, which holds it until its next read
  always_ff @(posedge clk) begin
    half_rdata <= cfg_rdata[tile];
  end

endmodule
