--- a/tb/crx_ingress_tb.sv
+++ b/tb/crx_ingress_tb.sv
@@ -139,11 +139,13 @@
   end
 
   // the fabric clock starts at an unrelated phase
+  localparam real FABRIC_PERIOD_NS = 2.0;
+
   initial begin
     #0.377;
     forever begin
-      #1.0 fab_clk = 1'b1;
-      #1.0 fab_clk = 1'b0;
+      #(FABRIC_PERIOD_NS / 2.0) fab_clk = 1'b1;
+      #(FABRIC_PERIOD_NS / 2.0) fab_clk = 1'b0;
     end
   end
 
@@ -292,6 +294,7 @@
 
   // west stalls
   int  stall_run = 0;
+  int  stall_starts = 0;
   bit  stall_seen = 1'b0;
   int  stall_beats = 0;
 
@@ -349,6 +352,10 @@
       end
     end
     case_name = name;
+    begin_case();
+  endtask
+
+  function automatic void begin_case();
     appeared = '{0, 0, 0};
     taken = '{0, 0, 0};
     payload_joined = '{0, 0, 0};
@@ -376,7 +383,7 @@
         entry_of[klass][index] = -1;
       end
     end
-  endtask
+  endfunction
 
   // entry bookkeeping
   function automatic bit entry_busy(input int entry);
