`timescale 1ns/1ps

// AHB-Lite master of the cluster bench with protocol checks on the slave's responses
module cluster_ahb_master
  import cluster_bench_pkg::*;
(
  input  logic        fclk,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        address_phase,
  output logic        data_phase,
  output int          data_cycles,
  output int unsigned fclk_cycle
);

  localparam int HANG_CYCLES = 400;

  ahb_command_t pending [$];
  ahb_command_t address_command;
  ahb_command_t data_command;
  ahb_result_t  result_log [$];
  logic         address_valid;
  logic         data_valid;
  logic         error_started;
  int           reset_edges;
  int unsigned  issued;
  int unsigned  completed;
  logic         data_follows;
  logic         okay_ended;
  int           longest_okay [2];
  int           shortest_okay [2];
  int           okay_count [2];
  int           okay_lengths [2][HANG_CYCLES + 2];
  logic         read_held;
  logic [31:0]  read_data_held;
  int unsigned  read_held_since;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_started = 1'b0;
    address_command = '0;
    data_command = '0;
    data_cycles = 0;
    reset_edges = 0;
    issued = 0;
    completed = 0;
    data_follows = 1'b0;
    okay_ended = 1'b0;
    clear_access_lengths();
    read_held = 1'b0;
    read_data_held = '0;
    read_held_since = 0;
    fclk_cycle = 0;
  end

  assign address_phase = address_valid && address_command.select &&
                         (address_command.trans == HTRANS_NONSEQ || address_command.trans == HTRANS_SEQ);
  assign data_phase = data_valid;

  function automatic string describe(input ahb_command_t command);
    return $sformatf("%s of 0x%08h (size %0d, htrans %0d)", command.write ? "write" : "read", command.address,
                     command.size, command.trans);
  endfunction

  function automatic logic is_transfer(input ahb_command_t command);
    return command.select && (command.trans == HTRANS_NONSEQ || command.trans == HTRANS_SEQ);
  endfunction

  // Finish the access in its data phase
  task automatic complete(input logic [1:0] resp);
    ahb_result_t result;
    result.resp = resp;
    result.rdata = hrdata;
    result.wait_cycles = 16'(data_cycles);
    result.end_cycle = fclk_cycle;
    result.follows = data_follows;
    result_log.push_back(result);
    completed++;
    if (is_transfer(data_command) && !data_command.write) begin
      read_held = resp == RESP_OKAY;
      read_data_held = hrdata;
      read_held_since = fclk_cycle;
    end
    if (resp == RESP_ABORTED)
      return;
    if (data_command.expect_resp != RESP_ANY && resp != data_command.expect_resp)
      fail($sformatf("ahb: %s ended with %s, expected %s", describe(data_command), resp == RESP_ERROR ? "ERROR" : "OKAY",
                     data_command.expect_resp == RESP_ERROR ? "ERROR" : "OKAY"));
    if (resp == RESP_OKAY && data_command.check_data && !data_command.write &&
        ((hrdata ^ data_command.expect_data) & data_command.expect_mask) != 0)
      fail($sformatf("ahb: %s returned 0x%08h, expected 0x%08h", describe(data_command), hrdata,
                     data_command.expect_data & data_command.expect_mask));
    if (resp == RESP_OKAY && is_transfer(data_command)) begin
      okay_count[data_follows]++;
      okay_lengths[data_follows][data_cycles]++;
      if (data_cycles > longest_okay[data_follows])
        longest_okay[data_follows] = data_cycles;
      if (data_cycles < shortest_okay[data_follows])
        shortest_okay[data_follows] = data_cycles;
    end
  endtask

  always @(posedge fclk) begin
    fclk_cycle <= fclk_cycle + 1;

    if (!fabric_rst_n) begin
      // AHB-Lite keeps HREADYOUT high while the slave is in reset
      reset_edges++;
      if (reset_edges >= 4 && (!hready || hresp))
        fail("ahb: hreadyout low or hresp high while the fabric is in reset");
      read_held = 1'b0;
      if (data_valid)
        complete(RESP_ABORTED);
      if (address_valid) begin
        data_command = address_command;
        data_cycles = 0;
        complete(RESP_ABORTED);
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_started = 1'b0;
      data_cycles = 0;
      data_follows = 1'b0;
      hsel <= 1'b0;
      htrans <= HTRANS_IDLE;
      hwrite <= 1'b0;
    end else begin
      reset_edges = 0;
      okay_ended = 1'b0;

      // Read data holds from one OKAY read to the next, across writes and core resets. A read that ends with ERROR
      // stops the check, because the interface leaves its data open.
      if (read_held && hrdata !== read_data_held &&
          !(data_valid && is_transfer(data_command) && !data_command.write && hready))
        fail($sformatf("ahb: hrdata changed from 0x%08h to 0x%08h %0d fclk cycles after the last read, with no read ending%s",
                       read_data_held, hrdata, fclk_cycle - read_held_since,
                       data_valid ? $sformatf(" (data phase of a %s)", describe(data_command)) : ""));

      // data phase of this cycle
      if (data_valid && !is_transfer(data_command)) begin
        if (!hready || hresp)
          fail($sformatf("ahb: %s did not get a zero-wait OKAY", describe(data_command)));
        complete(RESP_OKAY);
        data_valid = 1'b0;
      end else if (data_valid) begin
        data_cycles++;
        if (error_started && !(hready && hresp))
          fail($sformatf("ahb: %s, first ERROR cycle not followed by the second", describe(data_command)));
        if (hready && hresp && !error_started)
          fail($sformatf("ahb: %s, ERROR response of one cycle", describe(data_command)));
        if (hready) begin
          complete(hresp ? RESP_ERROR : RESP_OKAY);
          okay_ended = !hresp;
          data_valid = 1'b0;
        end else begin
          error_started = hresp;
          if (data_cycles > HANG_CYCLES)
            fail($sformatf("ahb: %s still waits after %0d fclk cycles", describe(data_command), data_cycles));
        end
      end else if (!hready || hresp) begin
        fail("ahb: hreadyout low or hresp high with no transfer in its data phase");
      end

      // next address phase once the present one is taken
      if (hready) begin
        data_valid = address_valid;
        data_command = address_command;
        data_follows = okay_ended;
        data_cycles = 0;
        error_started = 1'b0;
        hwdata <= address_valid && address_command.write ? address_command.wdata : $urandom;
        address_valid = pending.size() != 0;
        if (address_valid) begin
          address_command = pending.pop_front();
          hsel <= address_command.select;
          haddr <= address_command.address;
          htrans <= address_command.trans;
          hwrite <= address_command.write;
          hsize <= address_command.size;
          hburst <= address_command.trans == HTRANS_BUSY ? 3'd1 : 3'd0;
        end else begin
          hsel <= 1'b0;
          htrans <= HTRANS_IDLE;
          hwrite <= 1'b0;
          haddr <= $urandom;
        end
      end
    end
  end

  // Queue a command; the engine checks its response
  task automatic issue(input ahb_command_t command);
    pending.push_back(command);
    issued++;
  endtask

  // Put a command on the bus at once, in the cycle that is running, as a master leaving reset with the slave would
  task automatic drive_now(input ahb_command_t command);
    if (address_valid || data_valid || pending.size() != 0)
      fail("ahb: a command was to start at once while the bus was busy");
    address_command = command;
    address_valid = 1'b1;
    issued++;
    hsel = command.select;
    haddr = command.address;
    htrans = command.trans;
    hwrite = command.write;
    hsize = command.size;
    hburst = 3'd0;
  endtask

  task automatic wait_idle();
    while (completed != issued)
      @(negedge fclk);
  endtask

  task automatic transfer(input ahb_command_t command, output ahb_result_t result);
    issue(command);
    wait_idle();
    result = result_log[$];
  endtask

  // Lengths of the accesses that ended with OKAY, in data-phase cycles, by what came before the address phase
  function automatic int longest_access(input int follows);
    return longest_okay[follows];
  endfunction

  function automatic int shortest_access(input int follows);
    return shortest_okay[follows];
  endfunction

  function automatic int access_count(input int follows);
    return okay_count[follows];
  endfunction

  function automatic void clear_access_lengths();
    for (int follows = 0; follows < 2; follows++) begin
      longest_okay[follows] = 0;
      shortest_okay[follows] = HANG_CYCLES;
      okay_count[follows] = 0;
      for (int cycles = 0; cycles < HANG_CYCLES + 2; cycles++)
        okay_lengths[follows][cycles] = 0;
    end
  endfunction

  // The same lengths as LENGTH:COUNT pairs, in fclk cycles with the address phase
  function automatic string access_lengths(input int follows);
    string pairs = "";
    for (int cycles = 0; cycles < HANG_CYCLES + 2; cycles++)
      if (okay_lengths[follows][cycles] != 0)
        pairs = {pairs, $sformatf(" %0d:%0d", cycles + 1, okay_lengths[follows][cycles])};
    return pairs;
  endfunction

endmodule
