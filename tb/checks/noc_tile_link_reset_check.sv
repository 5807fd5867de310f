`timescale 1ns/1ps

// Credit return of the switch tile around its own reset and its partners' resets, checked at the ports
module noc_tile_link_reset_check;

  import noc_pkg::*;

  localparam int ERROR_ADDRESS = 'h0A0;
  localparam int TRACE_CYCLES = 600;
  localparam int SETTLE_CYCLES = 30;

  // first owed credit, numbered among the cycles with both readies high
  localparam int AFTER_OWN_RESET = 2;
  localparam int AFTER_SENDER_RISE = 3;

  // We count cycles as the Interface does. Cycle t ends at a rising edge, and a signal in cycle t is the value that
  // edge samples. The bench changes the inputs and reads the outputs at the falling edge inside the cycle, so both
  // belong to cycle t. After a ready rises, the cycles in which P_in_ready and P_out_ready are both high are numbered
  // from 1, the first of them being the cycle of the rise.

  // Clock

  logic clk = 1'b1;

  always begin
    #0.417 clk = 1'b0;
    #0.416 clk = 1'b1;
  end

  // Tile under test

  logic rst_n = 1'b0;
  logic in_valid [4];
  logic [143:0] in_flit [4];
  logic in_ready [4];
  logic [1:0] in_credit [4];
  logic out_valid [4];
  logic [143:0] out_flit [4];
  logic out_ready [4];
  logic [1:0] out_credit [4];
  logic [4:0] west_in_token;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  noc_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .north_in_valid   (in_valid[NORTH]),
    .north_in_flit    (in_flit[NORTH]),
    .north_in_ready   (in_ready[NORTH]),
    .north_in_credit  (in_credit[NORTH]),
    .north_out_valid  (out_valid[NORTH]),
    .north_out_flit   (out_flit[NORTH]),
    .north_out_ready  (out_ready[NORTH]),
    .north_out_credit (out_credit[NORTH]),
    .south_in_valid   (in_valid[SOUTH]),
    .south_in_flit    (in_flit[SOUTH]),
    .south_in_ready   (in_ready[SOUTH]),
    .south_in_credit  (in_credit[SOUTH]),
    .south_out_valid  (out_valid[SOUTH]),
    .south_out_flit   (out_flit[SOUTH]),
    .south_out_ready  (out_ready[SOUTH]),
    .south_out_credit (out_credit[SOUTH]),
    .east_in_valid    (in_valid[EAST]),
    .east_in_flit     (in_flit[EAST]),
    .east_in_ready    (in_ready[EAST]),
    .east_in_credit   (in_credit[EAST]),
    .east_out_valid   (out_valid[EAST]),
    .east_out_flit    (out_flit[EAST]),
    .east_out_ready   (out_ready[EAST]),
    .east_out_credit  (out_credit[EAST]),
    .west_in_valid    (in_valid[WEST]),
    .west_in_flit     (in_flit[WEST]),
    .west_in_ready    (in_ready[WEST]),
    .west_in_credit   (in_credit[WEST]),
    .west_in_token    (west_in_token),
    .west_out_valid   (out_valid[WEST]),
    .west_out_flit    (out_flit[WEST]),
    .west_out_ready   (out_ready[WEST]),
    .west_out_credit  (out_credit[WEST]),
    .frame_start      (1'b0),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .tile_row         (7'd10),
    .tile_column      (4'd1),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Inputs for the next cycle, and what every cycle showed

  int cycle = -1;
  int errors = 0;
  bit trace = $test$plusargs("trace");
  logic next_rst_n = 1'b0;
  logic next_ready [4];
  logic next_valid [4];
  logic [143:0] next_flit [4];
  logic next_cfg_valid = 1'b0;

  bit rst_seen [TRACE_CYCLES];
  bit out_ready_seen [4][TRACE_CYCLES];
  bit in_ready_seen [4][TRACE_CYCLES];
  bit credit_seen [4][2][TRACE_CYCLES];
  logic [31:0] rdata_seen [TRACE_CYCLES];

  initial begin
    for (int port = 0; port < 4; port++) begin
      next_ready[port] = 1'b1;
      next_valid[port] = 1'b0;
      next_flit[port] = '0;
      in_valid[port] = 1'b0;
      in_flit[port] = '0;
      in_ready[port] = 1'b1;
      out_credit[port] = 2'b00;
    end
  end

  function automatic string port_name(int port);
    case (port)
      NORTH: return "north";
      SOUTH: return "south";
      EAST: return "east";
      default: return "west";
    endcase
  endfunction

  function automatic string channel_name(int channel);
    return channel == GT ? "gt" : "be";
  endfunction

  task automatic error(string message);
    errors++;
    if (errors <= 40) $display("ERROR %s", message);
  endtask

  // One cycle. Its inputs are applied and its outputs read at its falling edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle >= TRACE_CYCLES) begin
      $display("LINK RESET FAIL the trace is full at cycle %0d", cycle);
      $finish;
    end
    rst_n = next_rst_n;
    cfg_valid = next_cfg_valid;
    if (next_cfg_valid) begin
      cfg_write = 1'b0;
      cfg_addr = 10'(ERROR_ADDRESS);
    end
    for (int port = 0; port < 4; port++) begin
      in_ready[port] = next_ready[port];
      in_valid[port] = next_valid[port];
      in_flit[port] = next_flit[port];
    end
    rst_seen[cycle] = rst_n;
    rdata_seen[cycle] = cfg_rdata;
    for (int port = 0; port < 4; port++) begin
      out_ready_seen[port][cycle] = out_ready[port] === 1'b1;
      in_ready_seen[port][cycle] = in_ready[port];
      for (int channel = 0; channel < 2; channel++)
        credit_seen[port][channel][cycle] = in_credit[port][channel] === 1'b1;
    end
    if (trace)
      $display("TRACE %0d rst_n %b ready %b partner %b valid %b credit %b", cycle, rst_n,
               {out_ready[0], out_ready[1], out_ready[2], out_ready[3]},
               {in_ready[0], in_ready[1], in_ready[2], in_ready[3]},
               {in_valid[0], in_valid[1], in_valid[2], in_valid[3]},
               {in_credit[0], in_credit[1], in_credit[2], in_credit[3]});
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // Stimulus

  // Tile reset with the partners' readies as they are. Returns the last reset cycle, the first with rst_n high.
  task automatic own_reset(int low_cycles, output int last_reset_cycle);
    next_rst_n = 1'b0;
    steps(low_cycles);
    next_rst_n = 1'b1;
    last_reset_cycle = cycle + 1;
  endtask

  // A lone flit of a channel on one link in the next cycle
  task automatic flit_next_cycle(int port, int channel);
    next_valid[port] = 1'b1;
    next_flit[port] = {1'(channel), 143'($urandom)};
  endtask

  task automatic flits_done();
    for (int port = 0; port < 4; port++) next_valid[port] = 1'b0;
  endtask

  // Read of the error register, issued in the next cycle. Returns that cycle.
  task automatic read_errors(output int issue_cycle);
    next_cfg_valid = 1'b1;
    step();
    issue_cycle = cycle;
    next_cfg_valid = 1'b0;
  endtask

  // Checks on the recorded cycles

  function automatic bit both_ready(int port, int at);
    return out_ready_seen[port][at] && in_ready_seen[port][at];
  endfunction

  // The n-th cycle with both readies high, from the given cycle on
  function automatic int both_ready_cycle(int port, int from, int number);
    for (int at = from; at <= cycle; at++)
      if (both_ready(port, at)) begin
        number--;
        if (number == 0) return at;
      end
    return -1;
  endfunction

  // Ready follows rst_n of the cycle before, from the first reset cycle on
  task automatic check_ready_rule(int from, int to);
    for (int port = 0; port < 4; port++)
      for (int at = from + 1; at <= to; at++)
        if (out_ready_seen[port][at] != rst_seen[at - 1])
          error($sformatf("%s_out_ready is %0d in cycle %0d, one cycle after rst_n was %0d", port_name(port),
                          out_ready_seen[port][at], at, rst_seen[at - 1]));
  endtask

  // First ready rise of the tile's own ready (own) or of the sender's ready in a window
  function automatic int rise_cycle(int port, int from, int to, bit own);
    for (int at = from > 0 ? from : 1; at <= to; at++)
      if (own ? out_ready_seen[port][at] && !out_ready_seen[port][at - 1]
              : in_ready_seen[port][at] && !in_ready_seen[port][at - 1])
        return at;
    return -1;
  endfunction

  function automatic int fall_cycle(int port, int from, int to);
    for (int at = from > 0 ? from : 1; at <= to; at++)
      if (!in_ready_seen[port][at] && in_ready_seen[port][at - 1]) return at;
    return -1;
  endfunction

  // First credit of each channel in the window against the numbered both-ready cycle after the rise, and optionally
  // the total of BUFFER_DEPTH in the window. A credit line carries at most one credit per cycle by its width.
  task automatic check_return(string group, int port, int from, int to, bit own, bit whole);
    int rise;
    int expected_number;
    int expected_at;
    string ready_name = own ? "tile's own" : "sender's";
    rise = rise_cycle(port, from, to, own);
    expected_number = own ? AFTER_OWN_RESET : AFTER_SENDER_RISE;
    if (rise < 0) begin
      error($sformatf("%s %s: no rise of the %s ready in cycles %0d to %0d", group, port_name(port), ready_name,
                      from, to));
      return;
    end
    $display("FIGURE link_reset_%s_%s_rise_cycle %0d", group, port_name(port), rise);
    expected_at = both_ready_cycle(port, rise, expected_number);
    for (int channel = 0; channel < 2; channel++) begin
      int first = -1;
      int count = 0;
      for (int at = from; at <= to; at++)
        if (credit_seen[port][channel][at]) begin
          if (first < 0) first = at;
          count++;
        end
      if (first < 0) begin
        error($sformatf("%s %s %s: no credit in cycles %0d to %0d", group, port_name(port), channel_name(channel),
                        from, to));
        continue;
      end
      $display("FIGURE link_reset_%s_%s_%s_first_credit_number %0d", group, port_name(port), channel_name(channel),
               first - rise + 1);
      if (first != expected_at)
        error($sformatf("%s %s %s: first credit in cycle %0d (number %0d), the Interface says %0d (number %0d)",
                        group, port_name(port), channel_name(channel), first, first - rise + 1, expected_at,
                        expected_number));
      if (whole && count != BUFFER_DEPTH)
        error($sformatf("%s %s %s: %0d credits in cycles %0d to %0d, where the tile owes %0d", group,
                        port_name(port), channel_name(channel), count, from, to, BUFFER_DEPTH));
    end
  endtask

  // No credit in the cycle after the sender's ready falls
  task automatic check_quiet_after_fall(string group, int port, int fall);
    for (int channel = 0; channel < 2; channel++)
      if (credit_seen[port][channel][fall + 1])
        error($sformatf("%s %s %s: credit in cycle %0d, the cycle after the sender's ready fell", group,
                        port_name(port), channel_name(channel), fall + 1));
  endtask

  // The credit error bits after flits in the last reset cycle and in the first cycle after it
  task automatic check_reset_flits(string group, int issue_cycle, int last_reset_cycle, int ignored[2][2],
                                   int dropped[2][2]);
    logic [7:0] expected = '0;
    logic [7:0] seen;
    for (int k = 0; k < 2; k++) expected[2 * dropped[k][0] + dropped[k][1]] = 1'b1;
    seen = rdata_seen[issue_cycle + 2][7:0];
    $display("INFO %s error register 0x%03h, credit bits expected 0x%02h", group, rdata_seen[issue_cycle + 2],
             expected);
    for (int k = 0; k < 2; k++) begin
      if (seen[2 * ignored[k][0] + ignored[k][1]])
        error($sformatf("%s %s %s: a flit in cycle %0d, the last reset cycle, set its error bit", group,
                        port_name(ignored[k][0]), channel_name(ignored[k][1]), last_reset_cycle));
      if (!seen[2 * dropped[k][0] + dropped[k][1]])
        error($sformatf("%s %s %s: a flit without credit in cycle %0d left its error bit clear", group,
                        port_name(dropped[k][0]), channel_name(dropped[k][1]), last_reset_cycle + 1));
    end
    if (seen != expected)
      error($sformatf("%s: credit error bits 0x%02h, expected 0x%02h", group, seen, expected));
  endtask

  // Sequence

  // Tile reset with the senders' readies high. Flits arrive on two links in the last reset cycle, which the tile must
  // ignore as the partner-ready register reads low there, and on the other two in the first cycle after it, which
  // have no credit and must set their error bits.
  task automatic reset_with_flits(string group, int low_cycles, int ignored[2][2], int dropped[2][2]);
    int from = cycle + 1;
    int last_reset_cycle;
    int issue_cycle;
    own_reset(low_cycles, last_reset_cycle);
    for (int k = 0; k < 2; k++) flit_next_cycle(ignored[k][0], ignored[k][1]);
    step();
    flits_done();
    for (int k = 0; k < 2; k++) flit_next_cycle(dropped[k][0], dropped[k][1]);
    step();
    flits_done();
    steps(8);
    read_errors(issue_cycle);
    steps(SETTLE_CYCLES - 11);
    check_ready_rule(from, cycle);
    for (int port = 0; port < 4; port++) check_return(group, port, from, cycle, 1'b1, 1'b1);
    check_reset_flits(group, issue_cycle, last_reset_cycle, ignored, dropped);
  endtask

  // Senders' readies low for three cycles, north and south from the next cycle and east and west from the one after
  task automatic cut_return();
    next_ready[NORTH] = 1'b0;
    next_ready[SOUTH] = 1'b0;
    step();
    next_ready[EAST] = 1'b0;
    next_ready[WEST] = 1'b0;
    steps(2);
    next_ready[NORTH] = 1'b1;
    next_ready[SOUTH] = 1'b1;
    step();
    next_ready[EAST] = 1'b1;
    next_ready[WEST] = 1'b1;
    steps(SETTLE_CYCLES);
  endtask

  // The return up to the cut, the cycle after the cut, and the return after the senders' rise. The cycle of the fall
  // itself is not checked, because the Interface rules only from the cycle after it.
  task automatic check_cut(string group, int from, bit own);
    for (int port = 0; port < 4; port++) begin
      int fall = fall_cycle(port, from + 1, cycle);
      check_return(group, port, from, fall - 1, own, 1'b0);
      check_quiet_after_fall(group, port, fall);
      check_return({group, "_restart"}, port, fall + 1, cycle, 1'b0, 1'b1);
    end
  endtask

  initial begin
    int from;
    int fall;
    int last_reset_cycle;

    // Power-on reset of six cycles
    reset_with_flits("power_on", 6, '{'{NORTH, GT}, '{EAST, BE}}, '{'{SOUTH, GT}, '{WEST, BE}});

    // Sender resets of 3 to 6 cycles with the tile idle
    from = cycle + 1;
    for (int port = 0; port < 4; port++) next_ready[port] = 1'b0;
    steps(2);
    for (int port = 0; port < 4; port++) begin
      step();
      next_ready[port] = 1'b1;
    end
    steps(SETTLE_CYCLES);
    for (int port = 0; port < 4; port++) begin
      fall = fall_cycle(port, from, cycle);
      check_quiet_after_fall("sender_reset", port, fall);
      check_return("sender_reset", port, from, cycle, 1'b0, 1'b1);
    end

    // Tile reset of the shortest length, with the flits on the links the other way round
    reset_with_flits("short_reset", 3, '{'{SOUTH, GT}, '{WEST, BE}}, '{'{NORTH, GT}, '{EAST, BE}});

    // Tile reset whose credit return the senders cut, north and south two cycles after the tile's ready rises
    from = cycle + 1;
    own_reset(3, last_reset_cycle);
    steps(3);
    cut_return();
    check_ready_rule(from, cycle);
    check_cut("cut_reset", from, 1'b1);

    // Sender reset of four cycles whose credit return the senders cut again, north and south three cycles after
    // their readies rise
    from = cycle + 1;
    for (int port = 0; port < 4; port++) next_ready[port] = 1'b0;
    steps(4);
    for (int port = 0; port < 4; port++) next_ready[port] = 1'b1;
    steps(3);
    cut_return();
    check_cut("cut_sender", from, 1'b0);

    if (errors == 0) $display("LINK RESET PASS %0d cycles", cycle + 1);
    else $display("LINK RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
