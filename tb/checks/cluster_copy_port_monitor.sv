// Configuration port rules of the cluster copies, checked at every copy's pins against the AHB transfers
`timescale 1ns/1ps

package cluster_copy_port_monitor_pkg;

  localparam int COPIES = 8;
  localparam int ERRORS_SHOWN = 20;

  // An aborted transfer may still reach its copy, because the core finishes an access whose request it saw before the
  // fabric reset dropped it. That takes a few clk cycles, while the next transfer waits out the 64-cycle hold.
  localparam realtime ABORT_REACH_NS = 20.0;

  // A transfer that starts after a fabric reset reaches no copy within this many fclk edges of the release
  localparam int HOLD_FCLK_CYCLES = 64;

  typedef enum logic [1:0] {
    IN_DATA_PHASE,
    ENDED_OKAY,
    ENDED_ERROR,
    ABORTED
  } outcome_t;

  typedef struct {
    int          copy;
    logic        write;
    logic [9:0]  word;
    logic [31:0] wdata;
    outcome_t    outcome;
    realtime     end_time;
    logic        taken;
    logic        reset_after;
  } transfer_t;

  transfer_t   transfers [$];
  int          first_live = 0;
  int          first_in_reach = 0;
  logic [6:0]  first_row = '0;
  int          copies_watched = 0;
  int          accesses = 0;
  int          errors = 0;
  int          first_after_reset = 0;
  int          edges_since_release = HOLD_FCLK_CYCLES;

  function automatic void report(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("copy port monitor: ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int copy_of(input logic [6:0] tile_row);
    return int'(7'(tile_row - first_row));
  endfunction

  function automatic string access_text(input int copy, input logic write, input logic [9:0] word,
                                        input logic [31:0] wdata);
    if (write)
      return $sformatf("write of copy %0d word 0x%03h with 0x%08h", copy, word, wdata);
    return $sformatf("read of copy %0d word 0x%03h", copy, word);
  endfunction

  function automatic string transfer_text(input transfer_t transfer);
    return access_text(transfer.copy, transfer.write, transfer.word, transfer.wdata);
  endfunction

  // A transfer is closed to accesses once it has one, once it ended with a response, or once an abort is out of reach
  function automatic logic closed(input transfer_t transfer);
    if (transfer.taken)
      return 1'b1;
    case (transfer.outcome)
      IN_DATA_PHASE: return 1'b0;
      ABORTED:       return $realtime - transfer.end_time > ABORT_REACH_NS;
      default:       return 1'b1;
    endcase
  endfunction

  // Transfers, in the order of their address phases
  function automatic void transfer_begin(input logic [31:0] address, input logic write);
    transfer_t transfer;
    transfer.copy = int'(address[14:12]);
    transfer.write = write;
    transfer.word = address[11:2];
    transfer.wdata = '0;
    transfer.outcome = IN_DATA_PHASE;
    transfer.end_time = 0.0;
    transfer.taken = 1'b0;
    transfer.reset_after = 1'b0;
    transfers.push_back(transfer);
  endfunction

  function automatic void transfer_data(input logic [31:0] wdata);
    transfers[$].wdata = wdata;
  endfunction

  // An ERROR transfer may have reached its copy only if the copy was reset after the access. A core reset can end a
  // transfer with ERROR after the copy took it, and the copy's reset then clears what it wrote.
  function automatic void transfer_end(input outcome_t outcome);
    transfers[$].outcome = outcome;
    transfers[$].end_time = $realtime;
    if (outcome == ENDED_OKAY && !transfers[$].taken)
      report($sformatf("an AHB %s ended with OKAY without reaching its copy", transfer_text(transfers[$])));
    if (outcome == ENDED_ERROR && transfers[$].taken && !transfers[$].reset_after)
      report($sformatf("an AHB %s ended with ERROR, but its copy took it with no reset after the access",
                       transfer_text(transfers[$])));
    while (first_in_reach < transfers.size() && transfers[first_in_reach].outcome != IN_DATA_PHASE)
      first_in_reach++;
  endfunction

  // Tile accesses. Each one answers the oldest transfer to its copy that is still open and carries the same access.
  function automatic void take_access(input logic [6:0] tile_row, input logic write, input logic [9:0] word,
                                      input logic [31:0] wdata);
    int copy;
    int open;
    copy = copy_of(tile_row);
    accesses++;
    while (first_live < transfers.size() && closed(transfers[first_live]))
      first_live++;
    open = -1;
    for (int index = first_live; index < transfers.size(); index++) begin
      if (closed(transfers[index]))
        continue;
      if (transfers[index].copy == copy && transfers[index].write == write && transfers[index].word == word &&
          (!write || transfers[index].wdata == wdata)) begin
        transfers[index].taken = 1'b1;
        if (index >= first_after_reset && edges_since_release < HOLD_FCLK_CYCLES)
          report($sformatf("copy %0d took a %s %0d fclk edges after the fabric reset, inside the hold", copy,
                           transfer_text(transfers[index]), edges_since_release));
        return;
      end
      if (transfers[index].outcome == IN_DATA_PHASE)
        open = index;
    end
    if (open >= 0)
      report($sformatf("copy %0d took a %s during an AHB %s", copy, access_text(copy, write, word, wdata),
                       transfer_text(transfers[open])));
    else
      report($sformatf("copy %0d took a %s with no AHB transfer to answer for it", copy,
                       access_text(copy, write, word, wdata)));
  endfunction

  function automatic void copy_in_reset(input logic [6:0] tile_row);
    int copy;
    copy = copy_of(tile_row);
    for (int index = first_in_reach; index < transfers.size(); index++)
      if (transfers[index].taken && transfers[index].copy == copy)
        transfers[index].reset_after = 1'b1;
  endfunction

  function automatic void summary();
    int okay;
    int error;
    int error_taken;
    int aborted;
    int aborted_taken;
    okay = 0;
    error = 0;
    error_taken = 0;
    aborted = 0;
    aborted_taken = 0;
    foreach (transfers[index]) begin
      case (transfers[index].outcome)
        ENDED_OKAY: okay++;
        ENDED_ERROR: begin
          error++;
          error_taken += int'(transfers[index].taken);
        end
        ABORTED: begin
          aborted++;
          aborted_taken += int'(transfers[index].taken);
        end
        default: ;
      endcase
    end
    if (copies_watched != COPIES)
      report($sformatf("%0d of %0d copies have a monitor", copies_watched, COPIES));
    $display("copy port monitor: %s, %0d copies, %0d accesses, %0d OKAY, %0d ERROR (%0d taken), %0d aborted (%0d taken), %0d errors",
             errors == 0 ? "PASS" : "FAIL", copies_watched, accesses, okay, error, error_taken, aborted,
             aborted_taken, errors);
  endfunction

endpackage

// One copy's pins
module cluster_copy_port_monitor
  import cluster_copy_port_monitor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [6:0]  tile_row
);

  logic        armed = 1'b0;
  logic        accessed = 1'b0;
  longint      cycle = 0;
  longint      last_access = 0;
  logic        last_valid = 1'b0;
  logic        last_write;
  logic [9:0]  last_addr;
  logic [31:0] last_wdata;

  initial copies_watched++;

  // Checks start at the copy's first reset, because the port registers start undefined
  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if ({cfg_write, cfg_addr, cfg_wdata} != {last_write, last_addr, last_wdata} && !(cfg_valid && !last_valid))
        report($sformatf("copy %0d lines changed without a rising cfg_valid (write %0d to %0d, address 0x%03h to 0x%03h, data 0x%08h to 0x%08h)",
                         copy_of(tile_row), last_write, cfg_write, last_addr, cfg_addr, last_wdata, cfg_wdata));

      if (cfg_valid && rst_n) begin
        if (accessed && cycle - last_access < 4)
          report($sformatf("copy %0d took accesses %0d cycles apart", copy_of(tile_row), cycle - last_access));
        accessed = 1'b1;
        last_access = cycle;
        take_access(tile_row, cfg_write, cfg_addr, cfg_wdata);
      end

      if (!rst_n)
        copy_in_reset(tile_row);
    end

    armed = armed | !rst_n;
    last_valid = cfg_valid;
    last_write = cfg_write;
    last_addr = cfg_addr;
    last_wdata = cfg_wdata;
  end

endmodule

// AHB transfers at the cluster's slave port
module cluster_ahb_transfer_monitor
  import cluster_copy_port_monitor_pkg::*;
(
  input  logic        fclk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresp,
  input  logic [6:0]  cluster_row
);

  logic armed = 1'b0;
  logic data_phase = 1'b0;
  logic first_data_cycle = 1'b0;

  // Copy k has row cluster_row + k
  always @(cluster_row)
    first_row = cluster_row;

  // The slave takes the reset port as a synchronous reset, so a fabric reset seen at an fclk edge aborts the data phase
  // at that edge. The write data is taken at the end of the first data-phase cycle, the earliest edge at which the
  // crossing loads its held registers.
  always @(posedge fclk) begin
    if (!fabric_rst_n) begin
      if (data_phase)
        transfer_end(ABORTED);
      data_phase = 1'b0;
      armed = 1'b1;
      first_after_reset = transfers.size();
      edges_since_release = 0;
    end else if (armed) begin
      if (edges_since_release < HOLD_FCLK_CYCLES)
        edges_since_release++;
      if (data_phase && first_data_cycle)
        transfer_data(ahb_hwdata);
      first_data_cycle = 1'b0;
      if (data_phase && ahb_hready) begin
        transfer_end(ahb_hresp ? ENDED_ERROR : ENDED_OKAY);
        data_phase = 1'b0;
      end

      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        transfer_begin(ahb_haddr, ahb_hwrite);
        data_phase = 1'b1;
        first_data_cycle = 1'b1;
      end
    end
  end

  final summary();

endmodule
