`timescale 1ns/1ps

// Constants, records and functions shared by the cluster bench
package cluster_bench_pkg;

  // sizes
  localparam int DEPTH = 5;
  localparam int COPIES = 8;
  localparam int LINKS = 18;
  localparam int CROSS_BASE = 8;
  localparam int NORTH_LINK = 16;
  localparam int SOUTH_LINK = 17;
  localparam int SLOTS = 32;
  localparam int CONNECTIONS = 16;
  localparam int HOP_CYCLES = 3;

  // tile port numbering, also the input numbering of the slot tables
  localparam int PORT_NORTH = 0;
  localparam int PORT_SOUTH = 1;
  localparam int PORT_EAST = 2;
  localparam int PORT_WEST = 3;

  // channels
  localparam int GT = 0;
  localparam int BE = 1;

  // tile register words
  localparam int QUANTUM_WORD = 'h080;
  localparam int BUCKET_WORD = 'h090;
  localparam int ERROR_WORD = 'h0A0;
  localparam int IDENTITY_WORD = 'h0A1;
  localparam logic [31:0] BUCKET_RESET = 32'h0004_0100;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY = 2'd2;
  localparam logic [1:0] RESP_ABORTED = 2'd3;

  typedef struct packed {
    logic [1:0]  trans;
    logic        select;
    logic        write;
    logic [2:0]  size;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [1:0]  expect_resp;
    logic        check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
  } ahb_command_t;

  // An access follows when its address phase was the last cycle of an access that ended with OKAY
  localparam int AFTER_IDLE = 0;
  localparam int AFTER_OKAY = 1;

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic [15:0] wait_cycles;
    logic [31:0] end_cycle;
    logic        follows;
  } ahb_result_t;

  // a flit in flight, as the sender recorded it
  typedef struct packed {
    logic [143:0] flit;
    logic [31:0]  cycle;
    logic [7:0]   tiles;
    logic         first;
  } flit_record_t;

  bit failed = 1'b0;

  // The simulator finishes the time step after $finish, so later failures of the same step stay quiet
  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic string link_name(input int link);
    if (link < CROSS_BASE)
      return $sformatf("endpoint[%0d]", link);
    if (link < NORTH_LINK)
      return $sformatf("cross[%0d]", link - CROSS_BASE);
    if (link == NORTH_LINK)
      return "col_north";
    return "col_south";
  endfunction

  function automatic logic [31:0] tile_address(input int copy, input int word);
    logic [31:0] address;
    address = '0;
    address[14:12] = copy[2:0];
    address[11:2] = word[9:0];
    return address;
  endfunction

  function automatic int slot_word(input int output_port, input int slot);
    return output_port * SLOTS + slot;
  endfunction

  function automatic int quantum_word(input int output_port, input int input_port);
    return QUANTUM_WORD + output_port * 4 + input_port;
  endfunction

  function automatic logic [143:0] make_flit(input int channel, input int connection, input int row, input int column,
                                             input logic [127:0] payload);
    logic [143:0] flit;
    flit[127:0] = payload;
    flit[134:128] = row[6:0];
    flit[138:135] = column[3:0];
    flit[142:139] = connection[3:0];
    flit[143] = channel[0];
    return flit;
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Row-first routing from the link a flit enters by to the link it leaves by
  function automatic int exit_link(input int entry, input int row, input int column, input int cluster_row,
                                   input int cluster_column, output int tiles);
    int copy;
    copy = entry < CROSS_BASE ? entry : entry < NORTH_LINK ? entry - CROSS_BASE : entry == NORTH_LINK ? 0 : COPIES - 1;
    tiles = 0;
    for (int hop = 0; hop < COPIES; hop++) begin
      tiles++;
      if (row < cluster_row + copy) begin
        if (copy == 0)
          return NORTH_LINK;
        copy--;
      end else if (row > cluster_row + copy) begin
        if (copy == COPIES - 1)
          return SOUTH_LINK;
        copy++;
      end else if (column != cluster_column) begin
        return CROSS_BASE + copy;
      end else begin
        return copy;
      end
    end
    return -1;
  endfunction

endpackage
