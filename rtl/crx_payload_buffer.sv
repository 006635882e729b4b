module crx_payload_buffer (
    input  logic         clk,
    input  logic         logic_reset,
    input  logic         test_enable,

    input  logic         pld_write,
    input  logic         pld_write_region,
    input  logic [511:0] pld_write_data,

    input  logic         queue_req_room,
    input  logic         queue_snp_room,
    input  logic         queue_rsp_room,
    output logic         downstream_ready,

    input  logic         pld_read,
    input  logic         pld_read_region,
    input  logic [5:0]   pld_read_entry,

    output logic         pld_out_valid,
    output logic [511:0] pld_out_data,
    output logic [5:0]   pld_out_entry
);

  localparam int REGIONS = 2;
  localparam int REGION_SLOTS = 64;
  localparam int QWORDS = 8;

  // write registers in the macro column
  logic         write_valid;
  logic [6:0]   write_slot;
  logic [511:0] write_data;

  // region rings
  logic [5:0] write_pointer [REGIONS];
  logic [5:0] read_pointer [REGIONS];
  logic [6:0] region_used [REGIONS];
  logic       region_room [REGIONS];

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pld_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pld_write) begin
      write_slot <= {pld_write_region, write_pointer[pld_write_region]};
      write_data <= pld_write_data;
    end
  end

  // A region keeps room for the payload that the parser may already have in flight and
  // for the one that the flag promises. A read in the same cycle is not counted,
  // because it is decided late in the cycle.
  logic       region_written [REGIONS];
  logic       region_read [REGIONS];
  logic [6:0] region_kept [REGIONS];
  logic [6:0] region_committed [REGIONS];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_written[r]   = pld_write && pld_write_region == 1'(r);
      region_read[r]      = pld_read && pld_read_region == 1'(r);
      region_kept[r]      = region_used[r] + 7'(region_written[r]);
      region_committed[r] = region_kept[r] + 7'(downstream_ready) + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (logic_reset) begin
        write_pointer[r] <= 6'd0;
        read_pointer[r]  <= 6'd0;
        region_used[r]   <= 7'd0;
        region_room[r]   <= 1'b1;
      end else begin
        write_pointer[r] <= write_pointer[r] + 6'(region_written[r]);
        read_pointer[r]  <= read_pointer[r] + 6'(region_read[r]);
        region_used[r]   <= region_read[r] ? region_kept[r] - 7'd1 : region_kept[r];
        region_room[r]   <= region_committed[r] <= 7'(REGION_SLOTS);
      end
    end
  end

  assign downstream_ready = queue_req_room & queue_snp_room & queue_rsp_room & region_room[0] & region_room[1];

  // eight macros, qword s of every payload in macro s
  logic [6:0] read_slot;

  assign read_slot = {pld_read_region, read_pointer[pld_read_region]};

  for (genvar s = 0; s < QWORDS; s++) begin : g_slice
    crx_sram_128x64 u_slice (
        .clk          (clk),
        .test_enable  (test_enable),
        .write_enable (write_valid),
        .write_address(write_slot),
        .write_data   (write_data[64*s+:64]),
        .read_enable  (pld_read),
        .read_address (read_slot),
        .read_data    (pld_out_data[64*s+:64])
    );
  end

  // The macros hold their read data until the next read, and the entry is held alike.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pld_out_valid <= 1'b0;
    end else begin
      pld_out_valid <= pld_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pld_read) begin
      pld_out_entry <= pld_read_entry;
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
  for (genvar r = 0; r < REGIONS; r++) begin : g_checks
    assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
        region_used[r] <= 7'(REGION_SLOTS));
    assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
        (pld_read && pld_read_region == 1'(r)) |-> region_used[r] != 7'd0);
  end

  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen)
      !(pld_read && write_valid && read_slot == write_slot));

endmodule
