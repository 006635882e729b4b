module crx_parser
  import crx_pkg::*;
(
    input  logic            clk,
    input  logic            logic_reset,

    input  logic            rx_valid,
    output logic            rx_ready,
    input  logic [511:0]    rx_data,
    input  logic [7:0]      rx_qw_valid,
    input  logic            rx_first,
    input  logic            rx_last,

    output logic [3:0]      msg_valid,
    output logic [3:0][63:0] msg_word0,
    output logic [3:0][63:0] msg_word1,
    input  logic            downstream_ready,
    output logic            ev_msg_discarded,

    output logic            pld_write,
    output logic            pld_write_region,
    output logic [511:0]    pld_write_data
);

  // lane decode
  logic [7:0][63:0] rx_lane;
  logic [7:0][3:0]  lane_opcode;
  logic [7:0]       lane_single;
  logic [7:0]       lane_short;
  logic [7:0]       lane_wide;
  logic [7:0]       lane_payload;
  logic [7:0]       lane_long;
  logic [7:0]       lane_reserved;

  assign rx_lane = rx_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_opcode[i]   = rx_lane[i][3:0];
      lane_short[i]    = (lane_opcode[i] == OP_COMP) | (lane_opcode[i] == OP_SNP_RESP);
      lane_single[i]   = lane_short[i] | (lane_opcode[i] == OP_PAD);
      lane_wide[i]     = (lane_opcode[i] == OP_READ_SHARED) | (lane_opcode[i] == OP_READ_UNIQUE)
                       | (lane_opcode[i] == OP_SNP_INVALID) | (lane_opcode[i] == OP_SNP_SHARED);
      lane_payload[i]  = (lane_opcode[i] == OP_WRITE_BACK) | (lane_opcode[i] == OP_SNP_RESP_DATA);
      lane_long[i]     = lane_opcode[i] == OP_WRITE_BACK;
      lane_reserved[i] = lane_opcode[i] > OP_SNP_RESP_DATA;
    end
  end

  // message in flight across beats
  logic [3:0] carry_skip;
  logic [3:0] carry_opcode;
  logic       carry_w1_missing;
  logic       discarding;
  logic       in_flight;
  logic       carry_through;
  logic       carry_payload;

  assign in_flight     = !rx_first & (carry_skip != 4'd0);
  assign carry_through = in_flight & (carry_skip > 4'd8);
  assign carry_payload = (carry_opcode == OP_WRITE_BACK) | (carry_opcode == OP_SNP_RESP_DATA);

  // start chain
  logic [7:0] start;
  logic [7:0] start_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (rx_first) begin
        start[i] = i == 2;
      end else begin
        start[i] = !discarding & (carry_skip == 4'(i));
      end
      if (i >= 1) begin
        start[i] = start[i] | (start[i-1] & lane_single[i-1]);
      end
      if (i >= 2) begin
        start[i] = start[i] | (start[i-2] & lane_wide[i-2]);
      end
    end
  end

  assign start_valid = start & rx_qw_valid;

  // message ends
  logic [7:0] end_short;
  logic [7:0] end_wide;
  logic [7:0] carry_end;
  logic [7:0] end_local;
  logic [7:0] cut_wide;
  logic [7:0] span;
  logic       carry_emit;
  logic       reserved_found;
  logic       incomplete;
  logic       discard_event;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      end_short[e] = start_valid[e] & lane_short[e];
      carry_end[e] = in_flight & (carry_skip == 4'(e + 1)) & rx_qw_valid[e];
      if (e >= 1) begin
        end_wide[e] = start_valid[e-1] & lane_wide[e-1] & rx_qw_valid[e];
        cut_wide[e] = start_valid[e-1] & lane_wide[e-1] & !rx_qw_valid[e];
      end else begin
        end_wide[e] = 1'b0;
        cut_wide[e] = 1'b0;
      end
      span[e] = start_valid[e] & (lane_payload[e] | ((e == 7) & lane_wide[e]));
    end
  end

  assign end_local      = end_short | end_wide;
  assign carry_emit     = |carry_end;
  assign reserved_found = |(start_valid & lane_reserved);
  assign incomplete     = (in_flight & !carry_emit) | (|span) | (|cut_wide);
  assign discard_event  = reserved_found | (rx_last & incomplete);

  // more than four headers take a second cycle
  logic [3:0] emit_count;

  always_comb begin
    emit_count = {3'd0, carry_emit};
    for (int e = 0; e < 8; e++) begin
      emit_count = emit_count + {3'd0, end_local[e]};
    end
  end

  // payload placement, ending at the lane where the carried message ends
  logic [7:0] payload_end;
  logic [7:0] payload_keep;
  logic [7:0] payload_rotate;

  always_comb begin
    payload_end = carry_end & {8{carry_payload}};
    for (int j = 0; j < 8; j++) begin
      payload_keep[j]   = |(payload_end >> j);
      payload_rotate[j] = payload_end[(j + 7) % 8];
    end
  end

  // carry to the next beat
  logic [3:0] span_skip;
  logic [3:0] span_opcode;

  always_comb begin
    span_skip   = '0;
    span_opcode = '0;
    for (int i = 0; i < 8; i++) begin
      if (span[i]) begin
        span_skip   = lane_payload[i] ? 4'(i + 1) + {3'd0, lane_long[i]} : 4'd1;
        span_opcode = lane_opcode[i];
      end
    end
  end

  // stage 1 registers
  logic            take;
  logic            s1_valid;
  logic [7:0][63:0] s1_lane;
  logic [7:0]      s1_end_local;
  logic            s1_two_cycles;
  logic [7:1]      s1_end_wide;
  logic            s1_carry_emit;
  logic            s1_carry_w1_here;
  logic            s1_payload;
  logic            s1_payload_region;
  logic [7:0]      s1_payload_keep;
  logic [7:0]      s1_payload_rotate;
  logic [7:0]      s1_span;
  logic            s1_span_w1;
  logic            s1_w1_from_lane0;

  assign take = rx_valid & rx_ready;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      s1_valid <= 1'b0;
    end else if (rx_ready) begin
      s1_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_lane           <= rx_lane;
      s1_end_local      <= end_local;
      s1_two_cycles     <= emit_count > 4'd4;
      s1_end_wide       <= end_wide[7:1];
      s1_carry_emit     <= carry_emit;
      s1_carry_w1_here  <= carry_w1_missing;
      s1_payload        <= carry_emit & carry_payload;
      s1_payload_region <= carry_opcode == OP_SNP_RESP_DATA;
      s1_payload_keep   <= payload_keep;
      s1_payload_rotate <= payload_rotate;
      s1_span           <= span;
      s1_span_w1        <= |(span[6:0] & lane_long[6:0]);
      s1_w1_from_lane0  <= carry_through & carry_w1_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      carry_skip       <= '0;
      carry_opcode     <= '0;
      carry_w1_missing <= 1'b0;
      discarding       <= 1'b0;
    end else if (take) begin
      if (rx_last) begin
        carry_skip       <= '0;
        carry_w1_missing <= 1'b0;
        discarding       <= 1'b0;
      end else if (reserved_found) begin
        carry_skip       <= '0;
        carry_w1_missing <= 1'b0;
        discarding       <= 1'b1;
      end else if (carry_through) begin
        carry_skip       <= carry_skip - 4'd8;
        carry_w1_missing <= 1'b0;
      end else begin
        carry_skip       <= span_skip;
        carry_opcode     <= span_opcode;
        carry_w1_missing <= span[7] & (lane_wide[7] | lane_long[7]);
        discarding       <= discarding & !rx_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      ev_msg_discarded <= 1'b0;
    end else begin
      ev_msg_discarded <= take & discard_event;
    end
  end

  // stage 2 control
  logic second_cycle;
  logic advance;
  logic s1_done;

  assign advance  = s1_valid & downstream_ready;
  assign s1_done  = advance & (!s1_two_cycles | second_cycle);
  assign rx_ready = !s1_valid | s1_done;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      second_cycle <= 1'b0;
    end else if (advance) begin
      second_cycle <= s1_two_cycles & !second_cycle;
    end
  end

  // previous beat and the header of the message in flight
  logic [7:0][63:0] previous_lane;
  logic [63:0]      pending_word0;
  logic [63:0]      pending_word1;
  logic [63:0]      span_word0;
  logic [63:0]      span_word1;

  always_comb begin
    span_word0 = '0;
    span_word1 = '0;
    for (int i = 0; i < 8; i++) begin
      span_word0 = span_word0 | ({64{s1_span[i]}} & s1_lane[i]);
    end
    for (int i = 0; i < 7; i++) begin
      span_word1 = span_word1 | ({64{s1_span[i]}} & s1_lane[i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_done) begin
      previous_lane <= s1_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_done & |s1_span) begin
      pending_word0 <= span_word0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_done & (s1_span_w1 | s1_w1_from_lane0)) begin
      pending_word1 <= s1_span_w1 ? span_word1 : s1_lane[0];
    end
  end

  // header extraction, in message order, four a cycle
  logic [7:0][2:0]  rank;
  logic [3:0][7:0]  slot_select;
  logic [7:0][63:0] local_word0;
  logic [3:0][63:0] slot_word0;
  logic [3:0][63:0] slot_word1;
  logic [3:0]       slot_valid;
  logic             carry_slot;

  assign carry_slot = s1_carry_emit & !second_cycle;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      rank[e] = {2'd0, s1_carry_emit};
      for (int k = 0; k < e; k++) begin
        rank[e] = rank[e] + {2'd0, s1_end_local[k]};
      end
    end
    local_word0[0] = s1_lane[0];
    for (int e = 1; e < 8; e++) begin
      local_word0[e] = s1_end_wide[e] ? s1_lane[e-1] : s1_lane[e];
    end
    for (int j = 0; j < 4; j++) begin
      slot_word0[j] = '0;
      slot_word1[j] = '0;
      for (int e = 0; e < 8; e++) begin
        slot_select[j][e] = s1_end_local[e] & (rank[e] == {second_cycle, 2'(j)});
        slot_word0[j] = slot_word0[j] | ({64{slot_select[j][e]}} & local_word0[e]);
        slot_word1[j] = slot_word1[j] | ({64{slot_select[j][e]}} & s1_lane[e]);
      end
      slot_valid[j] = |slot_select[j];
    end
    // a message carried in from an earlier beat ends first, so it always takes slot 0
    if (carry_slot) begin
      slot_word0[0] = pending_word0;
      slot_word1[0] = s1_carry_w1_here ? s1_lane[0] : pending_word1;
      slot_valid[0] = 1'b1;
    end
  end

  // payload rotator
  logic [7:0][63:0] merged_lane;
  logic [7:0][63:0] payload_lane;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged_lane[j] = s1_payload_keep[j] ? s1_lane[j] : previous_lane[j];
    end
    for (int k = 0; k < 8; k++) begin
      payload_lane[k] = '0;
      for (int r = 0; r < 8; r++) begin
        payload_lane[k] = payload_lane[k] | ({64{s1_payload_rotate[r]}} & merged_lane[(r + k) % 8]);
      end
    end
  end

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      msg_valid <= '0;
      pld_write <= 1'b0;
    end else begin
      msg_valid <= slot_valid & {4{advance}};
      pld_write <= advance & s1_payload & !second_cycle;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (advance & slot_valid[j]) begin
        msg_word0[j] <= slot_word0[j];
        msg_word1[j] <= slot_word1[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & s1_payload & !second_cycle) begin
      pld_write_region <= s1_payload_region;
      pld_write_data   <= payload_lane;
    end
  end

endmodule