@@ -651,6 +658,9 @@
   function automatic void watch_stall();
     if (tlp_valid && tlp_ready !== 1'b1) begin
       stall_run++;
+      if (stall_run == 1) begin
+        stall_starts++;
+      end
     end else begin
       stall_run = 0;
     end
@@ -1551,16 +1561,21 @@
   endtask
 
   // With scan_en high for one core edge the register-file clocks run, and the queue banks must still read
-  // nothing while the queues are empty, because the macros' own enables decide alone. No fabric edge falls
-  // while scan_en is high, and a core reset follows, because in a netlist the edge shifts every core chain.
+  // nothing while the queues are empty, because the macros' own enables decide alone. No rising fabric edge
+  // comes while scan_en is high, and a core reset follows, because in a netlist the edge shifts every core chain.
+  // scan_en rises 0.1 ns after a falling core edge and falls 0.2 ns after the next rising one, which must be at
+  // least 0.1 ns before the next rising fabric edge. Any falling core edge that allows this is taken, so the task
+  // also ends where the core period divides the fabric period and the two clocks keep one phase.
   task automatic scan_enable_edge();
     realtime fabric_rise;
+    realtime scan_fall;
     int repeated;
     forever begin
       @(posedge fab_clk);
       fabric_rise = $realtime;
       @(negedge core_clk);
-      if ($realtime - fabric_rise < 0.6) begin
+      scan_fall = $realtime + core_low_ps / 1000.0 + 0.2;
+      if (scan_fall < fabric_rise + FABRIC_PERIOD_NS - 0.1) begin
         break;
       end
     end
@@ -1738,9 +1753,9 @@
     ahb_write(REG_STATUS, 32'h3F);
     expect_read(REG_STATUS, 0);
     ahb_write(REG_CTRL, 32'hFFFF_FFFE);
-    expect_read(REG_CTRL, 32'h0);
+    expect_read(REG_CTRL, 32'h2);
     ahb_write(REG_CTRL, 32'hFFFF_FFFF);
-    expect_read(REG_CTRL, 32'h1);
+    expect_read(REG_CTRL, 32'h3);
     ahb_write(REG_MATCH, 32'hFFFF_FFFF);
     expect_read(REG_MATCH, 32'h00FF_FFFF);
     ahb_write(REG_MATCH, 32'h0012_3456);
@@ -1774,7 +1789,7 @@
     expect_error(1'b0, 12'h04C, HSIZE_WORD);
     expect_error(1'b0, 12'h800, HSIZE_WORD);
     expect_error(1'b0, 12'hFFC, HSIZE_WORD);
-    expect_read(REG_CTRL, 32'h1);
+    expect_read(REG_CTRL, 32'h3);
     expect_read(REG_MATCH, 32'h0012_3456);
 
     // IDLE and BUSY get a zero-wait OKAY and do nothing
@@ -1790,7 +1805,7 @@
       @(negedge fab_clk);
       ahb_release();
     end
-    expect_read(REG_CTRL, 32'h1);
+    expect_read(REG_CTRL, 32'h3);
 
     // wait states while a core register crosses
     ahb_acquire();
@@ -2086,6 +2101,422 @@
     expect_read(REG_MATCH, 32'h007F_1E2C);
   endtask
 
+  // TLPs that the drop_td run builds, each judged by the TLP header rules as CTRL stands at its first beat
+  localparam int TLP_TD = 1;
+  localparam int TLP_EP = 2;
+  localparam int TLP_DIGEST = 4;
+  localparam int TLP_OTHER_VENDOR = 8;
+  localparam int TLP_OTHER_CODE = 16;
+  localparam int TLP_OTHER_FORMAT = 32;
+  localparam int TLP_OTHER_TYPE = 64;
+  localparam int TLP_SHORT = 128;
+  localparam int TLP_NO_END = 256;
+
+  localparam int OUTCOME_ACCEPTED = 0;
+  localparam int OUTCOME_DROPPED = 1;
+  localparam int OUTCOME_POISONED = 2;
+
+  // counters in the expect slots
+  localparam int SLOT_ACCEPTED = 5;
+  localparam int SLOT_DROPPED = 6;
+  localparam int SLOT_MALFORMED = 7;
+  localparam int SLOT_RESPONSES = 11;
+  localparam int SLOT_POISONED = 14;
+
+  localparam logic [15:0] OTHER_VENDOR_ID = 16'h1E2D;
+  localparam logic [7:0]  OTHER_MSG_CODE = 8'h7E;
+
+  // Each case is a list of steps, built into beats in one place, because every call of a
+  // task is a copy of it in the compiled bench.
+  localparam int STEP_TLP = 0;
+  localparam int STEP_CTRL = 1;
+  localparam int STEP_CTRL_MIDWAY = 2;
+
+  typedef struct packed {
+    logic [1:0] action;
+    logic [7:0] responses;
+    logic       with_payload;
+    logic [8:0] kind;
+    logic [1:0] ctrl;
+  } build_step_t;
+
+  localparam int SETUP_WRITE = 0;
+  localparam int SETUP_FABRIC_RESET = 1;
+  localparam int SETUP_CORE_RESET = 2;
+
+  localparam int DROP_TD_CASES = 10;
+
+  build_step_t build_steps [$];
+  logic [1:0]  case_ctrl = 2'b01;
+  int          case_setup = SETUP_WRITE;
+  bit          case_full_rate = 1'b0;
+  bit          case_stalled = 1'b0;
+
+  bit          built_enable = 1'b1;
+  bit          built_drop_td = 1'b0;
+  bit          ctrl_pending = 1'b0;
+  logic [31:0] ctrl_value = '0;
+  int          built_first = 0;
+  int          built_ordered = 0;
+  int          built_lines = 0;
+
+  function automatic void plan_tlp(input int responses, input bit with_payload, input int kind = 0);
+    build_steps.push_back({2'(STEP_TLP), 8'(responses), with_payload, 9'(kind), 2'b00});
+  endfunction
+
+  // the next TLP's first beat waits for a write of CTRL
+  function automatic void plan_ctrl(input logic [1:0] value);
+    build_steps.push_back({2'(STEP_CTRL), 8'd0, 1'b0, 9'd0, value});
+  endfunction
+
+  // the second beat of the last TLP waits for a write of CTRL, which that TLP does not see
+  function automatic void plan_ctrl_midway(input logic [1:0] value);
+    build_steps.push_back({2'(STEP_CTRL_MIDWAY), 8'd0, 1'b0, 9'd0, value});
+  endfunction
+
+  function automatic void plan_start(input string name, input logic [1:0] ctrl, input int setup = SETUP_WRITE);
+    source_on = 1'b0;
+    build_steps.delete();
+    case_name = name;
+    case_ctrl = ctrl;
+    case_setup = setup;
+    case_full_rate = 1'b0;
+    case_stalled = 1'b0;
+  endfunction
+
+  function automatic int tlp_outcome(input int kind);
+    if ((kind & (TLP_OTHER_VENDOR | TLP_OTHER_CODE | TLP_OTHER_FORMAT | TLP_OTHER_TYPE)) != 0 || !built_enable) begin
+      return OUTCOME_DROPPED;
+    end
+    if ((kind & TLP_EP) != 0) begin
+      return OUTCOME_POISONED;
+    end
+    if ((kind & TLP_TD) != 0 && built_drop_td) begin
+      return OUTCOME_DROPPED;
+    end
+    return OUTCOME_ACCEPTED;
+  endfunction
+
+  // each message on a line of its own
+  function automatic logic [63:0] response_word(input logic [3:0] opcode);
+    built_lines++;
+    return {16'hD7D0, 24'(built_lines), 8'($urandom), 12'($urandom), opcode};
+  endfunction
+
+  function automatic void expect_response(input logic [63:0] header, input int payload);
+    expected_header[2][expected_count[2]] = header;
+    expected_payload[2][expected_count[2]] = payload;
+    expected_count[2]++;
+    expect_mem[SLOT_RESPONSES]++;
+    if (payload >= 0) begin
+      payload_order[2][built_ordered] = payload;
+      built_ordered++;
+    end
+  endfunction
+
+  function automatic void attach_ctrl(input int index, input logic [31:0] value);
+    beat_mem[index][591:580] = REG_CTRL;
+    beat_mem[index][579:548] = value;
+    beat_mem[index][547:544] = 4'h1;
+  endfunction
+
+  // Comp responses, then a SnpRespData with its payload when asked for. A short TLP has three valid
+  // dwords on its one beat. A TLP with no end is ended by the next first beat, and its messages must
+  // fill whole beats, or its last beat is malformed.
+  function automatic void build_tlp(input int responses, input bit with_payload, input int kind);
+    logic [31:0]  dwords [$];
+    logic [63:0]  word;
+    logic [511:0] payload;
+    logic [127:0] header;
+    logic [15:0]  vendor;
+    logic [591:0] record;
+    int outcome;
+    bit delivered;
+    int length;
+    int valid;
+    outcome = tlp_outcome(kind);
+    delivered = outcome == OUTCOME_ACCEPTED && (kind & TLP_SHORT) == 0;
+    for (int number = 0; number < responses + int'(with_payload); number++) begin
+      word = response_word(number < responses ? OP_COMP : OP_SNP_RESP_DATA);
+      dwords.push_back(word[31:0]);
+      dwords.push_back(word[63:32]);
+      if (number < responses) begin
+        if (delivered) begin
+          expect_response(word, -1);
+        end
+        continue;
+      end
+      payload = random_wide();
+      for (int lane = 0; lane < 16; lane++) begin
+        dwords.push_back(payload[32 * lane +: 32]);
+      end
+      if (delivered) begin
+        payload_mem[payload_count] = payload;
+        expect_response(word, payload_count);
+        payload_count++;
+      end
+    end
+    length = dwords.size();
+    if ((kind & TLP_DIGEST) != 0) begin
+      dwords.push_back($urandom);
+    end
+
+    header = {$urandom, $urandom, $urandom, $urandom};
+    vendor = (kind & TLP_OTHER_VENDOR) != 0 ? OTHER_VENDOR_ID : RESET_VENDOR_ID;
+    header[7:5] = (kind & TLP_OTHER_FORMAT) != 0 ? 3'b001 : 3'b011;
+    header[4:3] = (kind & TLP_OTHER_TYPE) != 0 ? 2'b01 : 2'b10;
+    header[23] = (kind & TLP_TD) != 0;
+    header[22] = (kind & TLP_EP) != 0;
+    header[17:16] = 2'(length >> 8);
+    header[31:24] = 8'(length);
+    header[63:56] = (kind & TLP_OTHER_CODE) != 0 ? OTHER_MSG_CODE : RESET_MSG_CODE;
+    header[87:80] = vendor[15:8];
+    header[95:88] = vendor[7:0];
+    for (int lane = 3; lane >= 0; lane--) begin
+      dwords.push_front(header[32 * lane +: 32]);
+    end
+
+    built_first = beat_count;
+    for (int start = 0; start < dwords.size(); start += 16) begin
+      valid = dwords.size() - start < 16 ? dwords.size() - start : 16;
+      record = '0;
+      record[511:0] = random_wide();
+      for (int lane = 0; lane < valid; lane++) begin
+        record[32 * lane +: 32] = dwords[start + lane];
+      end
+      record[527:512] = (kind & TLP_SHORT) != 0 ? 16'h0007 : 16'((32'd1 << valid) - 1);
+      record[529] = start == 0;
+      record[528] = start + 16 >= dwords.size() && (kind & TLP_NO_END) == 0;
+      beat_mem[beat_count] = record;
+      beat_count++;
+    end
+    if (ctrl_pending) begin
+      attach_ctrl(built_first, ctrl_value);
+      ctrl_pending = 1'b0;
+    end
+
+    case (outcome)
+      OUTCOME_ACCEPTED: begin
+        expect_mem[SLOT_ACCEPTED]++;
+        if ((kind & (TLP_DIGEST | TLP_SHORT | TLP_NO_END)) != 0) begin
+          expect_mem[SLOT_MALFORMED]++;
+        end
+      end
+      OUTCOME_DROPPED: expect_mem[SLOT_DROPPED]++;
+      default: expect_mem[SLOT_POISONED]++;
+    endcase
+  endfunction
+
+  function automatic void build_case();
+    for (int i = 0; i < 16; i++) begin
+      expect_mem[i] = '0;
+    end
+    beat_count = 0;
+    payload_count = 0;
+    expected_count = '{0, 0, 0};
+    built_ordered = 0;
+    built_enable = case_ctrl[0];
+    built_drop_td = case_ctrl[1];
+    ctrl_pending = 1'b0;
+    foreach (build_steps[number]) begin
+      case (int'(build_steps[number].action))
+        STEP_TLP: begin
+          build_tlp(int'(build_steps[number].responses), build_steps[number].with_payload,
+                    int'(build_steps[number].kind));
+        end
+        STEP_CTRL: begin
+          ctrl_pending = 1'b1;
+          ctrl_value = {30'h3FFF_FFFF, build_steps[number].ctrl};
+          {built_drop_td, built_enable} = build_steps[number].ctrl;
+        end
+        default: begin
+          attach_ctrl(built_first + 1, {30'h0, build_steps[number].ctrl});
+          {built_drop_td, built_enable} = build_steps[number].ctrl;
+        end
+      endcase
+    end
+    if (case_full_rate) begin
+      beat_mem[0][543:540] = beat_mem[0][543:540] | FLAG_WINDOW_START;
+      beat_mem[beat_count - 1][543:540] = beat_mem[beat_count - 1][543:540] | FLAG_WINDOW_END;
+    end
+  endfunction
+
+  function automatic void plan_case(input int number);
+    case (number)
+      // a fabric reset alone keeps the bit, a core reset alone clears it
+      0: begin
+        plan_start("drop_td_fabric_reset", 2'b11, SETUP_FABRIC_RESET);
+        plan_tlp(2, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b0);
+      end
+      1: begin
+        plan_start("drop_td_core_reset", 2'b01, SETUP_CORE_RESET);
+        plan_tlp(2, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b1, TLP_TD);
+      end
+
+      // TD with the bit clear and set, with and without a digest dword beyond Length
+      2: begin
+        plan_start("drop_td_clear", 2'b01);
+        plan_tlp(2, 1'b1, TLP_TD | TLP_DIGEST);
+        plan_tlp(3, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b1, TLP_TD);
+        plan_tlp(2, 1'b0, TLP_TD | TLP_SHORT);
+        plan_tlp(5, 1'b1, TLP_TD | TLP_NO_END);
+        plan_tlp(2, 1'b0);
+      end
+      3: begin
+        plan_start("drop_td_set", 2'b11);
+        plan_tlp(2, 1'b1, TLP_TD | TLP_DIGEST);
+        plan_tlp(3, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b1, TLP_TD);
+        plan_tlp(9, 1'b1, TLP_TD);
+        plan_tlp(2, 1'b0);
+        plan_tlp(1, 1'b1);
+        plan_tlp(4, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b0, TLP_DIGEST);
+        plan_tlp(2, 1'b0, TLP_TD | TLP_SHORT);
+        plan_tlp(6, 1'b0, TLP_NO_END);
+        plan_tlp(2, 1'b1, TLP_TD);
+        plan_tlp(6, 1'b0, TLP_TD | TLP_NO_END);
+        plan_tlp(1, 1'b0);
+      end
+
+      // EP wins over TD, with the bit set and clear
+      4: begin
+        plan_start("drop_td_poisoned", 2'b11);
+        plan_tlp(2, 1'b1, TLP_EP | TLP_TD);
+        plan_tlp(2, 1'b0, TLP_EP | TLP_TD | TLP_SHORT);
+        plan_tlp(1, 1'b0, TLP_EP | TLP_TD | TLP_DIGEST);
+        plan_tlp(1, 1'b0, TLP_EP);
+        plan_tlp(2, 1'b0);
+        plan_ctrl(2'b01);
+        plan_tlp(2, 1'b1, TLP_EP | TLP_TD);
+        plan_tlp(1, 1'b0, TLP_EP | TLP_TD | TLP_DIGEST);
+        plan_tlp(1, 1'b0, TLP_TD);
+      end
+
+      // a mismatch or a disabled ingress counts once in TLP_DROPPED, whatever TD
+      5: begin
+        plan_start("drop_td_mismatch", 2'b11);
+        plan_tlp(2, 1'b0, TLP_TD | TLP_OTHER_VENDOR);
+        plan_tlp(1, 1'b1, TLP_TD | TLP_OTHER_CODE);
+        plan_tlp(1, 1'b0, TLP_TD | TLP_OTHER_FORMAT);
+        plan_tlp(1, 1'b0, TLP_TD | TLP_OTHER_TYPE);
+        plan_tlp(1, 1'b0, TLP_TD | TLP_EP | TLP_OTHER_VENDOR);
+        plan_tlp(1, 1'b0);
+        plan_ctrl(2'b10);
+        plan_tlp(2, 1'b0, TLP_TD);
+        plan_tlp(1, 1'b0);
+        plan_ctrl(2'b01);
+        plan_tlp(1, 1'b0, TLP_TD | TLP_OTHER_VENDOR);
+        plan_tlp(1, 1'b0, TLP_TD);
+      end
+
+      // a write of CTRL inside a TLP takes effect at the next first beat, both ways
+      6: begin
+        plan_start("drop_td_midway", 2'b01);
+        plan_tlp(8, 1'b1, TLP_TD);
+        plan_ctrl_midway(2'b11);
+        plan_tlp(2, 1'b0, TLP_TD);
+        plan_tlp(2, 1'b0);
+        plan_tlp(8, 1'b1, TLP_TD);
+        plan_ctrl_midway(2'b01);
+        plan_tlp(2, 1'b0, TLP_TD);
+        plan_tlp(8, 1'b1, TLP_TD);
+        plan_ctrl_midway(2'b11);
+        plan_tlp(8, 1'b1);
+        plan_ctrl_midway(2'b01);
+      end
+
+      // one-beat TLPs with alternating TD, taken at one a cycle
+      7, 8: begin
+        plan_start(number == 7 ? "drop_td_full_rate_set" : "drop_td_full_rate_clear", number == 7 ? 2'b11 : 2'b01);
+        case_full_rate = 1'b1;
+        for (int tlp = 0; tlp < 48; tlp++) begin
+          plan_tlp(2, 1'b0, tlp % 2 != 0 ? TLP_TD : 0);
+        end
+      end
+
+      // The response queue fills while its channel is stalled, then drains at random, so that the west
+      // input stalls again and again with the input buffer full, and the beat behind its head has the other TD.
+      default: begin
+        plan_start("drop_td_buffered", 2'b11);
+        case_stalled = 1'b1;
+        for (int tlp = 0; tlp < 200; tlp++) begin
+          plan_tlp(4, 1'b0, tlp % 2 != 0 ? TLP_TD : 0);
+        end
+      end
+    endcase
+  endfunction
+
+  task automatic fabric_reset_pulse();
+    ahb_acquire();
+    fab_rst_n = 1'b0;
+    repeat (4) @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    ahb_release();
+  endtask
+
+  // the formats run is held in this one, because the bench may have at most twelve runs
+  task automatic test_drop_td();
+    set_all_ready(READY_ON);
+
+    // TD is read from first beats alone, and this case has it clear on every first beat
+    for (int value = 1; value < 4; value += 2) begin
+      ahb_write(REG_CTRL, value);
+      run_case("formats");
+    end
+
+    // read-back of both bits
+    for (int value = 0; value < 4; value++) begin
+      ahb_write(REG_CTRL, 32'hFFFF_FFFC | 32'(value));
+      expect_read(REG_CTRL, 32'(value));
+    end
+
+    for (int number = 0; number < DROP_TD_CASES; number++) begin
+      plan_case(number);
+      if (case_setup == SETUP_FABRIC_RESET) begin
+        ahb_write(REG_CTRL, 32'h3);
+        fabric_reset_pulse();
+      end else if (case_setup == SETUP_CORE_RESET) begin
+        ahb_write(REG_CTRL, 32'h3);
+        fresh_core();
+      end else begin
+        ahb_write(REG_CTRL, {30'h0, case_ctrl});
+      end
+      expect_read(REG_CTRL, {30'h0, case_ctrl});
+
+      build_case();
+      clear_window();
+      if (case_stalled) begin
+        set_ready(2, READY_OFF);
+      end
+      @(negedge core_clk);
+      begin_case();
+      stall_starts = 0;
+      source_on = 1'b1;
+      if (case_stalled) begin
+        repeat (300) @(negedge core_clk);
+        set_ready(2, READY_RANDOM, 50);
+      end
+      wait_case();
+      set_ready(2, READY_ON);
+      check_counters();
+
+      if (case_full_rate) begin
+        expect_full_rate();
+      end
+      if (case_stalled && stall_starts < 16) begin
+        fail($sformatf("case %s: the west input stalled %0d times with a beat held, at least 16 expected", case_name,
+                       stall_starts));
+      end
+    end
+
+    ahb_write(REG_CTRL, 32'h1);
+    expect_read(REG_CTRL, 32'h1);
+  endtask
+
   // sequence
   initial begin
     logic [31:0] id;
@@ -2129,6 +2560,7 @@
       "fab_reset": test_fab_reset();
       "long_run": test_long_run();
       "poisoned": test_poisoned();
+      "drop_td": test_drop_td();
       default: fail({"unknown test ", test_name});
     endcase
 
