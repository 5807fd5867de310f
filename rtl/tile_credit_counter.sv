// Credits held for one channel of one output
module tile_credit_counter
  import noc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  tile_ready,
  input  logic  receiver_ready,
  input  logic  receiver_up,
  input  logic  credit_in,
  input  logic  spend,
  output logic  available
);

  logic [BUFFER_DEPTH-1:0]  count_q;
  logic [BUFFER_DEPTH-1:0]  count_link;
  logic                     fresh_credit;

  // A credit that arrives is usable from the next cycle. While the registered receiver ready is low the counter is
  // reloaded with the credit of the cycle, so a spend on a stale credit is forgotten, and a credit that arrives in the
  // last cycle of the tile's own reset is ignored because the receiver has already written it off.
  assign fresh_credit = credit_in & tile_ready;

  assign count_link = count_step(count_q, credit_in, spend);

  // The available bit is formed from the old count so that the spend arrives one gate before the register. The raw
  // ready clears it at once, so no grant goes to a receiver in the cycle after its ready fell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      available <= 1'b0;
    end else begin
      count_q <= receiver_up ? count_link : BUFFER_DEPTH'(fresh_credit);
      available <= receiver_ready & (fresh_credit | (receiver_up & (count_q[1] | (count_q[0] & ~spend))));
    end
  end

endmodule
