`timescale 1ns/1ps

// Self-checking testbench of the switch cluster
module noc_cluster_tb;
  import cluster_bench_pkg::*;

  localparam real WATCHDOG_NS = 90000.0;
  localparam int BE_OFF = 0;
  localparam int BE_FIXED = 1;
  localparam int BE_RANDOM = 2;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_CONNECTIONS = 8;
  localparam int LAST_CYCLE = 1000;

  // A queue method on an array element runs through a stale temporary in Verilator 5.046 when the array size is not
  // a power of two, so every array of queues is padded to one
  localparam int QUEUE_LINKS = 32;
  localparam int QUEUE_PATHS = 1024;

  // The link outputs are low from the third clk edge after core_rst_n falls, which the fourth edge samples
  localparam int RESET_OUTPUT_EDGES = 4;

  // The readies rise this many clk edges after core_rst_n is released, counting the edge that ends the cycle of the
  // release as the first. In test mode the bypassed reset synchronizer makes it two fewer.
  localparam int READY_RELEASE_EDGES = 6;
  localparam int TEST_MODE_RELEASE_EDGES = READY_RELEASE_EDGES - 2;

  // A partner whose ready falls in cycle L loses the flits on the link in L and L+1, and the tile discards those it
  // granted in L-1 and L
  localparam int DROP_LOSS_LIMIT = 4;

  // fclk cycles of an OKAY access with its address phase, after an idle cycle or an ERROR and with the address phase
  // in the last cycle of an OKAY access. At the rated clocks they do not depend on the phase of fclk against clk. A clk
  // period above a third of fclk's adds one cycle at some phases.
  localparam int ACCESS_SHORTEST [2] = '{9, 10};
  localparam int ACCESS_LONGEST [2] = '{9, 10};

  // A core reset ends an access that waits out the hold after a fabric reset by the fifth fclk edge after it falls: two
  // edges through the flops behind the cleared core_ready synchronizer, one that starts the ERROR response, and two
  // that end its cycles
  localparam int HELD_ERROR_EDGES = 5;

  // Before that the slave's view of core_ready is not yet valid. A low core_ready then ends the access by the eighth
  // fclk edge after the fabric reset release: three through the reset synchronizer and its register, two that refill
  // the retimed flops, and three for the ERROR response.
  localparam int VALID_ERROR_EDGES = 8;

  // Data-phase cycles of the ERROR response to an access sampled at the first, second and third fclk edge after a
  // core reset pulse that falls between two edges. Later the answer depends on the phase of the two clocks.
  localparam int PULSE_ERROR_CYCLES [3] = '{4, 3, 3};

  // run settings
  string test_name;
  real   period_ns;
  real   fabric_period_ns;
  real   fabric_phase_ns;
  int    row;
  int    column;
  int    other_column;

  // clocks, resets and straps
  logic         clk;
  logic         fclk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [6:0]   cluster_row;
  logic [3:0]   cluster_column;
  logic         frame_start;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // column links
  logic         col_north_in_valid;
  logic [143:0] col_north_in_flit;
  logic         col_north_in_ready;
  logic [1:0]   col_north_in_credit;
  logic         col_north_out_valid;
  logic [143:0] col_north_out_flit;
  logic         col_north_out_ready;
  logic [1:0]   col_north_out_credit;
  logic         col_south_in_valid;
  logic [143:0] col_south_in_flit;
  logic         col_south_in_ready;
  logic [1:0]   col_south_in_credit;
  logic         col_south_out_valid;
  logic [143:0] col_south_out_flit;
  logic         col_south_out_ready;
  logic [1:0]   col_south_out_credit;

  // cross links
  logic [7:0]    cross_in_valid;
  logic [1151:0] cross_in_flit;
  logic [7:0]    cross_in_ready;
  logic [15:0]   cross_in_credit;
  logic [7:0]    cross_out_valid;
  logic [1151:0] cross_out_flit;
  logic [7:0]    cross_out_ready;
  logic [15:0]   cross_out_credit;

  // endpoint links
  logic [7:0]    endpoint_in_valid;
  logic [1151:0] endpoint_in_flit;
  logic [7:0]    endpoint_in_ready;
  logic [15:0]   endpoint_in_credit;
  logic [39:0]   endpoint_in_token;
  logic [7:0]    endpoint_out_valid;
  logic [1151:0] endpoint_out_flit;
  logic [7:0]    endpoint_out_ready;
  logic [15:0]   endpoint_out_credit;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_address_phase;
  logic        ahb_data_phase;
  int          ahb_data_cycles;
  int unsigned fclk_cycle;

  // links by number: endpoints 0 to 7, cross links 8 to 15, column north 16, column south 17
  logic         link_in_valid [LINKS];
  logic [143:0] link_in_flit [LINKS];
  logic         link_in_ready [LINKS];
  logic [1:0]   link_in_credit [LINKS];
  logic         link_out_valid [LINKS];
  logic [143:0] link_out_flit [LINKS];
  logic         link_out_ready [LINKS];
  logic [1:0]   link_out_credit [LINKS];
  logic [4:0]   link_token [COPIES];

  noc_cluster dut (
    .col_north_in_valid   (col_north_in_valid),
    .col_north_in_flit    (col_north_in_flit),
    .col_north_in_ready   (col_north_in_ready),
    .col_north_in_credit  (col_north_in_credit),
    .col_north_out_valid  (col_north_out_valid),
    .col_north_out_flit   (col_north_out_flit),
    .col_north_out_ready  (col_north_out_ready),
    .col_north_out_credit (col_north_out_credit),
    .col_south_in_valid   (col_south_in_valid),
    .col_south_in_flit    (col_south_in_flit),
    .col_south_in_ready   (col_south_in_ready),
    .col_south_in_credit  (col_south_in_credit),
    .col_south_out_valid  (col_south_out_valid),
    .col_south_out_flit   (col_south_out_flit),
    .col_south_out_ready  (col_south_out_ready),
    .col_south_out_credit (col_south_out_credit),
    .cross_in_valid       (cross_in_valid),
    .cross_in_flit        (cross_in_flit),
    .cross_in_ready       (cross_in_ready),
    .cross_in_credit      (cross_in_credit),
    .cross_out_valid      (cross_out_valid),
    .cross_out_flit       (cross_out_flit),
    .cross_out_ready      (cross_out_ready),
    .cross_out_credit     (cross_out_credit),
    .endpoint_in_valid    (endpoint_in_valid),
    .endpoint_in_flit     (endpoint_in_flit),
    .endpoint_in_ready    (endpoint_in_ready),
    .endpoint_in_credit   (endpoint_in_credit),
    .endpoint_in_token    (endpoint_in_token),
    .endpoint_out_valid   (endpoint_out_valid),
    .endpoint_out_flit    (endpoint_out_flit),
    .endpoint_out_ready   (endpoint_out_ready),
    .endpoint_out_credit  (endpoint_out_credit),
    .frame_start          (frame_start),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .cluster_row          (cluster_row),
    .cluster_column       (cluster_column),
    .clk                  (clk),
    .fclk                 (fclk),
    .core_rst_n           (core_rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // The bench is the only AHB master and the cluster the only slave
  assign ahb_hready = ahb_hreadyout;

  cluster_ahb_master u_ahb (
    .fclk          (fclk),
    .fabric_rst_n  (fabric_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hburst        (ahb_hburst),
    .hprot         (ahb_hprot),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .address_phase (ahb_address_phase),
    .data_phase    (ahb_data_phase),
    .data_cycles   (ahb_data_cycles),
    .fclk_cycle    (fclk_cycle)
  );

  // link vectors by copy
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    assign endpoint_in_valid[k] = link_in_valid[k];
    assign endpoint_in_flit[144*k +: 144] = link_in_flit[k];
    assign endpoint_in_ready[k] = link_in_ready[k];
    assign link_in_credit[k] = endpoint_in_credit[2*k +: 2];
    assign link_token[k] = endpoint_in_token[5*k +: 5];
    assign link_out_valid[k] = endpoint_out_valid[k];
    assign link_out_flit[k] = endpoint_out_flit[144*k +: 144];
    assign link_out_ready[k] = endpoint_out_ready[k];
    assign endpoint_out_credit[2*k +: 2] = link_out_credit[k];

    assign cross_in_valid[k] = link_in_valid[CROSS_BASE + k];
    assign cross_in_flit[144*k +: 144] = link_in_flit[CROSS_BASE + k];
    assign cross_in_ready[k] = link_in_ready[CROSS_BASE + k];
    assign link_in_credit[CROSS_BASE + k] = cross_in_credit[2*k +: 2];
    assign link_out_valid[CROSS_BASE + k] = cross_out_valid[k];
    assign link_out_flit[CROSS_BASE + k] = cross_out_flit[144*k +: 144];
    assign link_out_ready[CROSS_BASE + k] = cross_out_ready[k];
    assign cross_out_credit[2*k +: 2] = link_out_credit[CROSS_BASE + k];
  end

  assign col_north_in_valid = link_in_valid[NORTH_LINK];
  assign col_north_in_flit = link_in_flit[NORTH_LINK];
  assign col_north_in_ready = link_in_ready[NORTH_LINK];
  assign link_in_credit[NORTH_LINK] = col_north_in_credit;
  assign link_out_valid[NORTH_LINK] = col_north_out_valid;
  assign link_out_flit[NORTH_LINK] = col_north_out_flit;
  assign link_out_ready[NORTH_LINK] = col_north_out_ready;
  assign col_north_out_credit = link_out_credit[NORTH_LINK];

  assign col_south_in_valid = link_in_valid[SOUTH_LINK];
  assign col_south_in_flit = link_in_flit[SOUTH_LINK];
  assign col_south_in_ready = link_in_ready[SOUTH_LINK];
  assign link_in_credit[SOUTH_LINK] = col_south_in_credit;
  assign link_out_valid[SOUTH_LINK] = col_south_out_valid;
  assign link_out_flit[SOUTH_LINK] = col_south_out_flit;
  assign link_out_ready[SOUTH_LINK] = col_south_out_ready;
  assign col_south_out_credit = link_out_credit[SOUTH_LINK];

  // Link partners, flit scoreboard and measurements, all in the clk domain

  int unsigned  cycle;
  int           core_reset_edges;
  int           reset_output_edges;
  logic         reset_watch;
  logic         outputs_active;
  logic         core_steady;
  int unsigned  release_cycle;
  logic         release_pending;
  logic         readies_high;
  int           ready_rise_edges;
  int           release_edges;

  // partner state
  int           send_credit [LINKS][2];
  int           held_tokens [COPIES][CONNECTIONS];
  int           bucket_depth [COPIES][CONNECTIONS];
  int           bucket_rate [COPIES][CONNECTIONS];
  int           given_credit [LINKS][2];
  int           owed_credit [LINKS][2];
  int unsigned  credit_due [QUEUE_LINKS][2][$];
  int           credit_latency;
  int           credit_jitter;
  logic         ready_history [LINKS][2];
  logic         partner_up [LINKS];
  int unsigned  both_ready_since [LINKS];
  int           credits_since_ready [LINKS][2];
  logic         next_valid [LINKS];
  logic [143:0] next_flit [LINKS];
  logic [1:0]   next_credit [LINKS];

  // traffic
  int           be_mode [LINKS];
  int           be_percent [LINKS];
  int           be_row [LINKS];
  int           be_column [LINKS];
  logic         gt_valid [LINKS][SLOTS];
  int           gt_row [LINKS][SLOTS];
  int           gt_column [LINKS][SLOTS];
  logic         gt_enable;
  int           gt_missed;
  logic [143:0] directed [QUEUE_LINKS][$];
  logic [143:0] tokenless [QUEUE_LINKS][$];
  logic [143:0] creditless [QUEUE_LINKS][$];
  logic         credit_hold [LINKS];
  int           tokens_received [COPIES][CONNECTIONS];
  logic         first_pending [LINKS];
  int           first_sent;
  int           first_delivered;

  // frame alignment
  logic         frame_request;
  logic         frame_known;
  int unsigned  frame_zero;
  int unsigned  frame_zeros [$];

  // scoreboard
  flit_record_t expected [QUEUE_PATHS][$];
  int           outstanding;
  int           sent_total;
  int           delivered_total;
  logic         latency_exact_all;
  logic         latency_exact_gt;
  int           one_tile_latency;
  logic         slot_check;
  int           slot_owned_at_sink [LINKS];
  int unsigned  loss_until [LINKS];
  int           lost_flits [LINKS];

  // tile output measurement of the workload
  logic         measure_on;
  int unsigned  measure_start;
  int           measure_length;
  int           measure_source [COPIES][4];
  int           measure_sink [COPIES][4];
  int           measure_delay [COPIES][4];
  logic [31:0]  measure_owned [COPIES][4];
  int           measure_count [COPIES][4];
  int           measure_gt [COPIES][4][MAX_FRAMES];

  // guaranteed connections
  int           connection_count;
  int           connection_source [MAX_CONNECTIONS];
  int           connection_sink [MAX_CONNECTIONS];
  int           connection_slots [MAX_CONNECTIONS];
  int           connection_tiles [MAX_CONNECTIONS];
  logic         connection_on;
  int unsigned  connection_frame_first;
  int           connection_frames;
  int           connection_flits [MAX_CONNECTIONS][MAX_FRAMES];
  int           connection_latency [MAX_CONNECTIONS];

  // output counts of the rate check
  logic         sink_count_on;
  int unsigned  sink_count_start;
  int unsigned  sink_count_end;
  int           sink_count [LINKS];

  // clk cycle at recent fclk edges, by the AHB master's fclk count
  int unsigned  cycle_at_fclk [64];

  initial begin
    cycle = 0;
    core_reset_edges = 0;
    reset_output_edges = 0;
    reset_watch = 1'b0;
    core_steady = 1'b0;
    release_cycle = 0;
    release_pending = 1'b0;
    readies_high = 1'b0;
    ready_rise_edges = -1;
    release_edges = READY_RELEASE_EDGES;
    credit_latency = 3;
    credit_jitter = 0;
    gt_enable = 1'b0;
    gt_missed = 0;
    first_sent = 0;
    first_delivered = 0;
    frame_request = 1'b0;
    frame_known = 1'b0;
    frame_zero = 0;
    outstanding = 0;
    sent_total = 0;
    delivered_total = 0;
    latency_exact_all = 1'b0;
    latency_exact_gt = 1'b0;
    one_tile_latency = 0;
    slot_check = 1'b0;
    measure_on = 1'b0;
    measure_start = 0;
    measure_length = 0;
    connection_count = 0;
    connection_on = 1'b0;
    connection_frame_first = 0;
    connection_frames = 0;
    sink_count_on = 1'b0;
    sink_count_start = 0;
    sink_count_end = 0;
    frame_start = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      link_in_valid[link] = 1'b0;
      link_in_flit[link] = '0;
      link_in_ready[link] = 1'b0;
      partner_up[link] = 1'b0;
      link_out_credit[link] = 2'b00;
      next_valid[link] = 1'b0;
      next_flit[link] = '0;
      next_credit[link] = 2'b00;
      be_mode[link] = BE_OFF;
      be_percent[link] = 100;
      be_row[link] = 0;
      be_column[link] = 0;
      first_pending[link] = 1'b0;
      ready_history[link][0] = 1'b0;
      ready_history[link][1] = 1'b0;
      loss_until[link] = 0;
      lost_flits[link] = 0;
      credit_hold[link] = 1'b0;
      both_ready_since[link] = 0;
      credits_since_ready[link][0] = 0;
      credits_since_ready[link][1] = 0;
      slot_owned_at_sink[link] = -1;
      sink_count[link] = 0;
      for (int channel = 0; channel < 2; channel++) begin
        send_credit[link][channel] = 0;
        given_credit[link][channel] = 0;
        owed_credit[link][channel] = DEPTH;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        gt_valid[link][slot] = 1'b0;
        gt_row[link][slot] = 0;
        gt_column[link][slot] = 0;
      end
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int connection = 0; connection < CONNECTIONS; connection++) begin
        held_tokens[copy][connection] = 0;
        bucket_depth[copy][connection] = 4;
        bucket_rate[copy][connection] = 256;
        tokens_received[copy][connection] = 0;
      end
      for (int port = 0; port < 4; port++) begin
        measure_source[copy][port] = -1;
        measure_sink[copy][port] = -1;
        measure_delay[copy][port] = 0;
        measure_owned[copy][port] = '0;
        measure_count[copy][port] = 0;
        for (int frame = 0; frame < MAX_FRAMES; frame++)
          measure_gt[copy][port][frame] = 0;
      end
    end
    for (int index = 0; index < MAX_CONNECTIONS; index++) begin
      connection_source[index] = -1;
      connection_sink[index] = -1;
      connection_slots[index] = 0;
      connection_tiles[index] = 0;
      connection_latency[index] = 0;
      for (int frame = 0; frame < MAX_FRAMES; frame++)
        connection_flits[index][frame] = 0;
    end
  end

  function automatic int slot_at(input int unsigned at);
    int unsigned zero;
    zero = 0;
    foreach (frame_zeros[index])
      if (frame_zeros[index] <= at && frame_zeros[index] > zero)
        zero = frame_zeros[index];
    return int'((at - zero) % SLOTS);
  endfunction

  function automatic logic [143:0] junk_flit();
    return {16'($urandom), random_payload()};
  endfunction

  // A legal destination for random best-effort traffic from a link
  task automatic random_destination(input int link, output int destination_row, output int destination_column);
    int lowest;
    int highest;
    lowest = row > 0 ? row - 1 : 0;
    highest = row + COPIES < 47 ? row + COPIES : 47;
    destination_column = $urandom_range(1, 0) != 0 ? column : other_column;
    if (link < CROSS_BASE) begin
      do begin
        destination_row = $urandom_range(highest, lowest);
        destination_column = $urandom_range(1, 0) != 0 ? column : other_column;
      end while (destination_row == row + link && destination_column == column);
    end else if (link < NORTH_LINK) begin
      destination_row = row + link - CROSS_BASE;
      destination_column = column;
    end else if (link == NORTH_LINK) begin
      destination_row = $urandom_range(highest, row);
    end else begin
      destination_row = $urandom_range(row + COPIES - 1, lowest);
    end
  endtask

  // Spend a token of some connection the bridge holds
  task automatic take_token(input int link, output int connection);
    int start;
    connection = $urandom_range(CONNECTIONS - 1, 0);
    if (link >= COPIES)
      return;
    start = connection;
    for (int step = 0; step < CONNECTIONS; step++) begin
      connection = (start + step) % CONNECTIONS;
      if (held_tokens[link][connection] > 0) begin
        held_tokens[link][connection]--;
        return;
      end
    end
  endtask

  function automatic logic token_available(input int link);
    if (link >= COPIES)
      return 1'b1;
    for (int connection = 0; connection < CONNECTIONS; connection++)
      if (held_tokens[link][connection] > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic diagnose(input int sink, input logic [143:0] flit);
    for (int index = 0; index < LINKS * LINKS * 2; index++)
      foreach (expected[index][position])
        if (expected[index][position].flit == flit) begin
          if ((index / 2) % LINKS != sink)
            fail($sformatf("cycle %0d: a flit from %s left by %s, but its route names %s", cycle, link_name(index / 2 / LINKS),
                           link_name(sink), link_name((index / 2) % LINKS)));
          fail($sformatf("cycle %0d: a flit from %s at %s overtook %0d earlier flits of its channel and path", cycle,
                         link_name(index / 2 / LINKS), link_name(sink), position));
        end
    fail($sformatf("cycle %0d: %s delivered a flit that was never sent or is delivered twice (route %0d/%0d, channel %0d)",
                   cycle, link_name(sink), flit[134:128], flit[138:135], flit[143]));
  endtask

  function automatic int first_allocation(input int unsigned earliest, input int slot);
    for (int unsigned at = earliest; at < earliest + 2 * SLOTS; at++)
      if (slot_at(at) == slot)
        return int'(at);
    return -1;
  endfunction

  task automatic measure_flit(input int source, input int sink, input int channel);
    int unsigned allocation;
    int          slot;
    int          frame;
    for (int copy = 0; copy < COPIES; copy++)
      for (int port = 0; port < 4; port++)
        if (measure_source[copy][port] == source && measure_sink[copy][port] == sink) begin
          allocation = cycle - measure_delay[copy][port];
          if (allocation >= measure_start && allocation < measure_start + measure_length) begin
            measure_count[copy][port]++;
            if (channel == GT) begin
              slot = slot_at(allocation);
              frame = int'((allocation - measure_start) / SLOTS);
              if (measure_owned[copy][port][slot])
                measure_gt[copy][port][frame]++;
              else if (measure_delay[copy][port] == HOP_CYCLES)
                fail($sformatf("cycle %0d: GT flit left tile %0d output %0d in slot %0d, which its input does not own",
                               cycle, copy, port, slot));
            end
          end
        end
  endtask

  function automatic void count_lost(input int index, input int sink);
    void'(expected[index].pop_front());
    outstanding--;
    lost_flits[sink]++;
  endfunction

  // Find the path of a flit that is not at the head of its queue, where every flit ahead of it was sent before the
  // loss window of the link closed, and count those as lost
  function automatic int skip_lost(input int sink, input logic [143:0] flit);
    int index;
    for (int candidate = 0; candidate < LINKS; candidate++) begin
      index = (candidate * LINKS + sink) * 2 + flit[143];
      foreach (expected[index][position]) begin
        if (expected[index][position].cycle >= loss_until[sink] && expected[index][position].flit != flit)
          break;
        if (expected[index][position].flit == flit) begin
          for (int count = 0; count < position; count++)
            count_lost(index, sink);
          return candidate;
        end
      end
    end
    return -1;
  endfunction

  // A flit that reaches a partner in reset is lost
  task automatic lose(input int sink, input logic [143:0] flit);
    int source;
    source = skip_lost(sink, flit);
    if (source < 0) begin
      diagnose(sink, flit);
      return;
    end
    count_lost((source * LINKS + sink) * 2 + flit[143], sink);
  endtask

  // Flits that a partner's reset may have cost and that have not arrived by now are lost
  task automatic purge_lost();
    int sink;
    for (int index = 0; index < LINKS * LINKS * 2; index++) begin
      sink = (index / 2) % LINKS;
      while (expected[index].size() != 0 && expected[index][0].cycle < loss_until[sink])
        count_lost(index, sink);
    end
    for (int link = 0; link < LINKS; link++)
      loss_until[link] = 0;
  endtask

  // Check one delivered flit against the heads of every path ending at this link
  task automatic deliver(input int sink, input logic [143:0] flit);
    int           channel;
    int           source;
    int           index;
    int           latency;
    int           frame;
    int           planned_exit;
    flit_record_t record;
    channel = flit[143];
    source = -1;
    for (int candidate = 0; candidate < LINKS; candidate++) begin
      index = (candidate * LINKS + sink) * 2 + channel;
      if (expected[index].size() != 0 && expected[index][0].flit == flit) begin
        source = candidate;
        break;
      end
    end
    if (source < 0)
      source = skip_lost(sink, flit);
    if (source < 0) begin
      diagnose(sink, flit);
      return;
    end
    index = (source * LINKS + sink) * 2 + channel;
    record = expected[index].pop_front();
    outstanding--;
    delivered_total++;
    latency = int'(cycle - record.cycle);

    if ((latency_exact_all || (latency_exact_gt && channel == GT)) && latency != HOP_CYCLES * record.tiles + 1)
      fail($sformatf("cycle %0d: %s flit from %s to %s took %0d cycles through %0d tiles, expected %0d", cycle,
                     channel == GT ? "GT" : "BE", link_name(source), link_name(sink), latency, record.tiles,
                     HOP_CYCLES * record.tiles + 1));
    if (record.tiles == 1 && (latency_exact_all || (latency_exact_gt && channel == GT)) && latency > one_tile_latency)
      one_tile_latency = latency;
    if (record.first)
      first_delivered++;

    if (slot_check && channel == GT && slot_owned_at_sink[sink] >= 0) begin
      planned_exit = first_allocation(record.cycle + 1, slot_owned_at_sink[sink]) + HOP_CYCLES;
      if (cycle != planned_exit)
        fail($sformatf("cycle %0d: GT flit sent in cycle %0d left %s, expected in cycle %0d from its owned slot %0d", cycle,
                       record.cycle, link_name(sink), planned_exit, slot_owned_at_sink[sink]));
    end

    if (measure_on)
      measure_flit(source, sink, channel);

    if (connection_on && channel == GT)
      for (int connection = 0; connection < connection_count; connection++)
        if (connection_source[connection] == source && connection_sink[connection] == sink) begin
          frame = int'((record.cycle + 1 - frame_zero) / SLOTS) - int'(connection_frame_first);
          if (record.cycle + 1 >= frame_zero && frame >= 0 && frame < connection_frames)
            connection_flits[connection][frame]++;
          if (latency > connection_latency[connection])
            connection_latency[connection] = latency;
        end

    if (sink_count_on && cycle >= sink_count_start && cycle < sink_count_end)
      sink_count[sink]++;
  endtask

  // What a partner sees in this cycle: credits, tokens and flits from the cluster
  task automatic sample_link(input int link);
    logic         cluster_ready;
    logic         own_ready;
    logic [1:0]   credit;
    logic [4:0]   token;
    int           channel;
    int           connection;
    cluster_ready = link_out_ready[link];
    own_ready = link_in_ready[link];
    credit = link_in_credit[link];
    token = link < COPIES ? link_token[link] : 5'd0;

    // no output is judged before the power-on reset has acted
    if (!reset_watch)
      return;

    if (cluster_ready || link_out_valid[link] || credit != 0 || token[4])
      outputs_active = 1'b1;
    if (core_reset_edges >= RESET_OUTPUT_EDGES && outputs_active)
      fail($sformatf("cycle %0d: %s shows ready, valid, credit or token %0d cycles into a core reset", cycle,
                     link_name(link), core_reset_edges));
    if (core_steady && !cluster_ready)
      fail($sformatf("cycle %0d: %s ready fell while only the fabric was reset", cycle, link_name(link)));
    if (!cluster_ready && (link_out_valid[link] || credit != 0 || token[4]))
      fail($sformatf("cycle %0d: %s shows valid, credit or token while its ready is low", cycle, link_name(link)));

    // The tile acts on the partner's ready one cycle late and its answer passes the top's register, so a credit or
    // token at the port needs the ready of two cycles before
    if (!ready_history[link][1] && (credit != 0 || token[4]))
      fail($sformatf("cycle %0d: %s returns a credit or token two cycles after the partner's ready was low", cycle,
                     link_name(link)));

    // sender side
    if (!cluster_ready || !own_ready) begin
      send_credit[link][GT] = 0;
      send_credit[link][BE] = 0;
      both_ready_since[link] = cycle + 1;
      credits_since_ready[link][GT] = 0;
      credits_since_ready[link][BE] = 0;
      if (link < COPIES)
        for (int index = 0; index < CONNECTIONS; index++)
          held_tokens[link][index] = 0;
    end else begin
      for (channel = 0; channel < 2; channel++)
        if (credit[channel]) begin
          send_credit[link][channel]++;
          credits_since_ready[link][channel]++;
          if (send_credit[link][channel] > DEPTH)
            fail($sformatf("cycle %0d: %s returned more than %0d credits of channel %0d, %0d since both readies are high (cycle %0d)",
                           cycle, link_name(link), DEPTH, channel, credits_since_ready[link][channel],
                           both_ready_since[link]));
        end
      if (token[4]) begin
        connection = token[3:0];
        held_tokens[link][connection]++;
        tokens_received[link][connection]++;
        if (held_tokens[link][connection] > bucket_depth[link][connection])
          fail($sformatf("cycle %0d: %s handed out token %0d of connection %0d, deeper than its bucket", cycle,
                         link_name(link), held_tokens[link][connection], connection));
      end
    end

    // receiver side, where a partner in reset loses what arrives
    if (link_out_valid[link] && !own_ready) begin
      if (!ready_history[link][1])
        fail($sformatf("cycle %0d: %s delivered a flit two cycles after the partner's ready was low", cycle,
                       link_name(link)));
      lose(link, link_out_flit[link]);
    end else if (link_out_valid[link]) begin
      channel = link_out_flit[link][143];
      if (given_credit[link][channel] == 0)
        fail($sformatf("cycle %0d: %s delivered a flit of channel %0d without a credit", cycle, link_name(link), channel));
      given_credit[link][channel]--;
      credit_due[link][channel].push_back(cycle + credit_latency + (credit_jitter > 0 ? $urandom_range(credit_jitter, 0) : 0));
      deliver(link, link_out_flit[link]);
    end
    ready_history[link][1] = ready_history[link][0];
    ready_history[link][0] = own_ready;
  endtask

  // Credits the partner returns in the next cycle, never in a cycle in which its own ready is low
  task automatic plan_credit(input int link);
    next_credit[link] = 2'b00;
    for (int channel = 0; channel < 2; channel++) begin
      if (!link_out_ready[link] || !link_in_ready[link] || !partner_up[link]) begin
        given_credit[link][channel] = 0;
        owed_credit[link][channel] = DEPTH;
        credit_due[link][channel].delete();
      end else begin
        for (int index = credit_due[link][channel].size() - 1; index >= 0; index--)
          if (credit_due[link][channel][index] <= cycle + 1) begin
            owed_credit[link][channel]++;
            credit_due[link][channel].delete(index);
          end
        if (owed_credit[link][channel] > 0 && !credit_hold[link]) begin
          owed_credit[link][channel]--;
          given_credit[link][channel]++;
          next_credit[link][channel] = 1'b1;
        end
      end
    end
  endtask

  // The flit the partner sends in the next cycle
  task automatic plan_flit(input int link);
    logic [143:0] flit;
    logic         send;
    int           channel;
    int           connection;
    int           slot;
    int           destination_row;
    int           destination_column;
    int           sink;
    int           tiles;
    flit_record_t record;
    send = 1'b0;
    flit = junk_flit();

    if (!partner_up[link]) begin
      next_valid[link] = 1'b0;
      next_flit[link] = flit;
      return;
    end
    if (link_out_ready[link] && link_in_ready[link] && creditless[link].size() != 0) begin
      flit = creditless[link].pop_front();
      next_valid[link] = 1'b1;
      next_flit[link] = flit;
      return;
    end
    if (link_out_ready[link] && link_in_ready[link] && tokenless[link].size() != 0) begin
      channel = tokenless[link][0][143];
      if (send_credit[link][channel] > 0) begin
        flit = tokenless[link].pop_front();
        send_credit[link][channel]--;
        next_valid[link] = 1'b1;
        next_flit[link] = flit;
        return;
      end
    end

    if (link_out_ready[link] && link_in_ready[link]) begin
      if (directed[link].size() != 0) begin
        channel = directed[link][0][143];
        if (send_credit[link][channel] > 0 && token_available(link)) begin
          take_token(link, connection);
          flit = directed[link].pop_front();
          if (link < COPIES)
            flit[142:139] = connection[3:0];
          send = 1'b1;
        end
      end else begin
        slot = frame_known && cycle + 2 >= frame_zero ? slot_at(cycle + 2) : -1;
        if (gt_enable && slot >= 0 && gt_valid[link][slot]) begin
          if (send_credit[link][GT] > 0 && token_available(link)) begin
            take_token(link, connection);
            flit = make_flit(GT, connection, gt_row[link][slot], gt_column[link][slot], random_payload());
            send = 1'b1;
          end else begin
            gt_missed++;
          end
        end
        if (!send && be_mode[link] != BE_OFF && send_credit[link][BE] > 0 && token_available(link) &&
            (be_percent[link] >= 100 || $urandom_range(99, 0) < be_percent[link])) begin
          if (be_mode[link] == BE_FIXED) begin
            destination_row = be_row[link];
            destination_column = be_column[link];
          end else begin
            random_destination(link, destination_row, destination_column);
          end
          take_token(link, connection);
          flit = make_flit(BE, connection, destination_row, destination_column, random_payload());
          send = 1'b1;
        end
      end
    end

    if (send) begin
      channel = flit[143];
      send_credit[link][channel]--;
      sink = exit_link(link, flit[134:128], flit[138:135], row, column, tiles);
      record.flit = flit;
      record.cycle = cycle + 1;
      record.tiles = 8'(tiles);
      record.first = first_pending[link];
      if (first_pending[link])
        first_sent++;
      first_pending[link] = 1'b0;
      expected[(link * LINKS + sink) * 2 + channel].push_back(record);
      outstanding++;
      sent_total++;
    end
    next_valid[link] = send;
    next_flit[link] = flit;
  endtask

  // Every tile leaves reset in the same cycle, a fixed number of edges after the release
  task automatic watch_readies();
    logic all_high;
    logic any_high;
    all_high = 1'b1;
    any_high = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      all_high &= link_out_ready[link];
      any_high |= link_out_ready[link];
    end
    if (!reset_watch)
      return;
    if (any_high && !all_high)
      fail($sformatf("cycle %0d: some of the cluster's link readies are high and some low", cycle));
    if (all_high && !readies_high) begin
      if (!release_pending)
        fail($sformatf("cycle %0d: the cluster's readies rose with no core reset release", cycle));
      ready_rise_edges = int'(cycle - release_cycle);
      if (ready_rise_edges != release_edges)
        fail($sformatf("cycle %0d: the readies rose %0d clk edges after core_rst_n was released, expected %0d", cycle,
                       ready_rise_edges, release_edges));
      release_pending = 1'b0;
    end
    if (release_pending && core_rst_n && cycle - release_cycle > release_edges)
      fail($sformatf("cycle %0d: the readies are still low %0d clk edges after core_rst_n was released", cycle,
                     cycle - release_cycle));
    readies_high = all_high;
  endtask

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
    release_pending = 1'b1;
  end

  always @(negedge core_rst_n)
    release_pending = 1'b0;

  always @(posedge fclk)
    cycle_at_fclk[u_ahb.fclk_cycle % 64] = cycle;

  always @(posedge clk) begin : link_engine
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    outputs_active = 1'b0;
    for (int link = 0; link < LINKS; link++)
      sample_link(link);
    if (reset_watch && outputs_active && core_reset_edges > reset_output_edges)
      reset_output_edges = core_reset_edges;
    watch_readies();
    for (int link = 0; link < LINKS; link++) begin
      plan_credit(link);
      plan_flit(link);
    end
    for (int link = 0; link < LINKS; link++) begin
      link_in_ready[link] <= partner_up[link];
      link_in_valid[link] <= next_valid[link];
      link_in_flit[link] <= next_flit[link];
      link_out_credit[link] <= next_credit[link];
    end

    // frame alignment pulse
    if (frame_request) begin
      frame_start <= 1'b1;
      frame_zero = cycle + 5;
      frame_zeros.push_back(frame_zero);
      frame_known = 1'b1;
      frame_request = 1'b0;
    end else begin
      frame_start <= 1'b0;
    end

    cycle = cycle + 1;
  end

  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_fabric_cycles(input int count);
    repeat (count) @(negedge fclk);
  endtask

  // The fabric reset may fall at any time but is released just after a rising edge of fclk, once it has held for the
  // given number of edges
  task automatic pulse_fabric_reset(input int edges);
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_all_ready(input int limit);
    logic all_ready;
    for (int step = 0; step < limit; step++) begin
      @(negedge clk);
      all_ready = 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (!link_out_ready[link])
          all_ready = 1'b0;
      if (all_ready)
        return;
    end
    fail($sformatf("cluster link ready still low %0d cycles after the core reset", limit));
  endtask

  // Both resets low at the start, then the partners come out of reset around the cluster's own release
  task automatic release_resets(input int cluster_row_value, input int cluster_column_value);
    row = cluster_row_value;
    column = cluster_column_value;
    other_column = cluster_column_value ^ 1;
    cluster_row = 7'(cluster_row_value);
    cluster_column = 4'(cluster_column_value);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #12.3;
    reset_watch = 1'b1;
    @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    for (int step = 0; step < 24; step++) begin
      @(negedge clk);
      for (int link = 0; link < LINKS; link++)
        if ((link * 7) % 24 == step)
          partner_up[link] = 1'b1;
    end
    wait_all_ready(100);
  endtask

  // An access ends with ERROR until the slave sees the core ready, so power-on ends with a read that ends with OKAY
  task automatic power_on(input int cluster_row_value, input int cluster_column_value);
    ahb_result_t result;
    ahb_result_t first;
    int          attempts;
    release_resets(cluster_row_value, cluster_column_value);
    until_okay(command(1'b0, tile_address(0, IDENTITY_WORD), '0), 1'b0, result, attempts, first);
  endtask

  function automatic ahb_command_t command(input logic write, input logic [31:0] address, input logic [31:0] wdata);
    ahb_command_t result;
    result = '0;
    result.trans = HTRANS_NONSEQ;
    result.select = 1'b1;
    result.write = write;
    result.size = HSIZE_WORD;
    result.address = address;
    result.wdata = wdata;
    result.expect_resp = RESP_OKAY;
    result.expect_mask = '1;
    return result;
  endfunction

  task automatic write_register(input int copy, input int word, input logic [31:0] data);
    u_ahb.issue(command(1'b1, tile_address(copy, word), data));
  endtask

  task automatic check_register(input int copy, input int word, input logic [31:0] data);
    ahb_command_t read;
    read = command(1'b0, tile_address(copy, word), '0);
    read.check_data = 1'b1;
    read.expect_data = data;
    u_ahb.issue(read);
  endtask

  task automatic read_register(input int copy, input int word, output logic [31:0] data);
    ahb_result_t result;
    u_ahb.transfer(command(1'b0, tile_address(copy, word), '0), result);
    data = result.rdata;
  endtask

  task automatic ahb_sync();
    u_ahb.wait_idle();
  endtask

  // Repeat an access until it ends with OKAY, as software does while the core comes out of reset
  task automatic until_okay(input ahb_command_t access, input logic at_once, output ahb_result_t result,
                            output int attempts, output ahb_result_t first);
    access.expect_resp = RESP_ANY;
    attempts = 0;
    do begin
      if (at_once && attempts == 0) begin
        u_ahb.drive_now(access);
        u_ahb.wait_idle();
        result = u_ahb.result_log[$];
      end else begin
        u_ahb.transfer(access, result);
      end
      if (attempts == 0)
        first = result;
      attempts++;
      if (attempts > 40)
        fail("the core was still not ready 40 accesses after a core reset");
    end while (result.resp != RESP_OKAY);
  endtask

  task automatic own_slot(input int copy, input int output_port, input int slot, input int input_port);
    write_register(copy, slot_word(output_port, slot % SLOTS), 32'(4 + input_port));
  endtask

  task automatic align_frames();
    @(negedge clk);
    frame_request = 1'b1;
    while (frame_request || cycle <= frame_zero)
      @(negedge clk);
  endtask

  // A frame_start pulse whose slot 0 falls the given number of slots after that of the last pulse
  task automatic shift_frames(input int slots);
    while ((cycle + 5 - frame_zero) % SLOTS != slots)
      @(negedge clk);
    frame_request = 1'b1;
    while (frame_request || cycle <= frame_zero)
      @(negedge clk);
  endtask

  task automatic stream(input int link, input int destination_row, input int destination_column, input int percent);
    be_mode[link] = BE_FIXED;
    be_row[link] = destination_row;
    be_column[link] = destination_column;
    be_percent[link] = percent;
  endtask

  task automatic random_traffic(input int percent);
    for (int link = 0; link < LINKS; link++) begin
      be_mode[link] = BE_RANDOM;
      be_percent[link] = percent;
    end
  endtask

  task automatic stop_traffic();
    gt_enable = 1'b0;
    for (int link = 0; link < LINKS; link++)
      be_mode[link] = BE_OFF;
  endtask

  // Walk a guaranteed connection along its route, owning slot s at its first output and s+3 at each next tile
  task automatic add_connection(input int source, input int destination_row, input int destination_column,
                                input logic [31:0] first_slots, input logic monitor);
    int copy;
    int input_port;
    int output_port;
    int offset;
    int tiles;
    copy = source < CROSS_BASE ? source : source < NORTH_LINK ? source - CROSS_BASE : source == NORTH_LINK ? 0 : COPIES - 1;
    input_port = source < CROSS_BASE ? PORT_WEST : source < NORTH_LINK ? PORT_EAST : source == NORTH_LINK ? PORT_NORTH :
                 PORT_SOUTH;
    offset = 0;
    for (int hop = 0; hop < COPIES; hop++) begin
      output_port = destination_row < row + copy ? PORT_NORTH : destination_row > row + copy ? PORT_SOUTH :
                    destination_column != column ? PORT_EAST : PORT_WEST;
      for (int slot = 0; slot < SLOTS; slot++)
        if (first_slots[slot])
          own_slot(copy, output_port, slot + offset, input_port);
      if (output_port == PORT_NORTH && copy > 0) begin
        copy--;
        input_port = PORT_SOUTH;
      end else if (output_port == PORT_SOUTH && copy < COPIES - 1) begin
        copy++;
        input_port = PORT_NORTH;
      end else begin
        break;
      end
      offset += HOP_CYCLES;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      if (first_slots[slot]) begin
        gt_valid[source][slot] = 1'b1;
        gt_row[source][slot] = destination_row;
        gt_column[source][slot] = destination_column;
      end
    if (monitor) begin
      connection_source[connection_count] = source;
      connection_sink[connection_count] = exit_link(source, destination_row, destination_column, row, column, tiles);
      connection_slots[connection_count] = $countones(first_slots);
      connection_tiles[connection_count] = tiles;
      connection_count++;
    end
  endtask

  // Stop the sources, wait for every flit, then check that every credit and token came back
  task automatic drain(input int limit);
    int waited;
    logic busy;
    stop_traffic();
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = outstanding != lossy_count();
      for (int link = 0; link < LINKS; link++)
        if (directed[link].size() != 0 || tokenless[link].size() != 0 || creditless[link].size() != 0)
          busy = 1'b1;
    end while (busy && waited < limit);
    if (busy) begin
      for (int index = 0; index < LINKS * LINKS * 2; index++)
        if (expected[index].size() != 0)
          fail($sformatf("%0d flits never delivered, %0d of them from %s to %s on channel %0d, the first sent in cycle %0d",
                         outstanding, expected[index].size(), link_name(index / 2 / LINKS), link_name((index / 2) % LINKS),
                         index % 2, expected[index][0].cycle));
      fail("directed flits never sent: the cluster gave no credit or token");
    end

    // a flit that a partner's reset did not cost would have arrived by now
    if (outstanding != 0) begin
      wait_cycles(60);
      purge_lost();
      if (outstanding != 0)
        fail($sformatf("%0d flits still missing once the lost ones were counted", outstanding));
    end

    // every bucket refills to its depth at one token per cycle
    wait_cycles(COPIES * CONNECTIONS + 24);
    for (int link = 0; link < LINKS; link++) begin
      if (!link_out_ready[link] || !link_in_ready[link])
        continue;
      for (int channel = 0; channel < 2; channel++)
        if (send_credit[link][channel] != DEPTH)
          fail($sformatf("%s holds %0d credits of channel %0d once idle, expected %0d", link_name(link),
                         send_credit[link][channel], channel, DEPTH));
      if (link < COPIES)
        for (int connection = 0; connection < CONNECTIONS; connection++)
          if (bucket_rate[link][connection] >= 64 && held_tokens[link][connection] != bucket_depth[link][connection])
            fail($sformatf("%s holds %0d tokens of connection %0d once idle, expected %0d", link_name(link),
                           held_tokens[link][connection], connection, bucket_depth[link][connection]));
    end
  endtask

  function automatic int lossy_count();
    int count;
    count = 0;
    for (int index = 0; index < LINKS * LINKS * 2; index++)
      foreach (expected[index][position])
        if (expected[index][position].cycle < loss_until[(index / 2) % LINKS])
          count++;
    return count;
  endfunction

  task automatic flush_expected();
    for (int index = 0; index < LINKS * LINKS * 2; index++)
      expected[index].delete();
    outstanding = 0;
  endtask

  task automatic check_error_registers();
    for (int copy = 0; copy < COPIES; copy++)
      check_register(copy, ERROR_WORD, 32'd0);
    ahb_sync();
  endtask

  task automatic pass();
    $display("flits sent %0d, delivered %0d", sent_total, delivered_total);
    if (reset_output_edges > 0)
      $display("FIGURE core_reset_output_cycles %0d", reset_output_edges);
    if (ready_rise_edges >= 0)
      $display("FIGURE core_release_ready_cycles %0d", ready_rise_edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // Wait for the cycle at which a reset of the fabric lands in an AHB access: -1 the address phase, LAST_CYCLE the
  // cycle that ends the access, else that many data-phase cycles in
  task automatic wait_access_phase(input int phase);
    int limit;
    limit = 0;
    forever begin
      @(negedge fclk);
      limit++;
      if (limit > 600)
        fail($sformatf("the AHB access never reached phase %0d", phase));
      if (phase < 0 && ahb_address_phase)
        return;
      if (phase == LAST_CYCLE && ahb_data_phase && ahb_hreadyout)
        return;
      if (phase >= 0 && phase != LAST_CYCLE && ahb_data_phase && ahb_data_cycles == phase)
        return;
      if (phase >= 0 && phase != LAST_CYCLE && !ahb_data_phase && !ahb_address_phase && u_ahb.completed == u_ahb.issued)
        return;
    end
  endtask

  // An identity read on an idle bus returns the slot counter of the cycle after the copy took the read. The slave
  // raises the request at the end of the second data-phase cycle, and the copy takes the access in the fifth or sixth
  // clk cycle that starts after that fclk edge. An fclk edge that meets a clk edge may be counted in either cycle,
  // which adds one earlier cycle to the window.
  task automatic check_slot_reads(input int copy, input int reads);
    ahb_result_t result;
    logic [31:0] identity;
    int unsigned request_cycle;
    int          slot;
    int          late_counts [3];
    logic        seen;
    identity = 32'(DEPTH) << 12 | 32'(column) << 8 | 32'(row + copy);
    late_counts = '{0, 0, 0};
    for (int read = 0; read < reads; read++) begin
      ahb_sync();
      wait_fabric_cycles(6 + read);
      #(0.29 * read);
      u_ahb.transfer(command(1'b0, tile_address(copy, IDENTITY_WORD), '0), result);
      request_cycle = cycle_at_fclk[(result.end_cycle - result.wait_cycles + 2) % 64];
      slot = int'(result.rdata[20:16]);
      seen = 1'b0;
      for (int late = 5; late <= 7; late++)
        if (!seen && slot == slot_at(request_cycle + late)) begin
          seen = 1'b1;
          late_counts[late - 5]++;
        end
      if (result.resp != RESP_OKAY || (result.rdata & 32'hFFE0_FFFF) != identity)
        fail($sformatf("copy %0d identity reads 0x%08h", copy, result.rdata));
      if (!seen)
        fail($sformatf("copy %0d identity read with the request in cycle %0d returned slot %0d, expected %0d to %0d",
                       copy, request_cycle, slot, slot_at(request_cycle + 5), slot_at(request_cycle + 7)));
    end
    $display("copy %0d identity reads: slot of the 5th, 6th and 7th cycle after the request %0d, %0d and %0d times",
             copy, late_counts[0], late_counts[1], late_counts[2]);
  endtask

  // Runs

  // Peak workload: every input of every tile streams to its own output, GT in owned alternate slots, BE in the rest
  task automatic run_workload();
    int warm_frames;
    int frames;
    int lowest;
    int shortfall;
    int per_tile;
    int owned;
    power_on(16, 1);

    // every output fed by one input
    for (int copy = 0; copy < COPIES; copy++) begin
      stream(copy, copy == 0 ? row - 1 : row + copy - 1, copy == 0 ? column : other_column, 100);
      stream(CROSS_BASE + copy, row + copy, column, 100);
    end
    stream(NORTH_LINK, row + COPIES, column, 100);
    stream(SOUTH_LINK, row + COPIES - 1, other_column, 100);

    // owned alternate slots, even at the first output of the west and north flows, odd for the east and south flows
    for (int copy = 0; copy < COPIES; copy++) begin
      add_connection(copy, copy == 0 ? row - 1 : row + copy - 1, copy == 0 ? column : other_column, 32'h5555_5555, 1'b0);
      add_connection(CROSS_BASE + copy, row + copy, column, 32'hAAAA_AAAA, 1'b0);
    end
    add_connection(NORTH_LINK, row + COPIES, column, 32'h5555_5555, 1'b0);
    add_connection(SOUTH_LINK, row + COPIES - 1, other_column, 32'hAAAA_AAAA, 1'b0);
    ahb_sync();

    // where the bench sees each tile output, and how many cycles after its grant
    for (int copy = 0; copy < COPIES; copy++) begin
      measure_source[copy][PORT_NORTH] = copy;
      measure_sink[copy][PORT_NORTH] = copy == 0 ? NORTH_LINK : CROSS_BASE + copy - 1;
      measure_delay[copy][PORT_NORTH] = copy == 0 ? HOP_CYCLES : 2 * HOP_CYCLES;
      measure_owned[copy][PORT_NORTH] = 32'h5555_5555;
      measure_source[copy][PORT_SOUTH] = NORTH_LINK;
      measure_sink[copy][PORT_SOUTH] = SOUTH_LINK;
      measure_delay[copy][PORT_SOUTH] = HOP_CYCLES * (COPIES - copy);
      measure_owned[copy][PORT_SOUTH] = copy % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      measure_source[copy][PORT_EAST] = copy == COPIES - 1 ? SOUTH_LINK : copy + 1;
      measure_sink[copy][PORT_EAST] = CROSS_BASE + copy;
      measure_delay[copy][PORT_EAST] = HOP_CYCLES;
      measure_owned[copy][PORT_EAST] = 32'hAAAA_AAAA;
      measure_source[copy][PORT_WEST] = CROSS_BASE + copy;
      measure_sink[copy][PORT_WEST] = copy;
      measure_delay[copy][PORT_WEST] = HOP_CYCLES;
      measure_owned[copy][PORT_WEST] = 32'hAAAA_AAAA;
    end

    align_frames();
    gt_enable = 1'b1;
    warm_frames = 4;
    frames = 96;
    measure_start = frame_zero + SLOTS * ((cycle - frame_zero) / SLOTS + warm_frames);
    measure_length = SLOTS * frames;
    measure_on = 1'b1;

    // the window of full load, for the power analysis
    while (cycle < measure_start)
      @(negedge clk);
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    while (cycle < measure_start + measure_length)
      @(negedge clk);
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    while (cycle < measure_start + measure_length + 64)
      @(negedge clk);
    measure_on = 1'b0;

    lowest = 1 << 30;
    shortfall = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      per_tile = 0;
      for (int port = 0; port < 4; port++) begin
        per_tile += measure_count[copy][port];
        owned = $countones(measure_owned[copy][port]);
        for (int frame = 0; frame < frames; frame++)
          if (measure_gt[copy][port][frame] < owned)
            shortfall += owned - measure_gt[copy][port][frame];
      end
      $display("tile %0d forwarded %0d flits in %0d cycles", copy, per_tile, measure_length);
      if (per_tile * 1000 / measure_length < lowest)
        lowest = per_tile * 1000 / measure_length;
    end
    $display("FIGURE tile_flits_per_kcycle %0d", lowest);
    $display("FIGURE guarantee_shortfall_flits %0d", shortfall);
    $display("GT injections missed for want of a credit or token: %0d", gt_missed);
    if (shortfall != 0)
      fail($sformatf("guaranteed connections fell %0d flits short of their owned slots", shortfall));
    if (lowest < 4000)
      fail($sformatf("the slowest tile forwarded %0d flits per 1000 cycles, below four per cycle", lowest));

    drain(400);
    check_error_registers();
    pass();
  endtask

  // Aligned tables across tiles: flits per frame of each connection and the hop latency
  task automatic run_aligned();
    int shortfall;
    int lowest;
    int highest;
    int tiles;
    power_on(16, 1);

    // single flits through an idle cluster
    latency_exact_all = 1'b1;
    for (int copy = 0; copy < COPIES; copy++) begin
      directed[copy].push_back(make_flit(BE, 0, row + copy, other_column, random_payload()));
      wait_cycles(12);
      directed[CROSS_BASE + copy].push_back(make_flit(BE, 0, row + copy, column, random_payload()));
      wait_cycles(12);
    end
    directed[NORTH_LINK].push_back(make_flit(BE, 0, row, other_column, random_payload()));
    wait_cycles(12);
    directed[SOUTH_LINK].push_back(make_flit(BE, 0, row + COPIES - 1, column, random_payload()));
    wait_cycles(12);
    directed[NORTH_LINK].push_back(make_flit(BE, 0, row + COPIES, column, random_payload()));
    wait_cycles(40);
    directed[3].push_back(make_flit(BE, 0, row + 6, column, random_payload()));
    wait_cycles(30);
    directed[SOUTH_LINK].push_back(make_flit(BE, 0, row - 1, other_column, random_payload()));
    drain(200);
    latency_exact_all = 1'b0;
    $display("idle cluster: one-tile latency %0d cycles", one_tile_latency);

    // guaranteed connections, two of which share outputs and inputs
    add_connection(NORTH_LINK, row + 3, other_column, 32'h0002_0002, 1'b1);
    add_connection(3, row + 3, other_column, 32'h2020_2020, 1'b1);
    add_connection(6, row - 3, column, 32'h0008_0008, 1'b1);
    add_connection(CROSS_BASE + 1, row + 1, column, 32'h0101_0101, 1'b1);
    add_connection(SOUTH_LINK, row + 5, column, 32'h0100_0100, 1'b1);
    add_connection(0, row + COPIES - 1, other_column, 32'h0004_0004, 1'b1);
    ahb_sync();

    align_frames();
    connection_frame_first = (cycle - frame_zero) / SLOTS + 4;
    connection_frames = 24;
    connection_on = 1'b1;
    latency_exact_gt = 1'b1;
    gt_enable = 1'b1;
    random_traffic(60);
    while (cycle < frame_zero + SLOTS * (connection_frame_first + connection_frames) + 32)
      @(negedge clk);
    drain(2000);
    connection_on = 1'b0;
    latency_exact_gt = 1'b0;

    shortfall = 0;
    for (int connection = 0; connection < connection_count; connection++) begin
      lowest = 1 << 30;
      highest = 0;
      for (int frame = 0; frame < connection_frames; frame++) begin
        if (connection_flits[connection][frame] < lowest)
          lowest = connection_flits[connection][frame];
        if (connection_flits[connection][frame] > highest)
          highest = connection_flits[connection][frame];
        if (connection_flits[connection][frame] < connection_slots[connection])
          shortfall += connection_slots[connection] - connection_flits[connection][frame];
      end
      $display("connection %s to %s: %0d slots, %0d to %0d flits per frame, %0d tiles in %0d cycles",
               link_name(connection_source[connection]), link_name(connection_sink[connection]),
               connection_slots[connection], lowest, highest, connection_tiles[connection], connection_latency[connection]);
    end
    $display("FIGURE aligned_shortfall_flits %0d", shortfall);
    $display("FIGURE aligned_one_tile_latency_cycles %0d", one_tile_latency);
    if (shortfall != 0)
      fail($sformatf("aligned connections fell %0d flits short of their owned slots", shortfall));
    if (one_tile_latency > HOP_CYCLES + 1)
      fail($sformatf("a flit through one tile took %0d cycles", one_tile_latency));
    check_error_registers();
    pass();
  endtask

  // The partner's ready low for three cycles. Flits sent towards it before its ready rises again may be lost.
  task automatic drop_partner(input int link);
    partner_up[link] = 1'b0;
    wait_cycles(3);
    partner_up[link] = 1'b1;
    loss_until[link] = cycle;
  endtask

  // Core reset alone in mid-traffic, partners released before and after the cluster
  task automatic run_core_reset();
    localparam int ENDPOINT = 5;
    localparam int CROSS = CROSS_BASE + 2;
    int release_delay [LINKS];
    int window;
    int expected_count;
    power_on(16, 1);
    credit_jitter = 2;
    random_traffic(100);
    wait_cycles(300);

    // a cross-link partner and a bridge drop their readies for three cycles in mid-traffic
    be_mode[ENDPOINT] = BE_OFF;
    wait_cycles(40);
    drop_partner(CROSS);
    wait_cycles(5);
    drop_partner(ENDPOINT);
    wait_cycles(150);

    // the idle bridge gets its whole buffer back, and every bucket fills to its depth
    for (int channel = 0; channel < 2; channel++)
      if (credits_since_ready[ENDPOINT][channel] != DEPTH)
        fail($sformatf("%s returned %0d credits of channel %0d after the bridge's ready rose, expected %0d",
                       link_name(ENDPOINT), credits_since_ready[ENDPOINT][channel], channel, DEPTH));
    for (int connection = 0; connection < CONNECTIONS; connection++)
      if (held_tokens[ENDPOINT][connection] != bucket_depth[ENDPOINT][connection])
        fail($sformatf("the bridge of copy %0d holds %0d tokens of connection %0d after its ready rose, expected %0d",
                       ENDPOINT, held_tokens[ENDPOINT][connection], connection, bucket_depth[ENDPOINT][connection]));
    drain(1000);
    $display("flits lost at the partners in reset: %s %0d, %s %0d", link_name(CROSS), lost_flits[CROSS],
             link_name(ENDPOINT), lost_flits[ENDPOINT]);
    $display("FIGURE partner_drop_lost_flits %0d", lost_flits[CROSS] + lost_flits[ENDPOINT]);
    if (lost_flits[CROSS] > DROP_LOSS_LIMIT || lost_flits[ENDPOINT] > DROP_LOSS_LIMIT)
      fail($sformatf("a partner's ready low for three cycles lost %0d and %0d flits, more than %0d",
                     lost_flits[CROSS], lost_flits[ENDPOINT], DROP_LOSS_LIMIT));
    check_error_registers();
    random_traffic(100);
    wait_cycles(200);

    #0.29;
    core_rst_n = 1'b0;
    wait_cycles(3);
    for (int link = 0; link < LINKS; link++) begin
      release_delay[link] = -1;
      if (link % 2 == 0) begin
        partner_up[link] = 1'b0;
        release_delay[link] = (link * 11) % 64;
      end
    end
    wait_cycles(21);
    #0.37;
    core_rst_n = 1'b1;
    flush_expected();
    for (int link = 0; link < LINKS; link++)
      first_pending[link] = 1'b1;
    first_sent = 0;
    first_delivered = 0;
    for (int step = 0; step < 64; step++) begin
      @(negedge clk);
      for (int link = 0; link < LINKS; link++)
        if (release_delay[link] == step)
          partner_up[link] = 1'b1;
    end
    wait_all_ready(50);
    wait_cycles(300);
    drain(1000);
    $display("first flits after the reset: %0d sent, %0d delivered", first_sent, first_delivered);
    if (first_sent != LINKS || first_delivered != LINKS)
      fail($sformatf("of the flits sent in the first cycle a credit allowed, %0d of %0d arrived", first_delivered, LINKS));

    // one best-effort stream into every output runs at depth over the loop of 7
    credit_jitter = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      stream(copy, row + copy, other_column, 100);
      stream(CROSS_BASE + copy, row + copy, column, 100);
    end
    stream(NORTH_LINK, row + COPIES, column, 100);
    stream(SOUTH_LINK, row - 1, column, 100);
    window = 7 * 80;
    sink_count_start = cycle + 100;
    sink_count_end = sink_count_start + window;
    sink_count_on = 1'b1;
    while (cycle < sink_count_end + 2)
      @(negedge clk);
    sink_count_on = 1'b0;
    expected_count = window * DEPTH / 7;
    for (int link = 0; link < LINKS; link++)
      if (sink_count[link] < expected_count - 3)
        fail($sformatf("after the reset %s carried %0d flits in %0d cycles, expected %0d", link_name(link), sink_count[link],
                       window, expected_count));
    $display("FIGURE stream_flits_per_kcycle %0d", sink_count[0] * 1000 / window);
    drain(400);
    check_error_registers();
    pass();
  endtask

  // Fabric reset in each phase of an AHB write, then a read back of every table entry of one tile
  task automatic run_fabric_reset();
    localparam int TILE = 5;
    localparam int ENTRIES = 160;
    logic [31:0] value [ENTRIES];
    logic [31:0] written [ENTRIES];
    logic        interrupted [ENTRIES];
    logic        must_change [ENTRIES];
    int          word [ENTRIES];
    int          target [5];
    int          phase [5];
    int          width [5];
    logic [31:0] data;
    power_on(16, 1);
    credit_jitter = 3;
    random_traffic(70);
    core_steady = 1'b1;

    // known contents of every table entry
    for (int index = 0; index < ENTRIES; index++) begin
      interrupted[index] = 1'b0;
      must_change[index] = 1'b0;
      if (index < 128) begin
        word[index] = index;
        value[index] = (index * 5 + 3) % 8;
      end else if (index < 144) begin
        word[index] = QUANTUM_WORD + index - 128;
        value[index] = 1 + (index - 128) * 3;
      end else begin
        word[index] = BUCKET_WORD + index - 144;
        value[index] = ((4 + (index - 144) % 8) << 16) | (256 + (index - 144) * 7);
        bucket_depth[TILE][index - 144] = 4 + (index - 144) % 8;
      end
      written[index] = value[index];
      write_register(TILE, word[index], value[index]);
    end
    ahb_sync();

    target = '{39, 139, 149, 126, 129};
    phase = '{-1, 0, 3, LAST_CYCLE, 1};
    width = '{1, 2, 1, 3, 5};
    for (int trial = 0; trial < 5; trial++) begin
      written[target[trial]] = target[trial] < 128 ? (value[target[trial]] + 3) % 8 :
                               target[trial] < 144 ? value[target[trial]] + 17 : value[target[trial]] + 32'h0004_0040;
      if (target[trial] >= 144)
        bucket_depth[TILE][target[trial] - 144] += 4;
      interrupted[target[trial]] = 1'b1;
      must_change[target[trial]] = phase[trial] == LAST_CYCLE;
      u_ahb.issue(command(1'b1, tile_address(TILE, word[target[trial]]), written[target[trial]]));
      wait_access_phase(phase[trial]);
      #(0.31 + 0.17 * trial);
      pulse_fabric_reset(width[trial]);

      // the first access after the reset waits out the hold, so the next trial lands on a request that crosses
      check_register(TILE, word[0], value[0]);
      ahb_sync();
    end

    for (int index = 0; index < ENTRIES; index++) begin
      if (!interrupted[index]) begin
        check_register(TILE, word[index], value[index]);
        continue;
      end
      read_register(TILE, word[index], data);
      if (index >= 144)
        bucket_depth[TILE][index - 144] = data[19:16];
      if (data != written[index] && (must_change[index] || data != value[index]))
        fail($sformatf("tile %0d word 0x%03h reads 0x%08h after a fabric reset, expected 0x%08h%s", TILE, word[index], data,
                       written[index], must_change[index] ? "" : $sformatf(" or 0x%08h", value[index])));
      if (data == written[index])
        $display("word 0x%03h written by the interrupted access", word[index]);
      else
        $display("word 0x%03h unchanged by the interrupted access", word[index]);
    end
    ahb_sync();
    drain(2000);
    check_error_registers();
    pass();
  endtask

  // Core reset pulses in mid-access: ERROR or OKAY, never a hang, and the next access after the core is ready works
  task automatic run_core_reset_ahb();
    int          phase [12];
    int          width [12];
    int          witness;
    int          copy;
    int          quantum;
    int          attempts;
    int          errors;
    ahb_result_t first;
    int          violations;
    string       first_violation;
    ahb_command_t access;
    ahb_result_t result;
    ahb_result_t interrupted;
    int unsigned pulse_cycle;
    int unsigned latest_okay;
    int          okay_reads;
    power_on(16, 1);
    okay_reads = 0;
    violations = 0;
    phase = '{-1, 0, 1, 2, 3, 5, 8, LAST_CYCLE, -1, -1, 0, 4};
    width = '{1, 1, 2, 1, 3, 8, 1, 1, 3, 1, 30, 2};
    errors = 0;
    for (int trial = 0; trial < 12; trial++) begin
      copy = trial % COPIES;
      quantum = quantum_word(trial % 4, (trial / 4) % 4);
      witness = quantum_word(3, 3);
      write_register(copy, quantum, 32'(1 + trial));
      check_register(copy, quantum, 32'(1 + trial));
      write_register(copy, witness, 32'h3F);
      ahb_sync();

      access = command(trial % 2 == 0, tile_address(copy, quantum), 32'(40 + trial));
      access.expect_resp = RESP_ANY;
      if (trial % 2 == 1) begin
        access.check_data = 1'b1;
        access.expect_data = 32'(1 + trial);
      end
      u_ahb.issue(access);
      wait_access_phase(phase[trial]);
      #(0.23 + 0.09 * trial);
      core_rst_n = 1'b0;
      #(period_ns * width[trial]);
      core_rst_n = 1'b1;
      ahb_sync();
      interrupted = u_ahb.result_log[$];
      if (interrupted.resp == RESP_ERROR)
        errors++;
      $display("trial %0d: core reset of %0d cycles at phase %0d, %s ended with %s", trial, width[trial], phase[trial],
               trial % 2 == 0 ? "write" : "read", interrupted.resp == RESP_ERROR ? "ERROR" : "OKAY");

      // every register is back at its reset value once the core answers
      until_okay(command(1'b0, tile_address(copy, quantum), '0), 1'b0, result, attempts, first);
      check_register(copy, witness, 32'd0);

      // A write whose address phase meets the pulse may be performed after the reset, but only if it ends with OKAY
      if (result.rdata != 0 && !(phase[trial] < 0 && trial % 2 == 0 && interrupted.resp == RESP_OKAY &&
                                 result.rdata == 32'(40 + trial))) begin
        $display("trial %0d: tile %0d quantum reads 0x%08h after the core reset", trial, copy, result.rdata);
        if (violations == 0)
          first_violation = $sformatf("tile %0d quantum reads 0x%08h after a core reset of %0d cycles at phase %0d of a %s %s",
                                      copy, result.rdata, width[trial], phase[trial], trial % 2 == 0 ? "write" : "read",
                                      interrupted.resp == RESP_ERROR ? "ended with ERROR" : "ended with OKAY");
        violations++;
      end
      write_register(copy, quantum, 32'(20 + trial));
      check_register(copy, quantum, 32'(20 + trial));
      ahb_sync();
      $display("trial %0d: core ready after %0d accesses", trial, attempts);
    end
    $display("FIGURE core_reset_ahb_errors %0d", errors);
    if (violations != 0)
      fail($sformatf("%0d of 12 trials left a register away from its reset value, first: %s", violations, first_violation));

    // Core reset pulses around the acknowledge of a read, in steps of a fifth of an fclk cycle. A read that still ends
    // with OKAY returns the data from before the reset.
    for (int step = 0; step < 20; step++) begin
      write_register(2, quantum_word(1, 3), 32'(33 + step));
      ahb_sync();
      access = command(1'b0, tile_address(2, quantum_word(1, 3)), '0);
      access.expect_resp = RESP_ANY;
      access.check_data = 1'b1;
      access.expect_data = 32'(33 + step);
      u_ahb.issue(access);
      wait_access_phase(step / 5);
      #(0.1 + 0.5 * (step % 5));
      core_rst_n = 1'b0;
      #(period_ns * 2);
      core_rst_n = 1'b1;
      ahb_sync();
      if (u_ahb.result_log[$].resp == RESP_OKAY)
        okay_reads++;
      access.expect_data = 32'd0;
      until_okay(access, 1'b0, result, attempts, first);
    end
    $display("FIGURE core_reset_read_okay %0d", okay_reads);

    // One-cycle core reset pulses between two fclk edges while the bus is idle, with an access from the first to the
    // fourth fclk edge after the pulse
    latest_okay = 0;
    for (int delay = 0; delay < 4; delay++) begin
      write_register(1, quantum_word(0, 0), 32'(50 + delay));
      check_register(1, quantum_word(0, 0), 32'(50 + delay));
      ahb_sync();
      wait_fabric_cycles(3);
      #0.3;
      pulse_cycle = u_ahb.fclk_cycle;
      core_rst_n = 1'b0;
      #(period_ns);
      core_rst_n = 1'b1;
      repeat (delay) @(negedge fclk);
      until_okay(command(1'b0, tile_address(1, quantum_word(0, 0)), '0), 1'b1, result, attempts, first);
      $display("idle pulse, access %0d fclk edges after: %s with %0d data cycles, OKAY after %0d accesses, %0d fclk cycles",
               delay + 1, first.resp == RESP_ERROR ? "ERROR" : "OKAY", first.wait_cycles, attempts,
               result.end_cycle - pulse_cycle);
      if (first.resp != RESP_ERROR)
        fail($sformatf("an access %0d fclk edges after a core reset pulse ended with OKAY", delay + 1));
      if (delay < 3 && first.wait_cycles != PULSE_ERROR_CYCLES[delay])
        fail($sformatf("an access %0d fclk edges after a core reset pulse ended with ERROR after %0d data cycles, expected %0d",
                       delay + 1, first.wait_cycles, PULSE_ERROR_CYCLES[delay]));
      if (result.rdata != 0)
        fail($sformatf("tile 1 quantum reads 0x%08h after a core reset pulse", result.rdata));
      if (result.end_cycle - pulse_cycle > latest_okay)
        latest_okay = result.end_cycle - pulse_cycle;

      // the core stays ready from its first OKAY on
      write_register(1, quantum_word(0, 0), 32'(60 + delay));
      check_register(1, quantum_word(0, 0), 32'(60 + delay));
      ahb_sync();
    end
    $display("FIGURE core_pulse_ready_fclk_cycles %0d", latest_okay);
    wait_all_ready(50);
    drain(200);
    check_error_registers();
    pass();
  endtask

  // An access in the first fclk cycle after each reset ends
  task automatic run_first_access();
    ahb_result_t result;
    ahb_command_t access;
    int unsigned released;
    int attempts;
    ahb_result_t first;

    // both resets: a write in the first cycle after the core's release ends with ERROR and is not performed, and the
    // first OKAY comes after the hold
    fork
      release_resets(0, 3);
      begin
        @(posedge fabric_rst_n);
        released = fclk_cycle;
        @(posedge core_rst_n);
        access = command(1'b1, tile_address(2, quantum_word(0, 1)), 32'h1C);
        access.expect_resp = RESP_ERROR;
        u_ahb.drive_now(access);
        u_ahb.wait_idle();
        result = u_ahb.result_log[$];
        $display("first access after both resets ended with ERROR %0d fclk cycles after the fabric release",
                 result.end_cycle - released);
      end
    join
    until_okay(command(1'b0, tile_address(2, quantum_word(0, 1)), '0), 1'b0, result, attempts, first);
    $display("core ready after %0d accesses, first OKAY %0d fclk cycles after the fabric release", attempts,
             result.end_cycle - released);
    if (result.rdata != 32'd0)
      fail($sformatf("tile 2 quantum reads 0x%08h after a write that ended with ERROR at power-on", result.rdata));
    if (result.end_cycle - released < 64)
      fail($sformatf("an access after both resets ended with OKAY %0d fclk cycles after the release, within the hold",
                     result.end_cycle - released));

    write_register(2, quantum_word(0, 1), 32'h2A);
    for (int slot = 0; slot < SLOTS; slot++)
      write_register(6, slot_word(PORT_EAST, slot), 32'(4 + slot % 4));
    for (int index = 0; index < 16; index++) begin
      write_register(6, QUANTUM_WORD + index, 32'(index + 1));
      write_register(6, BUCKET_WORD + index, 32'h0003_0080 + index);
    end
    ahb_sync();

    // fabric reset: the access waits out the hold and completes
    core_steady = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge fclk);
      #(0.7 + 0.9 * trial);
      pulse_fabric_reset(5);
      released = fclk_cycle;
      access = trial == 0 ? command(1'b0, tile_address(2, quantum_word(0, 1)), '0) :
               command(1'b1, tile_address(2, quantum_word(0, 1)), 32'h15);
      access.check_data = trial == 0;
      access.expect_data = 32'h2A;
      u_ahb.drive_now(access);
      u_ahb.wait_idle();
      result = u_ahb.result_log[$];
      $display("first access after the fabric reset ended %0d fclk cycles after the release", result.end_cycle - released);
      if (result.end_cycle - released < 64)
        fail($sformatf("an access right after the fabric reset ended %0d fclk cycles after the release, within the hold",
                       result.end_cycle - released));
    end
    check_register(2, quantum_word(0, 1), 32'h15);
    ahb_sync();

    // core reset: ERROR until the core is ready, then OKAY
    core_steady = 1'b0;
    for (int trial = 0; trial < 2; trial++) begin
      @(negedge clk);
      #0.2;
      core_rst_n = 1'b0;
      wait_cycles(12);
      @(posedge fclk);
      #(0.9 + 0.6 * trial);
      core_rst_n = 1'b1;
      access = trial == 0 ? command(1'b0, tile_address(6, IDENTITY_WORD), '0) :
               command(1'b1, tile_address(6, quantum_word(3, 2)), 32'h33);
      until_okay(access, 1'b1, result, attempts, first);
      if (first.resp != RESP_ERROR)
        fail("the first access after a core reset did not end with ERROR");
      $display("core ready after %0d accesses", attempts);
      if (trial == 0 && (result.rdata & 32'hFFE0_FFFF) != (32'(DEPTH) << 12 | 32'(column) << 8 | 32'(row + 6)))
        fail($sformatf("tile 6 identity reads 0x%08h after a core reset", result.rdata));
      if (trial == 0) begin
        for (int slot = 0; slot < SLOTS; slot++)
          check_register(6, slot_word(PORT_EAST, slot), 32'd0);
        for (int index = 0; index < 16; index++) begin
          check_register(6, QUANTUM_WORD + index, 32'd0);
          check_register(6, BUCKET_WORD + index, BUCKET_RESET);
        end
        check_register(2, quantum_word(0, 1), 32'd0);
      end else begin
        check_register(6, quantum_word(3, 2), 32'h33);
      end
      ahb_sync();
    end
    wait_all_ready(50);
    drain(200);
    check_error_registers();
    pass();
  endtask

  function automatic logic [31:0] reset_value(input int word);
    return word >= BUCKET_WORD && word < BUCKET_WORD + CONNECTIONS ? BUCKET_RESET : 32'd0;
  endfunction

  // An access in the first fclk cycle after a fabric reset waits out the hold, and a short core reset meets it there
  task automatic run_held_core_reset();
    localparam int TRIALS = 12;
    int           copy [TRIALS];
    int           word [TRIALS];
    int           delay [TRIALS];
    int           width [TRIALS];
    logic [31:0]  first_value [TRIALS];
    logic [31:0]  held_value [TRIALS];
    logic         write;
    int unsigned  released;
    int unsigned  fall_cycle;
    int           attempts;
    int           latest_error;
    int           error_edge;
    string        kind;
    string        outcome;
    ahb_command_t access;
    ahb_result_t  result;
    ahb_result_t  first;
    power_on(8, 2);
    copy = '{6, 3, 1, 6, 0, 5, 7, 2, 4, 1, 3, 0};

    // Every function call in an assignment pattern but the first gives 0 in Verilator 5.046 (its SIDEEFFECT
    // warning), so the words are set one by one
    word[0] = quantum_word(2, 0);
    word[1] = slot_word(PORT_SOUTH, 17);
    word[2] = BUCKET_WORD + 5;
    word[3] = quantum_word(2, 0);
    word[4] = slot_word(PORT_WEST, 2);
    word[5] = BUCKET_WORD + 11;
    word[6] = quantum_word(0, 3);
    word[7] = slot_word(PORT_EAST, 30);
    word[8] = quantum_word(1, 2);
    word[9] = slot_word(PORT_NORTH, 9);
    word[10] = BUCKET_WORD + 14;
    word[11] = slot_word(PORT_WEST, 25);

    delay = '{0, 1, 2, 3, 5, 7, 9, 12, 15, 40, 64, 80};
    width = '{1, 2, 3, 4, 4, 3, 2, 1, 2, 3, 4, 1};
    first_value = '{32'h15, 32'h6, 32'h0003_0040, 32'h2A, 32'h5, 32'h0002_0077, 32'h3F, 32'h7, 32'h11, 32'h4,
                    32'h0001_0030, 32'h6};
    held_value = '{32'h7, 32'h0, 32'h0001_00C0, 32'h0, 32'h4, 32'h0, 32'h21, 32'h0, 32'h2C, 32'h0, 32'h0, 32'h0};
    latest_error = 0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      write = trial % 2 == 0;
      kind = write ? "write" : "read";
      write_register(copy[trial], word[trial], first_value[trial]);
      check_register(copy[trial], word[trial], first_value[trial]);
      ahb_sync();

      // fabric reset across one fclk edge, then the access in the first cycle after the release
      @(negedge fclk);
      #(0.3 + 0.11 * trial);
      pulse_fabric_reset(1);
      released = fclk_cycle;
      access = command(write, tile_address(copy[trial], word[trial]), held_value[trial]);
      access.expect_resp = RESP_ANY;
      u_ahb.drive_now(access);

      // core reset while the access waits out the hold
      wait_cycles(delay[trial]);
      #(0.07 * trial);
      if (u_ahb.completed == u_ahb.issued)
        fail($sformatf("a %s in the first cycle after a fabric reset ended within %0d clk cycles, inside the hold", kind,
                       delay[trial]));
      fall_cycle = fclk_cycle;
      core_rst_n = 1'b0;
      #(period_ns * width[trial]);
      core_rst_n = 1'b1;
      u_ahb.wait_idle();
      result = u_ahb.result_log[$];
      outcome = result.resp == RESP_ERROR ? "ERROR" : "OKAY";
      $display("trial %0d: %s of copy %0d word 0x%03h, core_rst_n low for %0.3f ns from %0d clk cycles after the address phase, ended with %s %0d fclk cycles after the release, at edge %0d after the core reset",
               trial, kind, copy[trial], word[trial], period_ns * width[trial], delay[trial], outcome,
               result.end_cycle - released, result.end_cycle - fall_cycle + 1);
      if (result.resp != RESP_ERROR)
        fail($sformatf("a %s of copy %0d word 0x%03h held after a fabric reset ended with OKAY %0d fclk cycles after the release, although core_rst_n was low for %0.3f ns from %0d clk cycles after its address phase",
                       kind, copy[trial], word[trial], result.end_cycle - released, period_ns * width[trial], delay[trial]));
      error_edge = int'(fall_cycle - released) + HELD_ERROR_EDGES;
      if (error_edge < VALID_ERROR_EDGES)
        error_edge = VALID_ERROR_EDGES;
      if (result.end_cycle - released + 1 > error_edge)
        fail($sformatf("a held %s ended with ERROR at the fclk edge %0d after the fabric release, expected by edge %0d",
                       kind, result.end_cycle - released + 1, error_edge));
      if (int'(result.end_cycle - fall_cycle + 1) > latest_error)
        latest_error = int'(result.end_cycle - fall_cycle + 1);

      // the word holds its reset value, and the core answers again
      until_okay(command(1'b0, tile_address(copy[trial], word[trial]), '0), 1'b0, result, attempts, first);
      if (result.rdata != reset_value(word[trial]))
        fail($sformatf("copy %0d word 0x%03h reads 0x%08h after a held %s and a core reset, expected its reset value 0x%08h",
                       copy[trial], word[trial], result.rdata, kind, reset_value(word[trial])));
      write_register(copy[trial], word[trial], held_value[trial] ^ first_value[trial]);
      check_register(copy[trial], word[trial], held_value[trial] ^ first_value[trial]);
      write_register(copy[trial], word[trial], reset_value(word[trial]));
      ahb_sync();
    end
    $display("FIGURE held_core_reset_error_fclk_edges %0d", latest_error);
    wait_all_ready(50);
    drain(200);
    check_error_registers();
    pass();
  endtask

  // ERROR responses, zero-wait IDLE and BUSY, and the register fields
  task automatic run_ahb_errors();
    ahb_command_t access;
    logic [31:0] address;
    logic [31:0] identity;
    int          paced;
    string       place;
    power_on(40, 1);
    for (int copy = 0; copy < COPIES; copy++) begin
      access = command(1'b0, tile_address(copy, IDENTITY_WORD), '0);
      access.check_data = 1'b1;
      access.expect_data = 32'(DEPTH) << 12 | 32'(column) << 8 | 32'(row + copy);
      access.expect_mask = 32'hFFE0_FFFF;
      u_ahb.issue(access);
    end
    address = tile_address(4, quantum_word(1, 2));
    write_register(4, quantum_word(1, 2), 32'h15);
    check_register(4, quantum_word(1, 2), 32'h15);
    ahb_sync();
    u_ahb.clear_access_lengths();

    // back to back: each error between good accesses
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      access = command(size % 2 == 0, address, 32'h3F);
      access.size = 3'(size);
      access.expect_resp = RESP_ERROR;
      u_ahb.issue(access);
      check_register(4, quantum_word(1, 2), 32'h15);
    end
    for (int offset = 1; offset < 4; offset++) begin
      access = command(offset != 2, address + 32'(offset), 32'h3F);
      access.expect_resp = RESP_ERROR;
      u_ahb.issue(access);
    end
    access = command(1'b1, address | 32'h0000_8000, 32'h3F);
    access.expect_resp = RESP_ERROR;
    u_ahb.issue(access);
    access.write = 1'b0;
    u_ahb.issue(access);
    check_register(4, quantum_word(1, 2), 32'h15);

    // IDLE and BUSY while selected, and a write while not selected
    access = command(1'b1, address, 32'h3F);
    access.trans = HTRANS_IDLE;
    u_ahb.issue(access);
    access.trans = HTRANS_BUSY;
    u_ahb.issue(access);
    access = command(1'b1, address, 32'h3F);
    access.select = 1'b0;
    u_ahb.issue(access);
    check_register(4, quantum_word(1, 2), 32'h15);
    access = command(1'b1, address, 32'h2C);
    u_ahb.issue(access);
    access.trans = HTRANS_IDLE;
    u_ahb.issue(access);
    check_register(4, quantum_word(1, 2), 32'h2C);
    ahb_sync();

    // read data holds across writes, also to a tile whose own last read returned other data
    write_register(0, quantum_word(2, 1), 32'h11);
    write_register(1, quantum_word(2, 1), 32'h22);
    write_register(5, quantum_word(2, 1), 32'h33);
    check_register(0, quantum_word(2, 1), 32'h11);
    check_register(5, quantum_word(2, 1), 32'h33);
    check_register(1, quantum_word(2, 1), 32'h22);
    write_register(0, quantum_word(2, 2), 32'h05);
    write_register(5, quantum_word(2, 2), 32'h06);
    write_register(1, quantum_word(2, 2), 32'h07);
    ahb_sync();
    wait_fabric_cycles(20);
    check_register(0, quantum_word(2, 2), 32'h05);
    ahb_sync();

    // upper address bits are ignored
    u_ahb.issue(command(1'b1, address | 32'hABCD_0000, 32'h0B));
    check_register(4, quantum_word(1, 2), 32'h0B);

    // fields not listed read 0, unused words ignore writes, identity is read-only
    write_register(4, slot_word(PORT_SOUTH, 9), '1);
    check_register(4, slot_word(PORT_SOUTH, 9), 32'h7);
    write_register(4, quantum_word(3, 3), '1);
    check_register(4, quantum_word(3, 3), 32'h3F);
    bucket_depth[4][7] = 15;
    write_register(4, BUCKET_WORD + 7, '1);
    check_register(4, BUCKET_WORD + 7, 32'h000F_01FF);
    for (int unused = 'h0A2; unused < 'h400; unused += 'h0AD) begin
      write_register(4, unused, '1);
      check_register(4, unused, 32'd0);
    end
    write_register(4, 'h3FF, '1);
    check_register(4, 'h3FF, 32'd0);
    read_register(4, IDENTITY_WORD, identity);
    write_register(4, IDENTITY_WORD, ~identity);
    access = command(1'b0, tile_address(4, IDENTITY_WORD), '0);
    access.check_data = 1'b1;
    access.expect_data = identity;
    access.expect_mask = 32'hFFE0_FFFF;
    u_ahb.issue(access);
    ahb_sync();
    $display("AHB access fclk cycles with the address phase: %0d to %0d after an idle cycle (%0d accesses), %0d to %0d after an OKAY access (%0d)",
             u_ahb.shortest_access(AFTER_IDLE) + 1, u_ahb.longest_access(AFTER_IDLE) + 1, u_ahb.access_count(AFTER_IDLE),
             u_ahb.shortest_access(AFTER_OKAY) + 1, u_ahb.longest_access(AFTER_OKAY) + 1, u_ahb.access_count(AFTER_OKAY));
    $display("FIGURE ahb_access_fclk_cycles %0d", u_ahb.longest_access(AFTER_OKAY) + 1);
    $display("FIGURE ahb_shortest_access_fclk_cycles %0d", u_ahb.shortest_access(AFTER_IDLE) + 1);
    $display("AHB access lengths after an idle cycle:%s", u_ahb.access_lengths(AFTER_IDLE));
    $display("AHB access lengths after an OKAY access:%s", u_ahb.access_lengths(AFTER_OKAY));
    for (int follows = AFTER_IDLE; follows <= AFTER_OKAY; follows++) begin
      place = follows == AFTER_OKAY ? "after an OKAY access" : "after an idle cycle";
      if (u_ahb.access_count(follows) == 0 || u_ahb.shortest_access(follows) + 1 < ACCESS_SHORTEST[follows] ||
          u_ahb.longest_access(follows) + 1 > ACCESS_LONGEST[follows])
        fail($sformatf("%0d AHB accesses %s took %0d to %0d fclk cycles with their address phase, expected %0d to %0d",
                       u_ahb.access_count(follows), place, u_ahb.shortest_access(follows) + 1,
                       u_ahb.longest_access(follows) + 1, ACCESS_SHORTEST[follows], ACCESS_LONGEST[follows]));
    end

    // pacing: of the buckets of copy 4 only connection 0 fills, at a quarter flit per cycle
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      bucket_rate[4][connection] = connection == 0 ? 64 : 0;
      write_register(4, BUCKET_WORD + connection, connection == 0 ? 32'h0002_0040 : 32'h0004_0000);
    end
    ahb_sync();
    for (int connection = 0; connection < CONNECTIONS; connection++)
      bucket_depth[4][connection] = connection == 0 ? 2 : 4;
    stream(4, row + 4, other_column, 100);
    wait_cycles(300);
    for (int connection = 0; connection < CONNECTIONS; connection++)
      tokens_received[4][connection] = 0;
    wait_cycles(800);
    paced = tokens_received[4][0];
    for (int connection = 1; connection < CONNECTIONS; connection++)
      if (tokens_received[4][connection] != 0)
        fail($sformatf("connection %0d of copy 4 at rate 0 received %0d tokens", connection, tokens_received[4][connection]));
    $display("FIGURE paced_tokens_per_kcycle %0d", paced * 1000 / 800);
    if (paced < 800 / 4 - 2 || paced > 800 / 4 + 2)
      fail($sformatf("connection 0 of copy 4 at rate 64 received %0d tokens in 800 cycles, expected 200", paced));
    be_mode[4] = BE_OFF;
    wait_cycles(30);

    // a west flit without a token is dropped and flagged, and its credit comes back
    if (held_tokens[4][1] != 0)
      fail("the bridge still holds a token of a connection at rate 0");
    tokenless[4].push_back(make_flit(BE, 1, row + 4, other_column, random_payload()));

    // a flit without a credit is dropped and flagged: the east input of copy 4 is filled behind a stalled output
    credit_hold[4] = 1'b1;
    stream(CROSS_BASE + 4, row + 4, column, 100);
    wait_cycles(40);
    be_mode[CROSS_BASE + 4] = BE_OFF;
    wait_cycles(10);
    if (send_credit[CROSS_BASE + 4][BE] != 0)
      fail("the east input of copy 4 still returns credits behind a stalled output");
    creditless[CROSS_BASE + 4].push_back(make_flit(BE, 0, row + 4, column, random_payload()));
    wait_cycles(10);
    credit_hold[4] = 1'b0;
    wait_cycles(40);
    check_register(4, ERROR_WORD, 32'h0000_0120);
    write_register(4, ERROR_WORD, 32'h0000_0020);
    check_register(4, ERROR_WORD, 32'h0000_0100);
    write_register(4, ERROR_WORD, 32'h0000_0100);
    ahb_sync();

    // Each access that ends with OKAY makes exactly one tile access, so a flag raised after a W1C write is in force
    // stays set, whether it is raised while the transfer still waits or after it has ended. wait_access_phase(2)
    // returns at the falling fclk edge after the second data-phase cycle, at whose end the request rises; by the access
    // timing of the Interface (section Configuration port) the write is in force eight clk cycles after that cycle's
    // end at the latest, and the earliest flit below is pushed eight clk cycles after the falling edge. The offsets
    // run past the transfer's end.
    for (int offset = 8; offset <= 32; offset += 2) begin
      write_register(4, ERROR_WORD, 32'h0000_0100);
      wait_access_phase(2);
      wait_cycles(offset);
      tokenless[4].push_back(make_flit(BE, 1, row + 4, other_column, random_payload()));
      ahb_sync();
      wait_cycles(40);
      check_register(4, ERROR_WORD, 32'h0000_0100);
      write_register(4, ERROR_WORD, 32'h0000_0100);
      ahb_sync();
    end
    bucket_depth[4][0] = 4;
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      bucket_rate[4][connection] = 256;
      write_register(4, BUCKET_WORD + connection, BUCKET_RESET);
    end
    ahb_sync();
    drain(300);
    check_error_registers();
    pass();
  endtask

  // A short fabric reset right after a read has crossed: the stale acknowledge must not end the next access
  task automatic run_stale_ack();
    localparam int TILE = 6;
    int stale;
    int target;
    int other;
    int width [3];
    power_on(16, 1);
    stale = quantum_word(0, 0);
    target = quantum_word(1, 1);
    other = quantum_word(2, 2);
    width = '{1, 2, 1};
    core_steady = 1'b1;
    random_traffic(30);

    // Every bit of the bucket, slot and quantum fields through both halves of the configuration bus, while traffic
    // spends the extra tokens of connection 15 afterwards
    for (int copy = 0; copy < COPIES; copy++) begin
      bucket_depth[copy][15] = 15;
      write_register(copy, BUCKET_WORD + 15, 32'h000F_01FF);
      check_register(copy, BUCKET_WORD + 15, 32'h000F_01FF);
      write_register(copy, BUCKET_WORD + 15, 32'h0008_0000);
      check_register(copy, BUCKET_WORD + 15, 32'h0008_0000);
      write_register(copy, BUCKET_WORD + 15, 32'h0007_00FF);
      check_register(copy, BUCKET_WORD + 15, 32'h0007_00FF);
      write_register(copy, BUCKET_WORD + 15, BUCKET_RESET);
      write_register(copy, slot_word(copy % 4, 31 - copy), 32'h7);
      check_register(copy, slot_word(copy % 4, 31 - copy), 32'h7);
      write_register(copy, slot_word(copy % 4, 31 - copy), 32'h0);
      check_register(copy, slot_word(copy % 4, 31 - copy), 32'h0);
      write_register(copy, quantum_word(copy % 4, 3 - copy % 4), 32'h3F);
      check_register(copy, quantum_word(copy % 4, 3 - copy % 4), 32'h3F);
      write_register(copy, quantum_word(copy % 4, 3 - copy % 4), 32'h0);
      check_register(copy, quantum_word(copy % 4, 3 - copy % 4), 32'h0);
    end
    ahb_sync();
    for (int copy = 0; copy < COPIES; copy++)
      bucket_depth[copy][15] = 4;

    for (int trial = 0; trial < 8; trial++) begin
      write_register(TILE, stale, 32'(8'h11 + trial));
      write_register(TILE, target, 32'(8'h20 + trial));
      write_register(TILE, other, 32'(8'h30 + trial));
      ahb_sync();
      u_ahb.issue(command(1'b0, tile_address(TILE, stale), '0));
      wait_access_phase(trial);
      #(0.4 + 0.13 * trial);
      pulse_fabric_reset(width[trial % 3]);
      u_ahb.drive_now(command(1'b1, tile_address(TILE, target), 32'(8'h28 + trial)));
      check_register(TILE, other, 32'(8'h30 + trial));
      check_register(TILE, target, 32'(8'h28 + trial));
      check_register(TILE, stale, 32'(8'h11 + trial));
      ahb_sync();
    end
    drain(200);
    check_error_registers();
    pass();
  endtask

  // frame_start sets every tile's slot counter to the same phase, seen by the slot in which a waiting GT flit leaves
  task automatic run_frame_start();
    int owned [COPIES];
    int offsets [4];
    int unsigned release_at;
    int request_at;
    ahb_command_t access;
    ahb_result_t result;
    ahb_result_t first;
    int attempts;
    power_on(32, 2);
    for (int copy = 0; copy < COPIES; copy++) begin
      owned[copy] = (5 + 3 * copy) % SLOTS;
      own_slot(copy, PORT_WEST, owned[copy], PORT_EAST);
      slot_owned_at_sink[copy] = owned[copy];
    end
    ahb_sync();
    slot_check = 1'b1;

    for (int round = 0; round < 4; round++) begin
      if (round == 0)
        align_frames();
      else if (round < 3)
        shift_frames(13);
      wait_cycles(7 + 5 * round);
      for (int copy = 0; copy < COPIES; copy++)
        directed[CROSS_BASE + copy].push_back(make_flit(GT, 0, row + copy, column, random_payload()));
      if (round == 3) begin
        // a pulse while the flits wait for their slots
        wait_cycles(3);
        frame_request = 1'b1;
      end
      drain(200);
    end
    $display("FIGURE frame_start_pulses %0d", frame_zeros.size());
    check_error_registers();
    for (int copy = 0; copy < COPIES; copy += 3)
      check_slot_reads(copy, 6);

    // A pulse that reaches the tiles before their last reset cycle is lost, as is one at the port in the cycle of the
    // release. One in the last reset cycle gives the same phase, and one in the first cycle out of reset restarts the
    // count a cycle later.
    offsets = '{-6, 5 - READY_RELEASE_EDGES, 0, 1};
    for (int trial = 0; trial < 4; trial++) begin
      @(negedge clk);
      #0.2;
      core_rst_n = 1'b0;
      release_at = cycle + 6;
      request_at = int'(release_at) + READY_RELEASE_EDGES - 1 + offsets[trial] - 5;
      while (cycle <= release_at || cycle <= request_at) begin
        if (cycle == request_at)
          frame_request = 1'b1;
        if (cycle == release_at) begin
          #0.2;
          core_rst_n = 1'b1;
        end
        @(negedge clk);
      end
      wait_all_ready(50);

      // slot 0 in the tiles' first cycle out of reset, a cycle before the ports show ready
      frame_zeros.push_back(release_at + READY_RELEASE_EDGES - 1);
      $display("trial %0d: the pulse alone would start the frame %0d cycles after the reset release does", trial,
               offsets[trial]);

      // the tables are back at reset, so the slots are owned again
      access = command(1'b1, tile_address(0, slot_word(PORT_WEST, owned[0])), 32'(4 + PORT_EAST));
      until_okay(access, 1'b0, result, attempts, first);
      for (int copy = 1; copy < COPIES; copy++)
        own_slot(copy, PORT_WEST, owned[copy], PORT_EAST);
      ahb_sync();
      for (int copy = 0; copy < COPIES; copy++)
        directed[CROSS_BASE + copy].push_back(make_flit(GT, 0, row + copy, column, random_payload()));
      drain(200);
    end
    check_error_registers();
    pass();
  endtask

  // Both resets with test_mode high, which bypasses their synchronizers, each followed by an access in the first cycle
  task automatic run_test_mode();
    ahb_command_t access;
    ahb_result_t result;
    ahb_result_t first;
    int attempts;
    int unsigned released;
    test_mode = 1'b1;
    release_edges = TEST_MODE_RELEASE_EDGES;
    power_on(24, 1);
    write_register(3, quantum_word(2, 0), 32'h19);
    check_register(3, quantum_word(2, 0), 32'h19);
    ahb_sync();
    random_traffic(80);
    wait_cycles(300);

    // core reset in mid-traffic
    @(negedge clk);
    #0.29;
    core_rst_n = 1'b0;
    wait_cycles(8);
    @(posedge fclk);
    #0.9;
    core_rst_n = 1'b1;
    flush_expected();
    access = command(1'b0, tile_address(3, quantum_word(2, 0)), '0);
    until_okay(access, 1'b1, result, attempts, first);
    if (first.resp != RESP_ERROR)
      fail("the first access after a core reset in test mode did not end with ERROR");
    if (result.rdata != 32'd0)
      fail($sformatf("tile 3 quantum reads 0x%08h after a core reset in test mode", result.rdata));
    $display("core ready after %0d accesses in test mode", attempts);
    wait_all_ready(50);
    wait_cycles(300);
    drain(1000);
    check_error_registers();

    // fabric reset, with traffic running
    core_steady = 1'b1;
    write_register(5, quantum_word(1, 3), 32'h2E);
    ahb_sync();
    random_traffic(50);
    @(negedge fclk);
    #0.7;
    pulse_fabric_reset(4);
    released = fclk_cycle;
    access = command(1'b0, tile_address(5, quantum_word(1, 3)), '0);
    access.check_data = 1'b1;
    access.expect_data = 32'h2E;
    u_ahb.drive_now(access);
    u_ahb.wait_idle();
    result = u_ahb.result_log[$];
    $display("first access after the fabric reset in test mode ended %0d fclk cycles after the release",
             result.end_cycle - released);
    if (result.resp != RESP_OKAY || result.end_cycle - released < 64)
      fail($sformatf("an access right after a fabric reset in test mode ended %0d fclk cycles after the release",
                     result.end_cycle - released));
    drain(1000);
    check_error_registers();
    pass();
  endtask

  // Clocks, watchdog and run selection

  // Each half period is rounded to the 1 ps step on its own, so an odd period in ps keeps its length, as 833 ps
  // does with a low phase of 417 ps and a high phase of 416 ps
  task automatic run_clock(ref logic clock, input real clock_period_ns);
    int period_ps;
    period_ps = int'(clock_period_ns * 1000.0);
    forever begin
      #(0.001 * (period_ps - period_ps / 2));
      clock = 1'b1;
      #(0.001 * (period_ps / 2));
      clock = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns))
      fabric_period_ns = 2.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("fabric_phase_ns=%f", fabric_phase_ns)) begin
      fabric_phase_ns = 0.137;
      for (int index = 0; index < test_name.len(); index++)
        fabric_phase_ns += 0.001 * ((test_name[index] * 379 + index * 53) % 787);
    end
    while (fabric_phase_ns >= fabric_period_ns)
      fabric_phase_ns -= fabric_period_ns;
    clk = 1'b0;
    run_clock(clk, period_ns);
  end

  initial begin
    fclk = 1'b0;
    #0.01;
    #(fabric_phase_ns);
    run_clock(fclk, fabric_period_ns);
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cluster_row = '0;
    cluster_column = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #0.001;
    $display("run %s: clk period %0.3f ns, fclk period %0.3f ns and phase %0.3f ns", test_name, period_ns,
             fabric_period_ns, fabric_phase_ns);
    case (test_name)
      "workload":        run_workload();
      "aligned":         run_aligned();
      "core_reset":      run_core_reset();
      "fabric_reset":    run_fabric_reset();
      "core_reset_ahb":  run_core_reset_ahb();
      "first_access":    run_first_access();
      "ahb_errors":      run_ahb_errors();
      "stale_ack":       run_stale_ack();
      "frame_start":     run_frame_start();
      "test_mode":       run_test_mode();
      "held_core_reset": run_held_core_reset();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
