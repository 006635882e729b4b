module crx_ahb_regs
  import crx_pkg::*;
#(
    parameter int HAZARD_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        reg_request,
    output logic [4:0]  reg_address,
    output logic        reg_write,
    output logic [23:0] reg_write_data,
    input  logic        reg_ack,
    input  logic [31:0] reg_read_data,
    input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = {24'h435258, 8'(HAZARD_ENTRIES)};
  localparam logic [11:0] REG_GAP = 12'h01C;
  localparam logic [2:0]  SIZE_WORD = 3'b010;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ = 2'b11;
  localparam logic [2:0]  DRAIN_CYCLES = 3'd7;

  logic ack_seen;
  logic core_reset_seen;

  logic transfer;
  logic size_error;
  logic alignment_error;
  logic address_mapped;
  logic address_core;
  logic transfer_error;

  logic       phase_valid;
  logic [4:0] phase_word;
  logic       phase_write;
  logic       phase_id;

  logic [2:0] drain_count;
  logic       drained;

  logic id_done;
  logic start;
  logic finish;
  logic abort;

  // core side status
  crx_sync u_ack_sync (
      .clk  (clk),
      .reset(!reset_n),
      .d    (reg_ack),
      .q    (ack_seen)
  );

  crx_sync u_core_reset_sync (
      .clk  (clk),
      .reset(!reset_n),
      .d    (core_in_reset),
      .q    (core_reset_seen)
  );

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
  assign size_error = ahb_hsize != SIZE_WORD;
  assign alignment_error = ahb_haddr[1:0] != 2'b00;
  assign address_mapped = ahb_haddr[11:2] <= REG_TLP_POISONED[11:2] && ahb_haddr[11:2] != REG_GAP[11:2];
  assign address_core = ahb_haddr[11:2] != REG_ID[11:2];
  assign transfer_error = size_error || alignment_error || !address_mapped || (address_core && core_reset_seen);

  always_ff @(posedge clk) begin
    if (transfer) begin
      phase_word  <= ahb_haddr[6:2];
      phase_write <= ahb_hwrite;
    end
  end

  // data phase
  assign phase_id = phase_word == REG_ID[6:2];
  assign drained = drain_count == 3'd0;
  assign id_done = phase_valid && phase_id;
  assign start = reset_n && phase_valid && !phase_id && !reg_request && !ack_seen && drained && !core_reset_seen;
  assign finish = reg_request && ack_seen;
  assign abort = phase_valid && !phase_id && core_reset_seen && !finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_valid <= 1'b0;
    end else if (transfer) begin
      phase_valid <= !transfer_error;
    end else if (id_done || finish || abort) begin
      phase_valid <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (transfer) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= transfer_error;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (id_done || finish) begin
      ahb_hreadyout <= 1'b1;
    end else if (abort) begin
      ahb_hresp <= 1'b1;
    end else if (ahb_hresp) begin
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hrdata <= '0;
    end else if (id_done && !phase_write) begin
      ahb_hrdata <= ID_VALUE;
    end else if (finish && !reg_write) begin
      ahb_hrdata <= reg_read_data;
    end
  end

  // crossing request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_request <= 1'b0;
    end else if (start) begin
      reg_request <= 1'b1;
    end else if (finish || abort) begin
      reg_request <= 1'b0;
    end
  end

  // These hold through a fabric reset, because the core can still be acting on a request
  // that was raised before it.
  always_ff @(posedge clk) begin
    if (start) begin
      reg_address    <= phase_word;
      reg_write      <= phase_write;
      reg_write_data <= ahb_hwdata[23:0];
    end
  end

  // A request already in the core synchronizer at a fabric reset can still be performed and
  // acknowledged, with a pulse that may be too short to be sampled here. No crossing starts
  // until five core cycles and this synchronizer have passed, which seven cycles cover for a
  // core clock no slower than this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= DRAIN_CYCLES;
    end else if (!drained && !ack_seen) begin
      drain_count <= drain_count - 3'd1;
    end
  end

endmodule
