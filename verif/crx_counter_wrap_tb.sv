`timescale 1ns/1ps

module crx_counter_wrap_tb;

  localparam int COUNTERS = 10;
  localparam logic [11:0] FIRST_COUNTER = 12'h020;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;

  localparam int TLP_ACCEPTED = 0;
  localparam int TLP_DROPPED = 1;
  localparam int TLP_MALFORMED = 2;
  localparam int MSG_DISCARDED = 3;
  localparam int MSG_REQ = 4;
  localparam int MSG_SNP = 5;
  localparam int MSG_RSP = 6;
  localparam int RETIRE_ERRORS = 7;
  localparam int HAZARD_WAITS = 8;
  localparam int TLP_POISONED = 9;

  localparam logic [15:0] MATCH_VENDOR = 16'h1E2C;
  localparam logic [15:0] OTHER_VENDOR = 16'h1E2D;
  localparam logic [7:0]  MATCH_CODE = 8'h7F;

  localparam logic [3:0] READ_SHARED = 4'h1;
  localparam logic [3:0] READ_UNIQUE = 4'h2;
  localparam logic [3:0] SNP_INVALID = 4'h4;
  localparam logic [3:0] SNP_SHARED = 4'h5;
  localparam logic [3:0] COMP = 4'h6;
  localparam logic [3:0] SNP_RESP = 4'h7;

  localparam int RETIRE_DELAY = 13;
  localparam int HOLD_CYCLES = 40;
  localparam int QUIET_TIMEOUT = 4000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  string counter_name [COUNTERS] = '{"TLP_ACCEPTED", "TLP_DROPPED", "TLP_MALFORMED", "MSG_DISCARDED", "MSG_REQ",
                                     "MSG_SNP", "MSG_RSP", "RETIRE_ERRORS", "HAZARD_WAITS", "TLP_POISONED"};

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         tlp_valid = 1'b0;
  logic         tlp_ready;
  logic [511:0] tlp_data = '0;
  logic         tlp_sop = 1'b0;
  logic         tlp_eop = 1'b0;
  logic [15:0]  tlp_dw_valid = '0;
  logic         ce_req_valid;
  logic         ce_req_ready = 1'b1;
  logic [63:0]  ce_req_header;
  logic [5:0]   ce_req_entry;
  logic         ce_snp_valid;
  logic         ce_snp_ready = 1'b1;
  logic [63:0]  ce_snp_header;
  logic [5:0]   ce_snp_entry;
  logic         ce_rsp_valid;
  logic         ce_rsp_ready = 1'b1;
  logic [63:0]  ce_rsp_header;
  logic [5:0]   ce_rsp_entry;
  logic         ce_pld_valid;
  logic         ce_pld_ready = 1'b1;
  logic [511:0] ce_pld_data;
  logic [5:0]   ce_pld_entry;
  logic [1:0]   ce_ret_valid = '0;
  logic [11:0]  ce_ret_entry = '0;
  logic         ce_online;
  logic [255:0] ring_in_data = '0;
  logic [15:0]  ring_in_ctrl = '0;
  logic [255:0] ring_out_data;
  logic [15:0]  ring_out_ctrl;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  crx_ingress dut (.*);

  // clocks, core at 900 MHz, fabric at 500 MHz from an unrelated phase
  initial begin
    forever begin
      #0.555 core_clk = 1'b1;
      #0.556 core_clk = 1'b0;
    end
  end

  initial begin
    #0.377;
    forever begin
      #1.0 fab_clk = 1'b1;
      #1.0 fab_clk = 1'b0;
    end
  end

  // failures
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR: %0t: %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("counter wrap: PASS (%0d counters)", COUNTERS);
      $finish;
    end
    $error("%0d mismatches", errors);
    $display("counter wrap: FAIL %0d mismatches, the first: %s", errors, first_error);
    $finish;
  endtask

  initial begin
    #200us;
    fail("watchdog: the run did not end within 200 us");
    finish_run();
  end

  // expected counter values, from the deposits and the events that the bench causes
  logic [31:0] expected [COUNTERS];
  int          headers_expected [3] = '{0, 0, 0};
  int          headers_taken [3] = '{0, 0, 0};
  int          hazard_entries = 32;

  // west source, one beat a cycle while ready
  typedef struct packed {
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [15:0]  dw_valid;
    logic [7:0]   tag;
  } west_beat_t;

  west_beat_t west_queue [$];
  int         cycle = 0;
  int         tag_taken_at [256];

  // engine: every ready high, each header retired RETIRE_DELAY cycles after it is taken,
  // except those on hold_line, which wait until held_free is set
  int          retire_entries [$];
  int          retire_due [$];
  int          held_entries [$];
  bit          hold_active = 1'b0;
  logic [39:0] hold_line = '0;
  bit          held_free = 1'b0;
  logic [13:0] error_retires [$];
  int          taken_at_line [logic [39:0]];
  bit          reset_done = 1'b0;

  logic        class_valid [3];
  logic [63:0] class_header [3];
  logic [5:0]  class_entry [3];

  assign class_valid[0] = ce_req_valid;
  assign class_valid[1] = ce_snp_valid;
  assign class_valid[2] = ce_rsp_valid;
  assign class_header[0] = ce_req_header;
  assign class_header[1] = ce_snp_header;
  assign class_header[2] = ce_rsp_header;
  assign class_entry[0] = ce_req_entry;
  assign class_entry[1] = ce_snp_entry;
  assign class_entry[2] = ce_rsp_entry;

  // the step at which the watched counter first passes 0xFFFF_FFFF, seen inside the counter block
  int watch_index = -1;
  int crossing_step = 0;

  always @(posedge core_clk) begin
    logic [1:0]  valid;
    logic [11:0] index;
    int          lanes;
    logic [2:0]  step;
    logic [32:0] sum;
    cycle++;

    if (watch_index >= 0 && crossing_step == 0) begin
      step = dut.u_counters.increment[watch_index];
      sum = {1'b0, dut.u_counters.counter_values[watch_index]} + 33'(step);
      if (step != 3'd0 && sum[32]) begin
        crossing_step = int'(step);
      end
    end

    // west pins
    if (tlp_valid && tlp_ready === 1'b1) begin
      tag_taken_at[west_queue[0].tag] = cycle;
      void'(west_queue.pop_front());
    end
    if (west_queue.size() > 0) begin
      tlp_valid <= 1'b1;
      tlp_data <= west_queue[0].data;
      tlp_sop <= west_queue[0].sop;
      tlp_eop <= west_queue[0].eop;
      tlp_dw_valid <= west_queue[0].dw_valid;
    end else begin
      tlp_valid <= 1'b0;
    end

    // east headers, taken at once once the first reset has reached the ports
    for (int klass = 0; klass < 3; klass++) begin
      if (reset_done && class_valid[klass] === 1'b1) begin
        logic [39:0] line;
        line = class_header[klass][63:24];
        headers_taken[klass]++;
        taken_at_line[line] = cycle;
        if (int'(class_entry[klass]) >= hazard_entries) begin
          fail($sformatf("header on entry %0d, the table has %0d", class_entry[klass], hazard_entries));
        end else if (hold_active && line == hold_line) begin
          held_entries.push_back(int'(class_entry[klass]));
        end else begin
          retire_entries.push_back(int'(class_entry[klass]));
          retire_due.push_back(cycle + RETIRE_DELAY);
        end
      end
    end

    // retire lanes
    valid = '0;
    index = '0;
    lanes = 0;
    while (held_free && held_entries.size() > 0 && lanes < 2) begin
      valid[lanes] = 1'b1;
      index[6 * lanes +: 6] = 6'(held_entries.pop_front());
      lanes++;
    end
    while (retire_entries.size() > 0 && retire_due[0] <= cycle && lanes < 2) begin
      valid[lanes] = 1'b1;
      index[6 * lanes +: 6] = 6'(retire_entries.pop_front());
      void'(retire_due.pop_front());
      lanes++;
    end
    if (lanes == 0 && error_retires.size() > 0) begin
      {valid, index} = error_retires.pop_front();
    end
    ce_ret_valid <= valid;
    ce_ret_entry <= index;
  end

  // AHB-Lite master, driven at the falling edge of the fabric clock
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 64) begin
        fail($sformatf("AHB transfer to %h does not end", address));
        break;
      end
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    @(negedge fab_clk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error) begin
      fail($sformatf("read of %h ends with ERROR", address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(1'b1, address, value, ignored, error);
    if (error) begin
      fail($sformatf("write of %h ends with ERROR", address));
    end
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return FIRST_COUNTER + 12'(4 * index);
  endfunction

  // TLP building
  logic [63:0] tlp_body [$];
  int          tlp_messages [3];
  bit          tlp_reserved;
  bit          tlp_digest;
  bit          drop_td = 1'b0;
  logic [39:0] last_line = 40'h00_5A00_0000;

  function automatic logic [39:0] fresh_line();
    last_line++;
    return last_line;
  endfunction

  function automatic void new_tlp();
    tlp_body.delete();
    tlp_messages = '{0, 0, 0};
    tlp_reserved = 1'b0;
    tlp_digest = 1'b0;
  endfunction

  function automatic int class_of(input logic [3:0] opcode);
    if (opcode == READ_SHARED || opcode == READ_UNIQUE) begin
      return 0;
    end
    if (opcode == SNP_INVALID || opcode == SNP_SHARED) begin
      return 1;
    end
    return 2;
  endfunction

  // messages without payload only, so that a header frees its entry at its retire
  function automatic void add_message(input logic [3:0] opcode, input logic [39:0] line);
    logic [11:0] transaction;
    logic [7:0]  source;
    transaction = 12'($urandom);
    source = 8'($urandom);
    if (opcode == COMP || opcode == SNP_RESP) begin
      tlp_body.push_back({line, source, transaction, opcode});
    end else begin
      tlp_body.push_back({36'd0, source, transaction, 4'($urandom), opcode});
      tlp_body.push_back({18'd0, line, 6'($urandom)});
    end
    if (!tlp_reserved) begin
      tlp_messages[class_of(opcode)]++;
    end
  endfunction

  // a reserved opcode discards itself and the rest of its TLP
  function automatic void add_reserved(input logic [3:0] opcode);
    tlp_body.push_back({60'($urandom), opcode});
    tlp_reserved = 1'b1;
  endfunction

  // queues the TLP at the west pins and adds its counter events (Length is the dword count plus
  // length_extra, and the tag marks the first beat)
  function automatic void send_tlp(input logic [15:0] vendor, input bit poisoned, input int length_extra,
                                   input logic [7:0] tag);
    logic [63:0]  words [$];
    logic [127:0] header;
    logic [9:0]   length;
    length = 10'(2 * tlp_body.size() + length_extra);
    header = '0;
    header[7:0] = 8'h70;
    header[23:16] = {tlp_digest, poisoned, 4'b0000, length[9:8]};
    header[31:24] = length[7:0];
    header[63:56] = MATCH_CODE;
    header[87:80] = vendor[15:8];
    header[95:88] = vendor[7:0];
    words.push_back(header[63:0]);
    words.push_back(header[127:64]);
    foreach (tlp_body[number]) begin
      words.push_back(tlp_body[number]);
    end

    for (int first = 0; first < words.size(); first += 8) begin
      west_beat_t beat;
      int count;
      count = words.size() - first < 8 ? words.size() - first : 8;
      for (int lane = 0; lane < 16; lane++) begin
        beat.data[32 * lane +: 32] = $urandom;
      end
      for (int lane = 0; lane < count; lane++) begin
        beat.data[64 * lane +: 64] = words[first + lane];
      end
      beat.dw_valid = count == 8 ? 16'hFFFF : 16'((1 << (2 * count)) - 1);
      beat.sop = first == 0;
      beat.eop = first + 8 >= words.size();
      beat.tag = first == 0 ? tag : 8'd0;
      west_queue.push_back(beat);
    end

    if (vendor != MATCH_VENDOR || (drop_td && tlp_digest && !poisoned)) begin
      expected[TLP_DROPPED]++;
    end else if (poisoned) begin
      expected[TLP_POISONED]++;
    end else begin
      expected[TLP_ACCEPTED]++;
      if (length_extra != 0) begin
        expected[TLP_MALFORMED]++;
      end
      if (tlp_reserved) begin
        expected[MSG_DISCARDED]++;
      end
      for (int klass = 0; klass < 3; klass++) begin
        expected[MSG_REQ + klass] += 32'(tlp_messages[klass]);
        headers_expected[klass] += tlp_messages[klass];
      end
    end
  endfunction

  task automatic wait_quiet();
    int start;
    start = cycle;
    while (west_queue.size() > 0 || tlp_valid || retire_entries.size() > 0 || held_entries.size() > 0
           || error_retires.size() > 0 || headers_taken[0] < headers_expected[0]
           || headers_taken[1] < headers_expected[1] || headers_taken[2] < headers_expected[2]) begin
      if (cycle - start > QUIET_TIMEOUT) begin
        fail($sformatf("traffic does not drain: %0d beats left, headers %0d/%0d %0d/%0d %0d/%0d", west_queue.size(),
                       headers_taken[0], headers_expected[0], headers_taken[1], headers_expected[1],
                       headers_taken[2], headers_expected[2]));
        finish_run();
      end
      @(negedge core_clk);
    end
    repeat (24) @(negedge core_clk);
    for (int klass = 0; klass < 3; klass++) begin
      if (headers_taken[klass] != headers_expected[klass]) begin
        fail($sformatf("%0d headers of class %0d left on the east side, %0d expected", headers_taken[klass], klass,
                       headers_expected[klass]));
      end
    end
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      ahb_write(counter_address(index), $urandom);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      ahb_read(counter_address(index), value);
      if (value !== 32'd0) begin
        fail($sformatf("%s reads %h after a clear", counter_name[index], value));
      end
      expected[index] = '0;
    end
  endtask

  // no port can load a counter, so the start value is deposited into the counter register by a
  // hierarchical force of the whole vector, released one edge later, while no event is under way
  logic [COUNTERS-1:0][31:0] deposit_values;

  task automatic deposit(input int index, input logic [31:0] value);
    logic [31:0] seen;
    @(negedge core_clk);
    deposit_values = dut.u_counters.counter_values;
    deposit_values[index] = value;
    force dut.u_counters.counter_values = deposit_values;
    @(negedge core_clk);
    release dut.u_counters.counter_values;
    repeat (2) @(negedge core_clk);
    expected[index] = value;
    ahb_read(counter_address(index), seen);
    if (seen !== value) begin
      fail($sformatf("%s reads %h after a deposit of %h", counter_name[index], seen, value));
    end
  endtask

  task automatic check_counters(input int index, input logic [31:0] start, input int planned_step);
    logic [31:0] value [COUNTERS];
    for (int other = 0; other < COUNTERS; other++) begin
      ahb_read(counter_address(other), value[other]);
      if (value[other] !== expected[other]) begin
        fail($sformatf("%s test: %s (%h) reads %h, expected %h", counter_name[index], counter_name[other],
                       counter_address(other), value[other], expected[other]));
      end
    end
    $display("%s: from %h, %0d events, reads %h, expected %h, top passed by a step of %0d", counter_name[index],
             start, expected[index] - start, value[index], expected[index], crossing_step);
    // a stimulus that never passes the top, or passes it by another step, tests no wrap
    if (expected[index] >= start) begin
      fail($sformatf("%s test: %0d events from %h do not pass the top", counter_name[index], expected[index] - start,
                     start));
    end
    if (crossing_step != planned_step) begin
      fail($sformatf("%s test: the top was passed by a step of %0d, the stimulus meant %0d", counter_name[index],
                     crossing_step, planned_step));
    end
  endtask

  task automatic begin_test(input int index, input logic [31:0] start);
    clear_counters();
    deposit(index, start);
    crossing_step = 0;
    watch_index = index;
  endtask

  task automatic end_test(input int index, input logic [31:0] start, input int planned_step);
    wait_quiet();
    watch_index = -1;
    check_counters(index, start, planned_step);
  endtask

  // tests, one a counter
  task automatic test_accepted();
    logic [31:0] start;
    start = 32'hFFFF_FFFD;
    begin_test(TLP_ACCEPTED, start);
    for (int number = 0; number < 5; number++) begin
      new_tlp();
      add_message(COMP, fresh_line());
      send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    end
    end_test(TLP_ACCEPTED, start, 1);
  endtask

  task automatic test_dropped();
    logic [31:0] start;
    start = 32'hFFFF_FFFE;
    begin_test(TLP_DROPPED, start);
    for (int number = 0; number < 4; number++) begin
      new_tlp();
      add_message(READ_SHARED, fresh_line());
      if (number == 2) begin
        for (int extra = 0; extra < 9; extra++) begin
          add_message(SNP_SHARED, fresh_line());
        end
      end
      send_tlp(OTHER_VENDOR, number == 1, 0, 8'd0);
    end
    end_test(TLP_DROPPED, start, 1);
  endtask

  // with DROP_TD set, matching TLPs with TD set and EP clear are dropped and counted alike
  task automatic test_dropped_td();
    logic [31:0] start;
    start = 32'hFFFF_FFFE;
    ahb_write(REG_CTRL, 32'h3);
    drop_td = 1'b1;
    begin_test(TLP_DROPPED, start);
    for (int number = 0; number < 5; number++) begin
      new_tlp();
      add_message(number == 2 ? COMP : SNP_SHARED, fresh_line());
      if (number == 3) begin
        for (int extra = 0; extra < 9; extra++) begin
          add_message(READ_UNIQUE, fresh_line());
        end
      end
      tlp_digest = number != 2;
      send_tlp(MATCH_VENDOR, number == 1, 0, 8'd0);
    end
    end_test(TLP_DROPPED, start, 1);
    ahb_write(REG_CTRL, 32'h1);
    drop_td = 1'b0;
  endtask

  task automatic test_malformed();
    logic [31:0] start;
    start = 32'hFFFF_FFFF;
    begin_test(TLP_MALFORMED, start);
    new_tlp();
    add_message(SNP_INVALID, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b0, 2, 8'd0);
    new_tlp();
    add_message(COMP, fresh_line());
    add_message(READ_SHARED, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b0, -2, 8'd0);
    new_tlp();
    for (int number = 0; number < 10; number++) begin
      add_message(SNP_RESP, fresh_line());
    end
    send_tlp(MATCH_VENDOR, 1'b0, 1, 8'd0);
    end_test(TLP_MALFORMED, start, 1);
  endtask

  task automatic test_discarded();
    logic [31:0] start;
    start = 32'hFFFF_FFFE;
    begin_test(MSG_DISCARDED, start);
    new_tlp();
    add_message(READ_UNIQUE, fresh_line());
    add_reserved(4'h9);
    add_message(SNP_SHARED, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    new_tlp();
    add_reserved(4'hC);
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    new_tlp();
    add_message(COMP, fresh_line());
    add_message(COMP, fresh_line());
    add_reserved(4'hF);
    add_message(COMP, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    end_test(MSG_DISCARDED, start, 1);
  endtask

  // of seven 16-byte messages three become whole in the first beat and four in the second,
  // so the counter moves by 3 and then by 4 and passes the top in the step of 4
  task automatic test_long_messages(input int index, input logic [3:0] first_opcode, input logic [3:0] second_opcode);
    logic [31:0] start;
    start = 32'hFFFF_FFFB;
    begin_test(index, start);
    new_tlp();
    for (int number = 0; number < 7; number++) begin
      add_message(number % 2 ? second_opcode : first_opcode, fresh_line());
    end
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    end_test(index, start, 4);
  endtask

  // of fourteen 8-byte responses six are in the first beat, which the parser takes in two
  // cycles, and eight in the second, so the counter moves by 4, 2, 4 and 4
  task automatic test_responses();
    logic [31:0] start;
    start = 32'hFFFF_FFF4;
    begin_test(MSG_RSP, start);
    new_tlp();
    for (int number = 0; number < 14; number++) begin
      add_message(number % 3 ? COMP : SNP_RESP, fresh_line());
    end
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    end_test(MSG_RSP, start, 4);
  endtask

  // every lane is erroneous with an empty table (past the table, not pending, or lane 1 repeating
  // lane 0), and the first cycle moves the counter by 2 from 0xFFFF_FFFE, so that the carry out of
  // the low bits comes from a value other than all ones
  task automatic test_retire_errors();
    logic [31:0] start;
    logic [5:0]  past;
    start = 32'hFFFF_FFFE;
    past = 6'(hazard_entries);
    begin_test(RETIRE_ERRORS, start);
    @(negedge core_clk);
    error_retires.push_back({2'b11, 6'd63, past});
    error_retires.push_back({2'b01, 6'd0, 6'd5});
    error_retires.push_back({2'b10, past + 6'd8, 6'd0});
    error_retires.push_back({2'b11, 6'd7, 6'd7});
    expected[RETIRE_ERRORS] += 6;
    end_test(RETIRE_ERRORS, start, 2);
  endtask

  // a snoop on a fresh line gives the edge at which a head is first checked, then a snoop waits
  // on the line of a request whose retire the engine holds and counts one for each cycle from
  // that edge to its release
  task automatic test_hazard_waits();
    logic [31:0] start;
    logic [39:0] probe_line;
    logic [39:0] blocked_line;
    int          first_check;
    int          waits;
    start = 32'hFFFF_FFF8;
    begin_test(HAZARD_WAITS, start);

    probe_line = fresh_line();
    new_tlp();
    add_message(SNP_SHARED, probe_line);
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd1);
    wait_quiet();
    first_check = taken_at_line[probe_line] - tag_taken_at[1];

    blocked_line = fresh_line();
    hold_line = blocked_line;
    hold_active = 1'b1;
    held_free = 1'b0;
    new_tlp();
    add_message(READ_UNIQUE, blocked_line);
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    while (held_entries.size() == 0) begin
      @(negedge core_clk);
    end
    taken_at_line.delete(blocked_line);
    new_tlp();
    add_message(SNP_SHARED, blocked_line);
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd2);
    while (west_queue.size() > 0 || tlp_valid) begin
      @(negedge core_clk);
    end
    repeat (HOLD_CYCLES) @(negedge core_clk);
    if (taken_at_line.exists(blocked_line)) begin
      fail("HAZARD_WAITS test: the snoop passed the request on its line");
    end
    held_free = 1'b1;
    wait_quiet();
    hold_active = 1'b0;
    held_free = 1'b0;
    waits = taken_at_line[blocked_line] - tag_taken_at[2] - first_check;
    expected[HAZARD_WAITS] += 32'(waits);
    end_test(HAZARD_WAITS, start, 1);
  endtask

  task automatic test_poisoned();
    logic [31:0] start;
    start = 32'hFFFF_FFFD;
    begin_test(TLP_POISONED, start);
    new_tlp();
    add_message(SNP_INVALID, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b1, 0, 8'd0);
    new_tlp();
    for (int number = 0; number < 12; number++) begin
      add_message(READ_SHARED, fresh_line());
    end
    send_tlp(MATCH_VENDOR, 1'b1, 0, 8'd0);
    new_tlp();
    add_message(COMP, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b0, 0, 8'd0);
    new_tlp();
    add_message(SNP_RESP, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b1, 2, 8'd0);
    new_tlp();
    add_message(READ_UNIQUE, fresh_line());
    add_message(COMP, fresh_line());
    send_tlp(MATCH_VENDOR, 1'b1, 0, 8'd0);
    end_test(TLP_POISONED, start, 1);
  endtask

  // sequence
  initial begin
    logic [31:0] id;
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = '0;
    end

    repeat (10) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (24) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    reset_done = 1'b1;
    if (ce_online !== 1'b1 || tlp_ready !== 1'b1) begin
      fail($sformatf("after reset ce_online is %b and tlp_ready %b", ce_online, tlp_ready));
    end

    ahb_read(REG_ID, id);
    if (id[31:8] != 24'h435258 || id[7:0] < 24 || id[7:0] > 48) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      hazard_entries = int'(id[7:0]);
    end

    test_accepted();
    test_dropped();
    if ($test$plusargs("drop_td")) begin
      test_dropped_td();
    end
    test_malformed();
    test_discarded();
    test_long_messages(MSG_REQ, READ_SHARED, READ_UNIQUE);
    test_long_messages(MSG_SNP, SNP_INVALID, SNP_SHARED);
    test_responses();
    test_retire_errors();
    test_hazard_waits();
    test_poisoned();
    clear_counters();
    finish_run();
  end

endmodule
