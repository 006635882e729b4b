module crx_hazard_table
  import crx_pkg::*;
#(
    parameter int HAZARD_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        logic_reset,

    input  logic        head_req_valid,
    input  logic [63:0] head_req_header,
    output logic        head_req_pop,
    input  logic        head_snp_valid,
    input  logic [63:0] head_snp_header,
    output logic        head_snp_pop,
    input  logic        head_rsp_valid,
    input  logic [63:0] head_rsp_header,
    output logic        head_rsp_pop,

    output logic        release_req_valid,
    output logic [63:0] release_req_header,
    output logic [5:0]  release_req_entry,
    output logic        release_snp_valid,
    output logic [63:0] release_snp_header,
    output logic [5:0]  release_snp_entry,
    output logic        release_rsp_valid,
    output logic [63:0] release_rsp_header,
    output logic [5:0]  release_rsp_entry,
    input  logic        egress_req_room,
    input  logic        egress_snp_room,
    input  logic        egress_rsp_room,

    output logic        pld_read,
    output logic        pld_read_region,
    output logic [5:0]  pld_read_entry,
    input  logic        pld_room,
    input  logic        pld_done,
    input  logic [5:0]  pld_done_entry,

    input  logic [1:0]  retire_valid,
    input  logic [11:0] retire_entry,

    input  logic [5:0]  cfg_credit_req,
    input  logic [5:0]  cfg_credit_snp,
    input  logic [5:0]  cfg_credit_rsp,
    output logic [5:0]  status_entries,
    output logic [1:0]  ev_retire_errors,
    output logic        ev_hazard_wait
);

  localparam int N = HAZARD_ENTRIES;
  localparam int CLASSES = 3;

  typedef logic [N-1:0] entry_vector_t;

  // entries
  logic [39:0]   entry_address [N];
  logic [2:0]    entry_class [N];
  entry_vector_t retire_pending;
  entry_vector_t payload_pending;
  entry_vector_t entry_valid;
  entry_vector_t entry_free;

  // per-class state and views of the ports
  logic        head_valid [CLASSES];
  logic [63:0] head_header [CLASSES];
  logic [39:0] head_address [CLASSES];
  logic        head_payload [CLASSES];
  logic        egress_room [CLASSES];
  logic [5:0]  credit [CLASSES];
  logic        at_limit [CLASSES];

  assign head_valid[CLASS_REQ]  = head_req_valid;
  assign head_valid[CLASS_SNP]  = head_snp_valid;
  assign head_valid[CLASS_RSP]  = head_rsp_valid;
  assign head_header[CLASS_REQ] = head_req_header;
  assign head_header[CLASS_SNP] = head_snp_header;
  assign head_header[CLASS_RSP] = head_rsp_header;
  assign egress_room[CLASS_REQ] = egress_req_room;
  assign egress_room[CLASS_SNP] = egress_snp_room;
  assign egress_room[CLASS_RSP] = egress_rsp_room;
  assign credit[CLASS_REQ]      = cfg_credit_req;
  assign credit[CLASS_SNP]      = cfg_credit_snp;
  assign credit[CLASS_RSP]      = cfg_credit_rsp;

  // only write-backs and snoop responses with data carry a payload
  assign head_payload[CLASS_REQ] = head_req_header[3:0] == OP_WRITE_BACK;
  assign head_payload[CLASS_SNP] = 1'b0;
  assign head_payload[CLASS_RSP] = head_rsp_header[3:0] == OP_SNP_RESP_DATA;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      head_address[c] = head_header[c][63:24];
    end
  end

  assign entry_valid = retire_pending | payload_pending;
  assign entry_free  = ~entry_valid;

  logic release_head [CLASSES];

  // least recently released first
  // Classes released at an edge move behind the others and keep their own order.
  // Rotating the order every cycle let the engine time its retires so that one
  // head was passed over without bound.
  logic [2:0] order;
  logic       ahead [CLASSES][CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      ahead[c][c] = 1'b0;
    end

    ahead[CLASS_REQ][CLASS_SNP] = order[0];
    ahead[CLASS_SNP][CLASS_REQ] = !order[0];
    ahead[CLASS_REQ][CLASS_RSP] = order[1];
    ahead[CLASS_RSP][CLASS_REQ] = !order[1];
    ahead[CLASS_SNP][CLASS_RSP] = order[2];
    ahead[CLASS_RSP][CLASS_SNP] = !order[2];
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      order <= 3'b000;
    end else begin
      if (release_head[CLASS_REQ] != release_head[CLASS_SNP]) begin
        order[0] <= release_head[CLASS_REQ];
      end
      if (release_head[CLASS_REQ] != release_head[CLASS_RSP]) begin
        order[1] <= release_head[CLASS_REQ];
      end
      if (release_head[CLASS_SNP] != release_head[CLASS_RSP]) begin
        order[2] <= release_head[CLASS_SNP];
      end
    end
  end

  // free entries: lowest, highest and second lowest, by parallel prefixes
  entry_vector_t below_lowest;
  entry_vector_t above_highest;
  entry_vector_t below_second;
  entry_vector_t free_lowest;
  entry_vector_t free_highest;
  entry_vector_t free_second;
  entry_vector_t free_after_lowest;

  always_comb begin
    below_lowest  = entry_free << 1;
    above_highest = entry_free >> 1;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      below_lowest  = below_lowest | (below_lowest << shift);
      above_highest = above_highest | (above_highest >> shift);
    end
    free_lowest       = entry_free & ~below_lowest;
    free_highest      = entry_free & ~above_highest;
    free_after_lowest = entry_free & ~free_lowest;

    below_second = free_after_lowest << 1;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      below_second = below_second | (below_second << shift);
    end
    free_second = free_after_lowest & ~below_second;
  end

  // free entry count, saturated at three; six levels cover every 6-bit index
  localparam int COUNT_LEVELS = 6;

  logic [1:0] free_count [COUNT_LEVELS + 1][2 ** COUNT_LEVELS];
  logic       free_at_least [3];

  always_comb begin
    logic [2:0] pair_sum;

    for (int e = 0; e < 2 ** COUNT_LEVELS; e++) begin
      free_count[0][e] = (e < N) ? {1'b0, entry_free[e]} : 2'd0;
    end
    for (int level = 1; level <= COUNT_LEVELS; level++) begin
      for (int e = 0; e < 2 ** COUNT_LEVELS; e++) begin
        free_count[level][e] = 2'd0;
        if (e < 2 ** (COUNT_LEVELS - level)) begin
          pair_sum = {1'b0, free_count[level - 1][2 * e]} + {1'b0, free_count[level - 1][2 * e + 1]};
          free_count[level][e] = (pair_sum > 3'd3) ? 2'd3 : pair_sum[1:0];
        end
      end
    end
    free_at_least[0] = free_count[COUNT_LEVELS][0] >= 2'd1;
    free_at_least[1] = free_count[COUNT_LEVELS][0] >= 2'd2;
    free_at_least[2] = free_count[COUNT_LEVELS][0] >= 2'd3;
  end

  // candidate entry of each head, by the valid heads ahead of it
  logic [1:0]    heads_ahead [CLASSES];
  logic          entry_available [CLASSES];
  entry_vector_t candidate [CLASSES];
  entry_vector_t entry_select [CLASSES];
  logic [5:0]    candidate_index [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      heads_ahead[c] = 2'd0;
      for (int d = 0; d < CLASSES; d++) begin
        if (ahead[c][d] && head_valid[d]) begin
          heads_ahead[c] = heads_ahead[c] + 2'd1;
        end
      end

      case (heads_ahead[c])
        2'd0: begin
          candidate[c]       = free_lowest;
          entry_available[c] = free_at_least[0];
        end
        2'd1: begin
          candidate[c]       = free_highest;
          entry_available[c] = free_at_least[1];
        end
        default: begin
          candidate[c]       = free_second;
          entry_available[c] = free_at_least[2];
        end
      endcase

      entry_select[c] = candidate[c] & {N{head_valid[c] & entry_available[c]}};

      candidate_index[c] = 6'd0;
      for (int e = 0; e < N; e++) begin
        if (candidate[c][e]) begin
          candidate_index[c] = candidate_index[c] | 6'(e);
        end
      end
    end
  end

  // address compare against the entries and the other heads
  logic entry_match [CLASSES];
  logic head_match [CLASSES][CLASSES];
  logic address_block [CLASSES];
  logic payload_ahead [CLASSES];
  logic other_block [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      entry_match[c] = 1'b0;
      for (int e = 0; e < N; e++) begin
        entry_match[c] = entry_match[c] | (entry_valid[e] && entry_address[e] == head_address[c]);
      end

      for (int d = 0; d < CLASSES; d++) begin
        head_match[c][d] = head_address[c] == head_address[d];
      end
    end

    for (int c = 0; c < CLASSES; c++) begin
      address_block[c] = entry_match[c];
      payload_ahead[c] = 1'b0;
      for (int d = 0; d < CLASSES; d++) begin
        if (ahead[c][d] && head_valid[d]) begin
          address_block[c] = address_block[c] | head_match[c][d];
          payload_ahead[c] = payload_ahead[c] | head_payload[d];
        end
      end

      other_block[c] = at_limit[c]
                     | !egress_room[c]
                     | (head_payload[c] & (!pld_room | payload_ahead[c]))
                     | !entry_available[c];

      release_head[c] = head_valid[c] & !address_block[c] & !other_block[c];
    end
  end

  // release outputs
  assign head_req_pop       = release_head[CLASS_REQ];
  assign head_snp_pop       = release_head[CLASS_SNP];
  assign head_rsp_pop       = release_head[CLASS_RSP];
  assign release_req_valid  = release_head[CLASS_REQ];
  assign release_snp_valid  = release_head[CLASS_SNP];
  assign release_rsp_valid  = release_head[CLASS_RSP];
  assign release_req_header = head_req_header;
  assign release_snp_header = head_snp_header;
  assign release_rsp_header = head_rsp_header;
  assign release_req_entry  = candidate_index[CLASS_REQ];
  assign release_snp_entry  = candidate_index[CLASS_SNP];
  assign release_rsp_entry  = candidate_index[CLASS_RSP];

  // payload read for the first payload head in priority order
  logic payload_from_response;

  assign payload_from_response = head_rsp_valid & head_payload[CLASS_RSP]
                               & !(head_req_valid & head_payload[CLASS_REQ] & ahead[CLASS_RSP][CLASS_REQ]);

  assign pld_read        = (release_head[CLASS_REQ] & head_payload[CLASS_REQ])
                         | (release_head[CLASS_RSP] & head_payload[CLASS_RSP]);
  assign pld_read_region = payload_from_response;
  assign pld_read_entry  = payload_from_response ? candidate_index[CLASS_RSP] : candidate_index[CLASS_REQ];

  // retire lanes
  logic [5:0]    lane_entry [2];
  // A retire is judged against the table at the edge that sampled it, so an entry
  // allocated at that same edge is not yet retire-pending for it.
  entry_vector_t allocated_last;
  entry_vector_t retire_allowed;

  assign retire_allowed = retire_pending & ~allocated_last;

  entry_vector_t lane_hit [2];
  logic          lane_error [2];
  entry_vector_t retire_hit;
  entry_vector_t done_hit;

  assign lane_entry[0] = retire_entry[5:0];
  assign lane_entry[1] = retire_entry[11:6];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int e = 0; e < N; e++) begin
        lane_hit[j][e] = lane_entry[j] == 6'(e);
      end
    end

    // an index at or above HAZARD_ENTRIES hits nothing, so it counts as not pending
    lane_error[0] = retire_valid[0] & !(|(lane_hit[0] & retire_allowed));
    lane_error[1] = retire_valid[1] & (!(|(lane_hit[1] & retire_allowed))
                                      | (retire_valid[0] & lane_entry[1] == lane_entry[0]));

    retire_hit = (lane_hit[0] & {N{retire_valid[0] & !lane_error[0]}})
               | (lane_hit[1] & {N{retire_valid[1] & !lane_error[1]}});

    for (int e = 0; e < N; e++) begin
      done_hit[e] = pld_done & pld_done_entry == 6'(e);
    end
  end

  // entry state
  entry_vector_t retire_kept;
  entry_vector_t payload_kept;
  entry_vector_t allocate;
  entry_vector_t allocate_payload;

  always_comb begin
    retire_kept  = retire_pending & ~retire_hit;
    payload_kept = payload_pending & ~done_hit;

    allocate         = '0;
    allocate_payload = '0;
    for (int c = 0; c < CLASSES; c++) begin
      allocate         = allocate | (entry_select[c] & {N{release_head[c]}});
      allocate_payload = allocate_payload | (entry_select[c] & {N{release_head[c] & head_payload[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      retire_pending  <= '0;
      payload_pending <= '0;
      allocated_last  <= '0;
    end else begin
      retire_pending  <= retire_kept | allocate;
      payload_pending <= payload_kept | allocate_payload;
      allocated_last  <= allocate;
    end
  end

  // Addresses and classes are written into every free entry each cycle, with the
  // candidate head's value or zero, so that only the valid bits wait on the release.
  logic [39:0] address_next [N];
  logic [2:0]  class_next [N];

  always_comb begin
    for (int e = 0; e < N; e++) begin
      address_next[e] = entry_valid[e] ? entry_address[e] : 40'd0;
      class_next[e]   = entry_valid[e] ? entry_class[e] : 3'd0;
      for (int c = 0; c < CLASSES; c++) begin
        if (entry_select[c][e]) begin
          address_next[e] = address_next[e] | head_address[c];
          class_next[e]   = class_next[e] | 3'(1 << c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_address <= address_next;
    entry_class   <= class_next;
  end

  // Class occupancy is kept in counters. A lane that retires an entry whose payload
  // is done in the same cycle counts the free, so the payload handshake counts only
  // for an entry that was no longer retire-pending.
  logic [5:0] class_count [CLASSES];
  logic       lane_frees [2];
  logic [2:0] lane_class [2];
  logic       done_frees;
  logic [2:0] done_class;
  logic [1:0] class_frees [CLASSES];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_frees[j] = 1'b0;
      lane_class[j] = 3'd0;
      for (int e = 0; e < N; e++) begin
        if (lane_hit[j][e]) begin
          lane_frees[j] = !payload_pending[e] | done_hit[e];
          lane_class[j] = entry_class[e];
        end
      end
      lane_frees[j] = lane_frees[j] & retire_valid[j] & !lane_error[j];
    end

    done_frees = 1'b0;
    done_class = 3'd0;
    for (int e = 0; e < N; e++) begin
      if (done_hit[e]) begin
        done_frees = !retire_pending[e];
        done_class = entry_class[e];
      end
    end

    for (int c = 0; c < CLASSES; c++) begin
      class_frees[c] = {1'b0, lane_frees[0] & lane_class[0][c]}
                     + {1'b0, lane_frees[1] & lane_class[1][c]}
                     + {1'b0, done_frees & done_class[c]};
    end
  end

  // The count moves by -3 to +1 in a cycle. Each outcome and its credit compare come
  // from the registers alone, and the frees and the release only select among them.
  logic [5:0] count_moved [CLASSES][5];
  logic       limit_moved [CLASSES][5];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < 5; i++) begin
        count_moved[c][i] = class_count[c] + 6'(i) - 6'd3;
        limit_moved[c][i] = {1'b0, class_count[c]} + 7'(i) >= {1'b0, credit[c]} + 7'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (logic_reset) begin
        class_count[c] <= 6'd0;
        at_limit[c]    <= 1'b0;
      end else if (release_head[c]) begin
        class_count[c] <= count_moved[c][3'd4 - {1'b0, class_frees[c]}];
        at_limit[c]    <= limit_moved[c][3'd4 - {1'b0, class_frees[c]}];
      end else begin
        class_count[c] <= count_moved[c][3'd3 - {1'b0, class_frees[c]}];
        at_limit[c]    <= limit_moved[c][3'd3 - {1'b0, class_frees[c]}];
      end
    end
  end

  // status and events
  logic hazard_wait;

  always_comb begin
    hazard_wait = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      hazard_wait = hazard_wait | (head_valid[c] & address_block[c] & !other_block[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      status_entries   <= 6'd0;
      ev_retire_errors <= 2'd0;
      ev_hazard_wait   <= 1'b0;
    end else begin
      status_entries   <= class_count[CLASS_REQ] + class_count[CLASS_SNP] + class_count[CLASS_RSP];
      ev_retire_errors <= {1'b0, lane_error[0]} + {1'b0, lane_error[1]};
      ev_hazard_wait   <= hazard_wait;
    end
  end

  // The assertions start once logic_reset has been high at two edges in a row. From a random
  // start logic_reset can be low before any reset, or high at one edge only, which leaves the
  // port flip-flops as they started. Synthesis removes these flags, which drive nothing else.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= logic_reset;
    if (logic_reset & reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  for (genvar c = 0; c < CLASSES; c++) begin : g_checks
    assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
        release_head[c] |-> (entry_select[c] & entry_valid) == '0);
    for (genvar d = c + 1; d < CLASSES; d++) begin : g_pairs
      assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
          (entry_select[c] & entry_select[d]) == '0);
    end
  end

  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
      pld_done |-> (done_hit & payload_pending) != '0);

  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
      !(release_head[CLASS_REQ] & head_payload[CLASS_REQ] & release_head[CLASS_RSP] & head_payload[CLASS_RSP]));

endmodule
