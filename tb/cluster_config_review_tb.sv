`timescale 1ns/1ps

// Review cases of the configuration path, checked at the AHB port and at every copy's configuration pins
module cluster_config_review_tb;

  // Icarus cannot compile the cluster bench package (a function with an output argument), so the few constants this
  // bench needs are repeated here from the Interface

  // sizes and register words
  localparam int DEPTH = 5;
  localparam int COPIES = 8;
  localparam int SLOTS = 32;
  localparam int QUANTUM_WORD = 'h080;
  localparam int BUCKET_WORD = 'h090;
  localparam int ERROR_WORD = 'h0A0;
  localparam int IDENTITY_WORD = 'h0A1;
  localparam logic [31:0] BUCKET_RESET = 32'h0004_0100;
  localparam logic [31:0] IDENTITY_MASK = 32'hFFE0_FFFF;
  localparam int ROW = 20;
  localparam int COLUMN = 5;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY = 2'd2;
  localparam logic [1:0] RESP_ABORTED = 2'd3;

  // clocks and timing rules
  localparam real CORE_PERIOD_NS = 0.833;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int HOLD_FCLK_CYCLES = 64;
  localparam int TILE_SPACING = 4;
  localparam int PLAN_SPACING = 6;
  localparam int SHORTEST_ACCESS = 9;
  localparam int LONGEST_ACCESS = 10;

  // run limits
  localparam real TIME_LIMIT_NS = 200000.0;
  localparam int HANG_CYCLES = 400;
  localparam int READY_ATTEMPTS = 200;
  localparam int CASES = 12;
  localparam int REPORT_LIMIT = 8;
  localparam int PHASE_STEPS = 48;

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

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic [15:0] wait_cycles;
    logic [31:0] end_cycle;
  } ahb_result_t;

  typedef struct packed {
    logic [2:0]  copy;
    logic        write;
    logic [9:0]  address;
    logic [31:0] wdata;
    logic        in_reset;
    logic [15:0] resets;
    logic [31:0] cycle;
  } port_access_t;

  // Icarus keeps no queue of structures, so the queues hold their bits
  typedef logic [$bits(ahb_command_t)-1:0] command_bits_t;
  typedef logic [$bits(port_access_t)-1:0] access_bits_t;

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

  // links, idle with every partner held in reset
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
  logic [7:0]    cross_in_valid;
  logic [1151:0] cross_in_flit;
  logic [7:0]    cross_in_ready;
  logic [15:0]   cross_in_credit;
  logic [7:0]    cross_out_valid;
  logic [1151:0] cross_out_flit;
  logic [7:0]    cross_out_ready;
  logic [15:0]   cross_out_credit;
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

  assign ahb_hready = ahb_hreadyout;

  // Case bookkeeping

  string case_name = "setup";
  int    case_errors;
  int    case_index;
  int    cases_passed;
  int    hold_errors;
  int    hold_errors_reported;
  int    spacing_errors;

  task automatic error(input string reason);
    case_errors++;
    if (case_errors <= REPORT_LIMIT)
      $display("%0t ns %s: %s", $time, case_name, reason);
  endtask

  task automatic begin_case(input string name, input string title);
    case_name = name;
    case_errors = 0;
    $display("%0t ns %s: %s", $time, name, title);
  endtask

  // The port monitors keep their own totals, which cases C11 and C12 report
  task automatic hold_error(input string reason);
    hold_errors++;
    if (hold_errors <= REPORT_LIMIT)
      $display("%0t ns hold: %s", $time, reason);
  endtask

  task automatic spacing_error(input string reason);
    spacing_errors++;
    if (spacing_errors <= REPORT_LIMIT)
      $display("%0t ns spacing: %s", $time, reason);
  endtask

  task automatic end_case();
    string line;
    line = $sformatf("config-review:%s %s", case_name, case_errors == 0 ? "PASS" : "FAIL");
    if (case_errors != 0)
      line = {line, $sformatf(" (%0d errors)", case_errors)};
    else
      cases_passed++;
    $display("%s", line);
    case_index++;
    case_name = "between cases";
  endtask

  // Clocks

  real fabric_shift_ns = 0.0;
  real last_clk_edge = 0.0;
  int unsigned core_cycle;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    core_cycle++;
  end

  // A phase step stretches one low phase of fclk, which an asynchronous crossing must accept
  initial begin
    fclk = 1'b0;
    #0.37;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fclk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fclk = 1'b0;
      if (fabric_shift_ns > 0.0) begin
        #(fabric_shift_ns);
        fabric_shift_ns = 0.0;
      end
    end
  end

  // Configuration pins of every copy

  access_bits_t port_log [$];
  access_bits_t expected_log [$];
  int   tile_resets [COPIES];
  logic tile_in_reset [COPIES];
  int   tile_reset_cycle [COPIES];
  int   shortest_spacing = 1 << 30;
  int   lines_changed_in_reset;
  logic port_checks_on = 1'b0;

  for (genvar k = 0; k < COPIES; k++) begin : g_port
    wire        tile_clk = dut.g_tile[k].u_tile.clk;
    wire        tile_rst_n = dut.g_tile[k].u_tile.rst_n;
    wire        valid = dut.g_tile[k].u_tile.cfg_valid;
    wire [42:0] lines = {dut.g_tile[k].u_tile.cfg_write, dut.g_tile[k].u_tile.cfg_addr, dut.g_tile[k].u_tile.cfg_wdata};

    logic [42:0] last_access;
    logic        accessed = 1'b0;
    logic        was_in_reset = 1'b1;
    logic        quiet = 1'b0;
    logic        reset_pending = 1'b0;
    int          last_cycle;
    int          cycle;
    port_access_t record;

    // An asynchronous core reset may clear the top's registers before the copy sees its own reset
    always @(negedge core_rst_n)
      reset_pending = 1'b1;

    always @(posedge tile_clk) begin
      cycle++;
      if (!tile_rst_n && !was_in_reset) begin
        tile_resets[k]++;
        tile_reset_cycle[k] = core_cycle;
      end
      tile_in_reset[k] = !tile_rst_n;

      // The hold rule applies from the tile's release until the next core reset starts
      if (!tile_rst_n)
        reset_pending = 1'b0;
      if (!tile_rst_n || !core_rst_n || reset_pending)
        quiet = 1'b0;
      else if (was_in_reset)
        quiet = 1'b1;

      if (port_checks_on && tile_rst_n && $isunknown(valid))
        hold_error($sformatf("copy %0d: cfg_valid unknown out of reset", k));

      if (valid === 1'b1) begin
        record.copy = 3'(k);
        record.write = lines[42];
        record.address = lines[41:32];
        record.wdata = lines[31:0];
        record.in_reset = !tile_rst_n;
        record.resets = 16'(tile_resets[k]);
        record.cycle = core_cycle;
        port_log.push_back(record);
        if ($isunknown(lines[42:32]) || (lines[42] && $isunknown(lines[31:0])))
          hold_error($sformatf("copy %0d: cfg_valid high with unknown write, address or data lines", k));
        if (accessed && cycle - last_cycle < shortest_spacing)
          shortest_spacing = cycle - last_cycle;
        if (accessed && cycle - last_cycle < TILE_SPACING)
          spacing_error($sformatf("copy %0d: accesses %0d cycles apart", k, cycle - last_cycle));
        accessed = 1'b1;
        last_cycle = cycle;
        last_access = lines;
      end else if (accessed && lines !== last_access) begin
        if (quiet)
          hold_error($sformatf("copy %0d: lines changed from %h to %h with cfg_valid low", k, last_access, lines));
        else
          lines_changed_in_reset++;
        last_access = lines;
      end
      was_in_reset = !tile_rst_n;
    end
  end

  // AHB-Lite master

  command_bits_t pending [$];
  ahb_command_t address_command;
  ahb_command_t data_command;
  ahb_result_t  last_result;
  logic         address_valid = 1'b0;
  logic         data_valid = 1'b0;
  logic         error_started = 1'b0;
  logic         hung = 1'b0;
  int           data_cycles;
  int unsigned  issued;
  int unsigned  completed;
  int unsigned  fclk_cycle;
  real          data_phase;
  logic         read_held = 1'b0;
  logic [31:0]  read_data_held;
  int           length_shortest;
  int           length_longest;
  int           length_count [32];
  real          phase_of_length [32];

  function automatic logic is_transfer(input ahb_command_t command);
    return command.select && (command.trans == HTRANS_NONSEQ || command.trans == HTRANS_SEQ);
  endfunction

  function automatic string describe(input ahb_command_t command);
    return $sformatf("%s of copy %0d word 0x%03h", command.write ? "write" : "read", command.address[14:12],
                     command.address[11:2]);
  endfunction

  task automatic finish_transfer(input ahb_command_t command, input logic [1:0] resp);
    port_access_t access;
    int length;
    last_result.resp = resp;
    last_result.rdata = ahb_hrdata;
    last_result.wait_cycles = 16'(data_cycles);
    last_result.end_cycle = fclk_cycle;
    completed++;
    if (resp == RESP_ABORTED)
      return;
    if (command.expect_resp != RESP_ANY && resp != command.expect_resp)
      error($sformatf("%s ended with %s", describe(command), resp == RESP_ERROR ? "ERROR" : "OKAY"));
    if (resp == RESP_OKAY && is_transfer(command) && !command.write) begin
      read_held = 1'b1;
      read_data_held = ahb_hrdata;
      if (command.check_data && ((ahb_hrdata ^ command.expect_data) & command.expect_mask) != 0)
        error($sformatf("%s returned 0x%08h, expected 0x%08h", describe(command), ahb_hrdata,
                        command.expect_data & command.expect_mask));
    end
    if (resp == RESP_OKAY && is_transfer(command)) begin
      access = '0;
      access.copy = command.address[14:12];
      access.write = command.write;
      access.address = command.address[11:2];
      access.wdata = command.wdata;
      expected_log.push_back(access);
      length = data_cycles + 1;
      if (length < length_shortest)
        length_shortest = length;
      if (length > length_longest)
        length_longest = length;
      if (length < 32) begin
        length_count[length]++;
        phase_of_length[length] = data_phase;
      end
    end
  endtask

  always @(posedge fclk) begin
    if (!fabric_rst_n) begin
      if (data_valid)
        finish_transfer(data_command, RESP_ABORTED);
      if (address_valid)
        finish_transfer(address_command, RESP_ABORTED);
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_started = 1'b0;
      data_cycles = 0;
      read_held = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else begin
      // read data holds from one OKAY read to the next
      if (read_held && ahb_hrdata !== read_data_held &&
          !(data_valid && is_transfer(data_command) && !data_command.write && ahb_hreadyout && !ahb_hresp)) begin
        error($sformatf("hrdata changed from 0x%08h to 0x%08h with no read ending%s", read_data_held, ahb_hrdata,
                        data_valid ? $sformatf(" (data phase of a %s)", describe(data_command)) : ""));
        read_data_held = ahb_hrdata;
      end

      // data phase
      if (data_valid && !is_transfer(data_command)) begin
        if (!ahb_hreadyout || ahb_hresp)
          error("an IDLE transfer did not get a zero-wait OKAY");
        finish_transfer(data_command, RESP_OKAY);
        data_valid = 1'b0;
      end else if (data_valid) begin
        data_cycles++;
        if (error_started && !(ahb_hreadyout && ahb_hresp))
          error($sformatf("%s: first ERROR cycle not followed by the second", describe(data_command)));
        if (ahb_hreadyout && ahb_hresp && !error_started)
          error($sformatf("%s: ERROR response of one cycle", describe(data_command)));
        if (ahb_hreadyout) begin
          finish_transfer(data_command, ahb_hresp ? RESP_ERROR : RESP_OKAY);
          data_valid = 1'b0;
        end else begin
          error_started = ahb_hresp;
          if (data_cycles == HANG_CYCLES) begin
            hung = 1'b1;
            error($sformatf("%s still waits after %0d fclk cycles", describe(data_command), data_cycles));
          end
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        error("hreadyout low or hresp high with no transfer in its data phase");
      end

      // next address phase once the present one is taken
      if (ahb_hreadyout) begin
        data_valid = address_valid;
        data_command = address_command;
        data_cycles = 0;
        error_started = 1'b0;
        data_phase = $realtime - last_clk_edge;
        ahb_hwdata <= address_valid && address_command.write ? address_command.wdata : $urandom;
        address_valid = pending.size() != 0;
        if (address_valid) begin
          address_command = pending.pop_front();
          ahb_hsel <= address_command.select;
          ahb_haddr <= address_command.address;
          ahb_htrans <= address_command.trans;
          ahb_hwrite <= address_command.write;
          ahb_hsize <= address_command.size;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= HTRANS_IDLE;
          ahb_hwrite <= 1'b0;
          ahb_haddr <= $urandom;
        end
      end
    end
    fclk_cycle++;
  end

  task automatic issue(input ahb_command_t command);
    pending.push_back(command);
    issued++;
  endtask

  // Put a command on the bus in the cycle that is running, as a master leaving reset together with the slave would
  task automatic drive_now(input ahb_command_t command);
    if (address_valid || data_valid || pending.size() != 0)
      error("a command was to start at once while the bus was busy");
    address_command = command;
    address_valid = 1'b1;
    issued++;
    ahb_hsel = command.select;
    ahb_haddr = command.address;
    ahb_htrans = command.trans;
    ahb_hwrite = command.write;
    ahb_hsize = command.size;
  endtask

  // A hung bus is cleared by a fabric reset so that the later cases still run
  task automatic wait_idle();
    while (completed != issued && !hung)
      @(negedge fclk);
    if (hung) begin
      fabric_rst_n = 1'b0;
      repeat (2) @(posedge fclk);
      #0.1;
      fabric_rst_n = 1'b1;
      hung = 1'b0;
      pending.delete();
      completed = issued;
      repeat (HOLD_FCLK_CYCLES + 4) @(negedge fclk);
    end
  endtask

  task automatic transfer(input ahb_command_t command);
    issue(command);
    wait_idle();
  endtask

  // Register model

  logic [31:0] model [COPIES][1024];

  function automatic logic [31:0] word_mask(input int word);
    if (word < 'h080)
      return 32'h0000_0007;
    if (word < 'h090)
      return 32'h0000_003F;
    if (word < 'h0A0)
      return 32'h000F_01FF;
    if (word == IDENTITY_WORD)
      return IDENTITY_MASK;
    return 32'h0;
  endfunction

  function automatic logic [31:0] identity(input int copy);
    return {11'd0, 5'd0, 4'(DEPTH), 4'(COLUMN), 1'b0, 7'(ROW + copy)};
  endfunction

  task automatic reset_model();
    for (int copy = 0; copy < COPIES; copy++)
      for (int word = 0; word < 1024; word++)
        model[copy][word] = word >= BUCKET_WORD && word < ERROR_WORD ? BUCKET_RESET :
                            word == IDENTITY_WORD ? identity(copy) : 32'h0;
  endtask

  function automatic ahb_command_t command(input logic write, input int copy, input int word, input logic [31:0] wdata);
    ahb_command_t result;
    result = '0;
    result.trans = HTRANS_NONSEQ;
    result.select = 1'b1;
    result.write = write;
    result.size = HSIZE_WORD;
    result.address = tile_address(copy, word);
    result.wdata = wdata;
    result.expect_resp = RESP_OKAY;
    result.check_data = !write;
    result.expect_data = model[copy][word];
    result.expect_mask = word_mask(word);
    return result;
  endfunction

  task automatic write_word(input int copy, input int word, input logic [31:0] value);
    issue(command(1'b1, copy, word, value));
    if (word != IDENTITY_WORD && word != ERROR_WORD)
      model[copy][word] = value & word_mask(word);
  endtask

  task automatic read_word(input int copy, input int word);
    issue(command(1'b0, copy, word, '0));
  endtask

  function automatic logic [31:0] bucket_value(input int seed);
    logic [31:0] value;
    value = $urandom;
    value[8:0] = 9'(seed * 97 + 13);
    value[19:16] = 4'(seed * 5 + 1);
    return value;
  endfunction

  // Every OKAY transfer since the last check made exactly one access, at its own copy, in order
  task automatic check_port_log(input string what);
    port_access_t seen;
    port_access_t wanted;
    repeat (16) @(posedge clk);
    if (port_log.size() != expected_log.size())
      error($sformatf("%s: %0d accesses at the copies for %0d OKAY transfers", what, port_log.size(),
                      expected_log.size()));
    for (int index = 0; index < port_log.size() && index < expected_log.size(); index++) begin
      seen = port_log[index];
      wanted = expected_log[index];
      if (seen.copy != wanted.copy || seen.write != wanted.write || seen.address != wanted.address ||
          (wanted.write && seen.wdata != wanted.wdata) || seen.in_reset)
        error($sformatf({"%s: access %0d seen as %s of copy %0d word 0x%03h data 0x%08h%s, ",
                         "expected %s of copy %0d word 0x%03h data 0x%08h"},
                        what, index, seen.write ? "write" : "read", seen.copy, seen.address, seen.wdata,
                        seen.in_reset ? " in reset" : "", wanted.write ? "write" : "read", wanted.copy,
                        wanted.address, wanted.wdata));
    end
    port_log.delete();
    expected_log.delete();
  endtask

  // Resets

  task automatic wait_tiles_out_of_reset();
    logic any_in_reset;
    do begin
      @(negedge clk);
      any_in_reset = 1'b0;
      for (int copy = 0; copy < COPIES; copy++)
        if (tile_in_reset[copy] !== 1'b0)
          any_in_reset = 1'b1;
    end while (any_in_reset);
  endtask

  // Reads until the core side answers OKAY again, which it does once it is ready after a core reset
  task automatic wait_core_ready(output int attempts);
    ahb_command_t probe;
    attempts = 0;
    do begin
      probe = command(1'b0, attempts % COPIES, IDENTITY_WORD, '0);
      probe.expect_resp = RESP_ANY;
      transfer(probe);
      attempts++;
    end while (last_result.resp != RESP_OKAY && attempts < READY_ATTEMPTS);
    if (last_result.resp != RESP_OKAY)
      error("the core side did not become ready after the core reset");
  endtask

  task automatic settle_after_core_reset();
    int attempts;
    wait (core_rst_n === 1'b1);
    wait_tiles_out_of_reset();
    reset_model();
    wait_core_ready(attempts);
  endtask

  task automatic pulse_core_reset(input real width_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  // The fabric reset may fall at any time but is released just after a rising edge of fclk
  task automatic pulse_fabric_reset(input int edges);
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  // Cases

  task automatic case_single_accesses();
    begin_case("C1", "one access at a time at every copy, written, read back and identified");
    for (int copy = 0; copy < COPIES; copy++) begin
      write_word(copy, BUCKET_WORD + copy, bucket_value(copy));
      wait_idle();
      read_word(copy, BUCKET_WORD + copy);
      wait_idle();
      read_word(copy, IDENTITY_WORD);
      wait_idle();
      write_word(copy, slot_word(copy % 4, copy * 3), 32'(4 + copy % 4));
      wait_idle();
      read_word(copy, slot_word(copy % 4, copy * 3));
      wait_idle();
    end
    check_port_log("single accesses");
    end_case();
  endtask

  task automatic case_same_copy();
    int copies [3] = '{2, 5, 7};
    begin_case("C2", "back-to-back transfers to one copy");
    for (int index = 0; index < 3; index++) begin
      int copy;
      copy = copies[index];
      write_word(copy, BUCKET_WORD + 1, bucket_value(11 + index));
      write_word(copy, BUCKET_WORD + 2, bucket_value(21 + index));
      read_word(copy, BUCKET_WORD + 1);
      read_word(copy, BUCKET_WORD + 2);
      write_word(copy, BUCKET_WORD + 1, bucket_value(31 + index));
      read_word(copy, BUCKET_WORD + 1);
      read_word(copy, BUCKET_WORD + 1);
      write_word(copy, BUCKET_WORD + 2, bucket_value(41 + index));
      write_word(copy, BUCKET_WORD + 2, bucket_value(51 + index));
      read_word(copy, BUCKET_WORD + 2);
      read_word(copy, IDENTITY_WORD);
      read_word(copy, BUCKET_WORD + 2);
    end
    wait_idle();
    check_port_log("back-to-back at one copy");
    end_case();
  endtask

  task automatic case_across_copies();
    int write_order [8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    int read_order [10] = '{7, 0, 3, 4, 4, 3, 0, 7, 1, 6};
    begin_case("C3", "back-to-back transfers to different copies in both halves");
    for (int index = 0; index < 8; index++)
      write_word(write_order[index], BUCKET_WORD + 3, bucket_value(60 + write_order[index]));
    for (int index = 0; index < 10; index++)
      read_word(read_order[index], BUCKET_WORD + 3);
    for (int round = 0; round < 3; round++) begin
      read_word(3, BUCKET_WORD + 3);
      write_word(4, BUCKET_WORD + 3, bucket_value(70 + round));
      read_word(4, BUCKET_WORD + 3);
      write_word(3, BUCKET_WORD + 3, bucket_value(80 + round));
      read_word(3, BUCKET_WORD + 3);
      read_word(4, BUCKET_WORD + 3);
      read_word(0, IDENTITY_WORD);
      read_word(7, IDENTITY_WORD);
    end
    wait_idle();
    check_port_log("back-to-back across copies");
    end_case();
  endtask

  task automatic case_read_after_write();
    begin_case("C4", "reads right after writes, same copy, same half and other half");
    for (int copy = 0; copy < COPIES; copy++) begin
      int word;
      word = quantum_word(copy % 4, (copy + 1) % 4);
      write_word(copy, word, 32'(copy * 7 + 5));
      read_word(copy, word);
      read_word(copy ^ 4, word);
      write_word(copy ^ 1, word, 32'(copy * 11 + 3));
      read_word(copy, word);
      read_word(copy ^ 1, word);
    end
    wait_idle();
    check_port_log("reads after writes");
    end_case();
  endtask

  task automatic case_read_data_hold();
    ahb_command_t bad;
    logic [31:0] held;
    begin_case("C5", "hrdata holds across writes, idle cycles, ERROR transfers and a core reset");
    write_word(1, BUCKET_WORD + 3, bucket_value(90));
    read_word(1, BUCKET_WORD + 3);
    wait_idle();
    held = ahb_hrdata;
    write_word(1, BUCKET_WORD + 4, bucket_value(91));
    write_word(2, BUCKET_WORD + 4, bucket_value(92));
    write_word(6, BUCKET_WORD + 4, bucket_value(93));
    write_word(5, BUCKET_WORD + 3, bucket_value(94));
    wait_idle();
    repeat (20) @(negedge fclk);
    bad = command(1'b0, 6, BUCKET_WORD + 4, '0);
    bad.size = HSIZE_BYTE;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    bad = command(1'b0, 6, BUCKET_WORD + 4, '0);
    bad.address[15] = 1'b1;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    wait_idle();
    check_port_log("writes after a read");
    if (ahb_hrdata !== held)
      error($sformatf("hrdata 0x%08h after writes and ERROR transfers, the last read returned 0x%08h", ahb_hrdata,
                      held));

    // reads that end ERROR while the core is in reset leave the data too
    @(negedge fclk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge fclk);
    bad = command(1'b0, 5, BUCKET_WORD + 3, '0);
    bad.expect_resp = RESP_ERROR;
    transfer(bad);
    core_rst_n = 1'b1;
    repeat (2) @(negedge fclk);
    if (ahb_hrdata !== held)
      error($sformatf("hrdata 0x%08h after a core reset and a read that ended ERROR, expected 0x%08h", ahb_hrdata,
                      held));
    settle_after_core_reset();
    read_word(6, BUCKET_WORD + 4);
    wait_idle();
    check_port_log("after the core reset");
    end_case();
  endtask

  task automatic case_error_responses();
    ahb_command_t bad;
    ahb_command_t idle;
    begin_case("C6", "ERROR transfers back-to-back with good ones make no access");
    write_word(3, BUCKET_WORD + 5, bucket_value(100));
    write_word(4, BUCKET_WORD + 5, bucket_value(101));
    write_word(0, BUCKET_WORD + 5, bucket_value(102));
    wait_idle();
    check_port_log("before the ERROR transfers");

    bad = command(1'b0, 3, BUCKET_WORD + 5, '0);
    bad.size = HSIZE_BYTE;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    write_word(3, BUCKET_WORD + 5, bucket_value(103));
    bad = command(1'b1, 4, BUCKET_WORD + 5, bucket_value(104));
    bad.address[1] = 1'b1;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    read_word(4, BUCKET_WORD + 5);
    read_word(3, BUCKET_WORD + 5);
    bad = command(1'b1, 0, BUCKET_WORD + 5, bucket_value(105));
    bad.address[15] = 1'b1;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    idle = command(1'b0, 0, BUCKET_WORD + 5, '0);
    idle.trans = HTRANS_IDLE;
    idle.check_data = 1'b0;
    issue(idle);
    read_word(0, BUCKET_WORD + 5);
    bad = command(1'b1, 7, BUCKET_WORD + 5, bucket_value(106));
    bad.size = HSIZE_BYTE;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    bad = command(1'b1, 7, BUCKET_WORD + 5, bucket_value(107));
    bad.address[0] = 1'b1;
    bad.expect_resp = RESP_ERROR;
    issue(bad);
    read_word(7, BUCKET_WORD + 5);
    wait_idle();
    check_port_log("with ERROR transfers");
    end_case();
  endtask

  // A core reset pulse from before the address phase to after the end of one write or read, in steps of 0.5 ns
  task automatic case_core_reset_sweep();
    real widths [3] = '{0.3, 2.5, 10.0};
    int points;
    int okay_count;
    int error_count;
    int performed_before_error;
    int longest_gap;
    int into_reset;
    begin_case("C7", "core reset at every point of a write and of a read");
    for (int step = 0; step < 48; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int copy;
        int word;
        int resets_before [COPIES];
        int first_access_cycle;
        port_access_t entry;
        ahb_result_t result;
        int writes_after;
        int accesses_before;
        logic [31:0] value;
        ahb_command_t access;
        real offset;

        copy = kind == 0 ? (step % 2 == 0 ? 3 : 4) : (step % 2 == 0 ? 5 : 1);
        word = BUCKET_WORD + 9;
        value = bucket_value(200 + step);
        offset = -1.0 + 0.5 * step;
        port_log.delete();
        expected_log.delete();
        for (int other = 0; other < COPIES; other++)
          resets_before[other] = tile_resets[other];
        if (kind == 0) begin
          access = command(1'b1, copy, word, value);
        end else begin
          access = command(1'b0, copy, IDENTITY_WORD, '0);
        end
        access.expect_resp = RESP_ANY;

        @(negedge fclk);
        issue(access);
        fork
          begin
            #(FABRIC_PERIOD_NS / 2.0 + offset);
            pulse_core_reset(widths[step % 3]);
          end
          wait_idle();
        join
        result = last_result;
        points++;
        if (result.resp == RESP_OKAY)
          okay_count++;
        else
          error_count++;
        settle_after_core_reset();
        if (tile_resets[copy] == resets_before[copy])
          error($sformatf("offset %0.1f ns: copy %0d was not reset", offset, copy));

        // No write reaches a copy after its reset, and an OKAY transfer made exactly one access before it
        writes_after = 0;
        accesses_before = 0;
        for (int index = 0; index < port_log.size(); index++) begin
          entry = port_log[index];
          if (entry.write && entry.resets > resets_before[entry.copy] && !entry.in_reset)
            writes_after++;
          if (entry.in_reset)
            into_reset++;
          if (entry.copy == copy && entry.resets == resets_before[copy] && !entry.in_reset &&
              entry.write == (kind == 0) && entry.address == (kind == 0 ? word : IDENTITY_WORD)) begin
            accesses_before++;
            first_access_cycle = entry.cycle;
          end
        end
        if (writes_after != 0)
          error($sformatf("offset %0.1f ns: %0d writes reached a copy after the core reset", offset, writes_after));
        if (result.resp == RESP_OKAY && accesses_before != 1)
          error($sformatf("offset %0.1f ns: %s ended OKAY with %0d accesses before the reset", offset, describe(access),
                          accesses_before));
        // Allowed by the Interface, since the copy's reset follows, and counted
        if (result.resp == RESP_ERROR && accesses_before != 0) begin
          if (performed_before_error == 0)
            $display("%s", $sformatf({"EXAMPLE offset %0.1f ns, reset of %0.1f ns: %s ended ERROR, its access was at ",
                                      "the copy in clk cycle %0d and the copy entered reset in cycle %0d"},
                                     offset, widths[step % 3], describe(access), first_access_cycle,
                                     tile_reset_cycle[copy]));
          performed_before_error++;
          if (tile_reset_cycle[copy] - first_access_cycle > longest_gap)
            longest_gap = tile_reset_cycle[copy] - first_access_cycle;
        end
        if (accesses_before > 1)
          error($sformatf("offset %0.1f ns: %s reached its copy %0d times", offset, describe(access), accesses_before));

        // every register of the copy is back at its reset value
        port_log.delete();
        expected_log.delete();
        read_word(copy, word);
        read_word(copy, IDENTITY_WORD);
        wait_idle();
        check_port_log($sformatf("reads after the reset at offset %0.1f ns", offset));
      end
    end
    $display("%s", $sformatf({"FIGURE core_reset_points %0d okay %0d error %0d error_after_access_at_copy %0d ",
                              "(at most %0d cycles before the copy's reset) access_into_reset %0d"},
                             points, okay_count, error_count, performed_before_error, longest_gap, into_reset));
    end_case();
  endtask

  // A fabric reset from before the address phase to after the end of one write or read, in steps of 0.5 ns
  task automatic case_fabric_reset_sweep();
    int points;
    int crossed;
    int dropped;
    begin_case("C8", "fabric reset at every point of a write and of a read");
    for (int step = 0; step < 48; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int copy;
        int word;
        int matching;
        int reads;
        port_access_t entry;
        logic [31:0] old_value;
        logic [31:0] value;
        ahb_command_t access;
        ahb_command_t check;
        real offset;

        copy = kind == 0 ? (step % 2 == 0 ? 6 : 1) : (step % 2 == 0 ? 2 : 7);
        word = BUCKET_WORD + 10;
        old_value = model[copy][word];
        value = bucket_value(300 + step) & word_mask(word);
        offset = -1.0 + 0.5 * step;
        port_log.delete();
        expected_log.delete();
        if (kind == 0)
          access = command(1'b1, copy, word, value);
        else
          access = command(1'b0, copy, IDENTITY_WORD, '0);
        access.expect_resp = RESP_ANY;

        @(negedge fclk);
        issue(access);
        fork
          begin
            #(FABRIC_PERIOD_NS / 2.0 + offset);
            pulse_fabric_reset(1 + step % 2);
          end
          wait_idle();
        join
        wait (fabric_rst_n === 1'b1);
        points++;

        // A read of another copy's word must not take the data of the access before the reset
        check = command(1'b0, copy ^ 4, word, '0);
        transfer(check);
        check = command(1'b0, copy, word, '0);
        check.expect_resp = RESP_OKAY;
        check.check_data = 1'b0;
        transfer(check);
        matching = 0;
        for (int index = 0; index < port_log.size(); index++) begin
          entry = port_log[index];
          if (entry.copy == copy && entry.address == (kind == 0 ? word : IDENTITY_WORD) && entry.write == (kind == 0))
            matching++;
        end
        if (matching > 1)
          error($sformatf("offset %0.1f ns: %s reached its copy %0d times", offset, describe(access), matching));
        if (kind == 0) begin
          if (matching == 1 && last_result.rdata != value)
            error($sformatf("offset %0.1f ns: the write reached its copy but reads back 0x%08h, wrote 0x%08h", offset,
                            last_result.rdata, value));
          if (matching == 0 && last_result.rdata != old_value)
            error($sformatf("offset %0.1f ns: the write did not reach its copy but reads back 0x%08h, was 0x%08h",
                            offset, last_result.rdata, old_value));
          if (matching == 1)
            crossed++;
          else
            dropped++;
          model[copy][word] = last_result.rdata;
        end
        for (int index = 0; index < port_log.size(); index++) begin
          entry = port_log[index];
          if (entry.write && !(kind == 0 && entry.copy == copy && entry.address == word && entry.wdata == value))
            error($sformatf("offset %0.1f ns: a write of 0x%08h to copy %0d word 0x%03h that was never issued", offset,
                            entry.wdata, entry.copy, entry.address));
        end
        reads = port_log.size() - matching;
        if (reads != 2)
          error($sformatf("offset %0.1f ns: %0d read accesses at the copies for the two reads after the reset", offset,
                          reads));
      end
    end
    port_log.delete();
    expected_log.delete();
    $display("FIGURE fabric_reset_points %0d writes_crossed %0d writes_dropped %0d", points, crossed, dropped);
    end_case();
  endtask

  // An access in the first fclk cycle after each reset ends
  task automatic case_first_access();
    int attempts;
    int released;
    ahb_command_t access;
    begin_case("C9", "an access in the first cycle after a fabric reset, a core reset and both");
    port_log.delete();
    expected_log.delete();

    // fabric reset
    @(negedge fclk);
    fabric_rst_n = 1'b0;
    repeat (2) @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
    released = fclk_cycle;
    access = command(1'b1, 6, BUCKET_WORD + 12, bucket_value(400));
    drive_now(access);
    model[6][BUCKET_WORD + 12] = access.wdata & word_mask(BUCKET_WORD + 12);
    wait_idle();
    if (last_result.end_cycle - released < HOLD_FCLK_CYCLES)
      error($sformatf("the write after the fabric reset ended %0d fclk cycles after the release",
                      last_result.end_cycle - released));
    $display("first access after the fabric reset ended %0d fclk cycles after the release",
             last_result.end_cycle - released);
    read_word(6, BUCKET_WORD + 12);
    wait_idle();
    check_port_log("first access after the fabric reset");

    // core reset: ERROR until the core is ready, and no access for an ERROR
    @(negedge fclk);
    core_rst_n = 1'b0;
    repeat (2) @(posedge fclk);
    #0.1;
    core_rst_n = 1'b1;
    reset_model();
    attempts = 0;
    do begin
      access = command(1'b1, 3, BUCKET_WORD + 12, bucket_value(401));
      access.expect_resp = RESP_ANY;
      if (attempts == 0)
        drive_now(access);
      else
        issue(access);
      wait_idle();
      attempts++;
    end while (last_result.resp != RESP_OKAY && attempts < READY_ATTEMPTS);
    model[3][BUCKET_WORD + 12] = access.wdata & word_mask(BUCKET_WORD + 12);
    $display("first write after the core reset: OKAY on attempt %0d", attempts);
    read_word(3, BUCKET_WORD + 12);
    wait_idle();
    check_port_log("first access after the core reset");

    // both resets together, released in one fclk cycle
    @(negedge fclk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reset_model();
    attempts = 0;
    do begin
      access = command(1'b1, 4, BUCKET_WORD + 12, bucket_value(402));
      access.expect_resp = RESP_ANY;
      if (attempts == 0)
        drive_now(access);
      else
        issue(access);
      wait_idle();
      attempts++;
    end while (last_result.resp != RESP_OKAY && attempts < READY_ATTEMPTS);
    model[4][BUCKET_WORD + 12] = access.wdata & word_mask(BUCKET_WORD + 12);
    $display("first write after both resets: OKAY on attempt %0d", attempts);
    read_word(4, BUCKET_WORD + 12);
    read_word(3, BUCKET_WORD + 12);
    wait_idle();
    check_port_log("first access after both resets");
    end_case();
  endtask

  // fclk stepped against clk over one clk period, with a write and two reads at each step
  task automatic case_clock_phase();
    int phase_steps;
    begin_case("C10", "access length and data over the phase of fclk against clk");
    length_shortest = 1 << 30;
    length_longest = 0;
    for (int length = 0; length < 32; length++)
      length_count[length] = 0;
    if (!$value$plusargs("phase_steps=%d", phase_steps))
      phase_steps = PHASE_STEPS;
    for (int step = 0; step < phase_steps; step++) begin
      int copy;
      copy = step % COPIES;
      @(negedge fclk);
      fabric_shift_ns = CORE_PERIOD_NS / phase_steps;
      repeat (2) @(negedge fclk);
      write_word(copy, BUCKET_WORD + 11, bucket_value(500 + step));
      wait_idle();
      read_word(copy, BUCKET_WORD + 11);
      wait_idle();
      read_word(copy ^ 4, BUCKET_WORD + 11);
      wait_idle();
    end
    check_port_log("phase sweep");
    for (int length = 0; length < 32; length++)
      if (length_count[length] != 0)
        $display("FIGURE access_fclk_cycles %0d count %0d (for example at an fclk edge %0.3f ns after a clk edge)",
                 length, length_count[length], phase_of_length[length]);
    if (length_shortest < SHORTEST_ACCESS || length_longest > LONGEST_ACCESS)
      error($sformatf("accesses took %0d to %0d fclk cycles with the address phase, the Interface gives %0d or %0d",
                      length_shortest, length_longest, SHORTEST_ACCESS, LONGEST_ACCESS));
    end_case();
  endtask

  // Write lines at each copy: checked from the first access on, and reported after the other cases
  task automatic case_line_hold(input int errors_before);
    begin_case("C11", "each copy's write, address and data lines hold between its own accesses");
    write_word(2, BUCKET_WORD + 6, 32'h000A_0155);
    for (int copy = 0; copy < COPIES; copy++)
      if (copy != 2) begin
        write_word(copy, BUCKET_WORD + 6, bucket_value(110 + copy));
        read_word(copy, BUCKET_WORD + 7);
      end
    wait_idle();
    check_port_log("hold scenario");
    if (dut.g_tile[2].u_tile.cfg_write !== 1'b1 || dut.g_tile[2].u_tile.cfg_addr !== 10'(BUCKET_WORD + 6) ||
        dut.g_tile[2].u_tile.cfg_wdata !== 32'h000A_0155)
      error($sformatf("copy 2 lines %b 0x%03h 0x%08h after accesses at the other copies, expected its own write",
                      dut.g_tile[2].u_tile.cfg_write, dut.g_tile[2].u_tile.cfg_addr, dut.g_tile[2].u_tile.cfg_wdata));
    if (hold_errors != errors_before)
      error($sformatf("%0d hold errors over the run", hold_errors - errors_before));
    $display("NOTE lines of a copy that changed inside a core reset window: %0d times", lines_changed_in_reset);
    hold_errors_reported = hold_errors;
    end_case();
  endtask

  task automatic case_spacing();
    begin_case("C12", "accesses at one copy keep the spacing rule");
    for (int index = 0; index < 16; index++)
      read_word(5, IDENTITY_WORD);
    wait_idle();
    check_port_log("spacing burst");
    if (spacing_errors != 0)
      error($sformatf("%0d accesses closer than %0d cycles over the run", spacing_errors, TILE_SPACING));
    $display("FIGURE shortest_access_spacing_cycles %0d", shortest_spacing);
    if (shortest_spacing < PLAN_SPACING)
      $display("NOTE shortest spacing %0d cycles is below the %0d of the changed plan", shortest_spacing, PLAN_SPACING);
    end_case();
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    case_errors++;
    $display("config-review:%s FAIL (time limit of %0.0f ns reached)", case_name, TIME_LIMIT_NS);
    $display("REVIEW FAIL %0d of %0d cases finished", case_index, CASES);
    $finish;
  end

  initial begin
    int hold_errors_before;
    int attempts;
    string only;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cluster_row = 7'(ROW);
    cluster_column = 4'(COLUMN);
    frame_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    col_north_in_valid = 1'b0;
    col_north_in_flit = '0;
    col_north_in_ready = 1'b0;
    col_north_out_credit = '0;
    col_south_in_valid = 1'b0;
    col_south_in_flit = '0;
    col_south_in_ready = 1'b0;
    col_south_out_credit = '0;
    cross_in_valid = '0;
    cross_in_flit = '0;
    cross_in_ready = '0;
    cross_out_credit = '0;
    endpoint_in_valid = '0;
    endpoint_in_flit = '0;
    endpoint_in_ready = '0;
    endpoint_out_credit = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    reset_model();

    // power on, then every copy must show an idle, known configuration port
    #12.3;
    @(posedge fclk);
    #0.1;
    fabric_rst_n = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    wait_tiles_out_of_reset();
    @(negedge clk);
    for (int copy = 0; copy < COPIES; copy++)
      if (tile_in_reset[copy] !== 1'b0)
        error($sformatf("copy %0d still in reset", copy));
    port_checks_on = 1'b1;
    hold_errors_before = hold_errors;
    wait_core_ready(attempts);
    $display("core ready after %0d probe reads", attempts);
    port_log.delete();
    expected_log.delete();
    if (case_errors != 0) begin
      $display("REVIEW FAIL %0d errors before the first case", case_errors);
      $finish;
    end

    if (!$value$plusargs("only=%s", only))
      only = "";
    if (only == "" || only == "C1") case_single_accesses();
    if (only == "" || only == "C2") case_same_copy();
    if (only == "" || only == "C3") case_across_copies();
    if (only == "" || only == "C4") case_read_after_write();
    if (only == "" || only == "C5") case_read_data_hold();
    if (only == "" || only == "C6") case_error_responses();
    if (only == "" || only == "C7") case_core_reset_sweep();
    if (only == "" || only == "C8") case_fabric_reset_sweep();
    if (only == "" || only == "C9") case_first_access();
    if (only == "" || only == "C10") case_clock_phase();
    if (only == "" || only == "C11") case_line_hold(hold_errors_before);
    if (only == "" || only == "C12") case_spacing();

    // the port monitors run on through the last case
    if (hold_errors != hold_errors_reported || spacing_errors != 0)
      cases_passed = 0;
    $display("REVIEW %s %0d of %0d cases passed", cases_passed == CASES ? "PASS" : "FAIL", cases_passed, CASES);
    $finish;
  end

endmodule
