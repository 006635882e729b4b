module crx_egress (
    input  logic         clk,
    input  logic         port_reset,
    input  logic         logic_reset,

    input  logic         release_req_valid,
    input  logic [63:0]  release_req_header,
    input  logic [5:0]   release_req_entry,
    input  logic         release_snp_valid,
    input  logic [63:0]  release_snp_header,
    input  logic [5:0]   release_snp_entry,
    input  logic         release_rsp_valid,
    input  logic [63:0]  release_rsp_header,
    input  logic [5:0]   release_rsp_entry,
    output logic         egress_req_room,
    output logic         egress_snp_room,
    output logic         egress_rsp_room,

    output logic         ce_req_valid,
    input  logic         ce_req_ready,
    output logic [63:0]  ce_req_header,
    output logic [5:0]   ce_req_entry,
    output logic         ce_snp_valid,
    input  logic         ce_snp_ready,
    output logic [63:0]  ce_snp_header,
    output logic [5:0]   ce_snp_entry,
    output logic         ce_rsp_valid,
    input  logic         ce_rsp_ready,
    output logic [63:0]  ce_rsp_header,
    output logic [5:0]   ce_rsp_entry,

    input  logic         pld_out_valid,
    input  logic [511:0] pld_out_data,
    input  logic [5:0]   pld_out_entry,
    output logic         pld_room,
    output logic         pld_done,
    output logic [5:0]   pld_done_entry,

    output logic         ce_pld_valid,
    input  logic         ce_pld_ready,
    output logic [511:0] ce_pld_data,
    output logic [5:0]   ce_pld_entry,

    input  logic [1:0]   ce_ret_valid,
    input  logic [11:0]  ce_ret_entry,
    output logic [1:0]   retire_valid,
    output logic [11:0]  retire_entry,

    output logic         ce_online
);

  localparam int CLASSES = 3;
  localparam int HEADER_BITS = 70;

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

  // header slices, entry and header side by side
  logic                   release_valid [CLASSES];
  logic [HEADER_BITS-1:0] release_item [CLASSES];
  logic                   header_ready [CLASSES];

  logic                   main_valid [CLASSES];
  logic [HEADER_BITS-1:0] main_item [CLASSES];
  logic                   skid_valid [CLASSES];
  logic [HEADER_BITS-1:0] skid_item [CLASSES];
  logic                   header_room [CLASSES];

  assign release_valid[0] = release_req_valid;
  assign release_valid[1] = release_snp_valid;
  assign release_valid[2] = release_rsp_valid;
  assign release_item[0]  = {release_req_entry, release_req_header};
  assign release_item[1]  = {release_snp_entry, release_snp_header};
  assign release_item[2]  = {release_rsp_entry, release_rsp_header};
  assign header_ready[0]  = ce_req_ready;
  assign header_ready[1]  = ce_snp_ready;
  assign header_ready[2]  = ce_rsp_ready;

  // The release decides only the valid bits. Header data load whenever the register
  // is free, so the late release never reaches a load enable.
  for (genvar c = 0; c < CLASSES; c++) begin : g_header
    logic taken;
    logic main_open;

    assign taken     = main_valid[c] & header_ready[c];
    assign main_open = !main_valid[c] | taken;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        main_valid[c] <= 1'b0;
      end else if (main_open) begin
        main_valid[c] <= skid_valid[c] | release_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      if (main_open) begin
        main_item[c] <= skid_valid[c] ? skid_item[c] : release_item[c];
      end
    end

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        skid_valid[c]  <= 1'b0;
        header_room[c] <= 1'b1;
      end else if (skid_valid[c]) begin
        skid_valid[c]  <= !taken | release_valid[c];
        header_room[c] <= taken & !release_valid[c];
      end else begin
        skid_valid[c]  <= !main_open & release_valid[c];
        header_room[c] <= main_open | !release_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid[c] | taken) begin
        skid_item[c] <= release_item[c];
      end
    end

    assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
        release_valid[c] |-> header_room[c]);
  end

  assign ce_req_valid    = main_valid[0];
  assign ce_snp_valid    = main_valid[1];
  assign ce_rsp_valid    = main_valid[2];
  assign ce_req_header   = main_item[0][63:0];
  assign ce_snp_header   = main_item[1][63:0];
  assign ce_rsp_header   = main_item[2][63:0];
  assign ce_req_entry    = main_item[0][69:64];
  assign ce_snp_entry    = main_item[1][69:64];
  assign ce_rsp_entry    = main_item[2][69:64];
  assign egress_req_room = header_room[0];
  assign egress_snp_room = header_room[1];
  assign egress_rsp_room = header_room[2];

  // Payload channel. The macros hold their read data until the next read, so the read
  // data are the first of three places and the pin and skid registers the other two.
  // pld_room is set only while the three hold at most one payload besides a read that
  // may be in flight, so that a read never overwrites data that have not moved on.
  logic         pld_held;
  logic         pld_waiting;
  logic         pld_main_valid;
  logic [5:0]   pld_main_entry;
  logic [511:0] pld_main_data;
  logic         pld_skid_valid;
  logic [5:0]   pld_skid_entry;
  logic [511:0] pld_skid_data;
  logic         pld_taken;
  logic         pld_main_open;
  logic         pld_moves;
  logic         pld_skid_next;
  logic         pld_held_next;
  logic [1:0]   pld_count;

  assign pld_waiting   = pld_out_valid | pld_held;
  assign pld_taken     = pld_main_valid & ce_pld_ready;
  assign pld_main_open = !pld_main_valid | pld_taken;
  assign pld_moves     = !pld_skid_valid | pld_taken;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      pld_main_valid <= 1'b0;
    end else if (pld_main_open) begin
      pld_main_valid <= pld_skid_valid | pld_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (pld_main_open) begin
      pld_main_entry <= pld_skid_valid ? pld_skid_entry : pld_out_entry;
      pld_main_data  <= pld_skid_valid ? pld_skid_data : pld_out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pld_moves) begin
      pld_skid_entry <= pld_out_entry;
      pld_skid_data  <= pld_out_data;
    end
  end

  always_comb begin
    logic main_next;

    if (pld_skid_valid) begin
      main_next     = 1'b1;
      pld_skid_next = !pld_taken | pld_waiting;
    end else begin
      main_next     = !pld_main_open | pld_waiting;
      pld_skid_next = !pld_main_open & pld_waiting;
    end
    pld_held_next = pld_waiting & !pld_moves;
    pld_count     = {1'b0, main_next} + {1'b0, pld_skid_next} + {1'b0, pld_held_next};
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pld_skid_valid <= 1'b0;
      pld_held       <= 1'b0;
      pld_room       <= 1'b1;
      pld_done       <= 1'b0;
    end else begin
      pld_skid_valid <= pld_skid_next;
      pld_held       <= pld_held_next;
      pld_room       <= pld_count <= 2'd1;
      pld_done       <= pld_taken;
    end
  end

  always_ff @(posedge clk) begin
    pld_done_entry <= pld_main_entry;
  end

  assign ce_pld_valid = pld_main_valid;
  assign ce_pld_entry = pld_main_entry;
  assign ce_pld_data  = pld_main_data;

  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen) !(pld_out_valid & pld_held));

  // online from the edge after the port flip-flops leave reset
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ce_online <= 1'b0;
    end else begin
      ce_online <= 1'b1;
    end
  end

  // retire inputs
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      retire_valid <= 2'b00;
    end else begin
      retire_valid <= ce_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_entry <= ce_ret_entry;
  end

endmodule
