module crx_reg_bridge
  import crx_pkg::*;
#(
    parameter int HAZARD_ENTRIES = 32
) (
    input  logic             clk,
    input  logic             logic_reset,

    input  logic             reg_request,
    input  logic [4:0]       reg_address,
    input  logic             reg_write,
    input  logic [23:0]      reg_write_data,
    output logic             reg_ack,
    output logic [31:0]      reg_read_data,
    output logic             core_in_reset,

    output logic             cfg_enable,
    output logic [15:0]      cfg_vendor_id,
    output logic [7:0]       cfg_msg_code,
    output logic [5:0]       cfg_credit_req,
    output logic [5:0]       cfg_credit_snp,
    output logic [5:0]       cfg_credit_rsp,
    input  logic [5:0]       status_entries,

    input  logic [9:0][31:0] counter_values,
    output logic [9:0]       counter_clear
);

  localparam logic [5:0] CREDIT_MAX = 6'(HAZARD_ENTRIES);
  localparam logic [4:0] COUNTER_FIRST = REG_TLP_ACCEPTED[6:2];

  logic request_seen;
  logic capture;
  logic operation_valid;

  logic [4:0]  address;
  logic        write;
  logic [23:0] write_data;
  logic        write_operation;
  logic        read_operation;

  logic [5:0]  credit_value;
  logic [31:0] read_value;

  // The request stages have no reset, so that a request still high when the core leaves
  // reset is seen at once.
  crx_sync u_request_sync (
      .clk  (clk),
      .reset(1'b0),
      .d    (reg_request),
      .q    (request_seen)
  );

  // A request that outlives a core reset is never performed. The fabric sees the core as in
  // reset until it has dropped that request, and ends the access with ERROR.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      core_in_reset <= 1'b1;
    end else if (!request_seen) begin
      core_in_reset <= 1'b0;
    end
  end

  // handshake
  assign capture = request_seen && !core_in_reset && !reg_ack && !operation_valid;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      operation_valid <= 1'b0;
      reg_ack         <= 1'b0;
    end else begin
      operation_valid <= capture;
      if (operation_valid) begin
        reg_ack <= 1'b1;
      end else if (!request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      address    <= reg_address;
      write      <= reg_write;
      write_data <= reg_write_data;
    end
  end

  assign write_operation = operation_valid && write;
  assign read_operation = operation_valid && !write;

  // configuration
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_enable <= 1'b1;
    end else if (write_operation && address == REG_CTRL[6:2]) begin
      cfg_enable <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_vendor_id <= RESET_VENDOR_ID;
      cfg_msg_code  <= RESET_MSG_CODE;
    end else if (write_operation && address == REG_MATCH[6:2]) begin
      cfg_vendor_id <= write_data[15:0];
      cfg_msg_code  <= write_data[23:16];
    end
  end

  // credit clamp
  always_comb begin
    if (write_data[5:0] == 6'd0) begin
      credit_value = 6'd1;
    end else if (write_data[5:0] > CREDIT_MAX) begin
      credit_value = CREDIT_MAX;
    end else begin
      credit_value = write_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_credit_req <= CREDIT_MAX;
    end else if (write_operation && address == REG_CREDIT_REQ[6:2]) begin
      cfg_credit_req <= credit_value;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_credit_snp <= CREDIT_MAX;
    end else if (write_operation && address == REG_CREDIT_SNP[6:2]) begin
      cfg_credit_snp <= credit_value;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_credit_rsp <= CREDIT_MAX;
    end else if (write_operation && address == REG_CREDIT_RSP[6:2]) begin
      cfg_credit_rsp <= credit_value;
    end
  end

  // counter clear
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      counter_clear[i] = write_operation && address == COUNTER_FIRST + 5'(i);
    end
  end

  // read
  always_comb begin
    case (address)
      REG_CTRL[6:2]:       read_value = {31'd0, cfg_enable};
      REG_MATCH[6:2]:      read_value = {8'd0, cfg_msg_code, cfg_vendor_id};
      REG_CREDIT_REQ[6:2]: read_value = {26'd0, cfg_credit_req};
      REG_CREDIT_SNP[6:2]: read_value = {26'd0, cfg_credit_snp};
      REG_CREDIT_RSP[6:2]: read_value = {26'd0, cfg_credit_rsp};
      REG_STATUS[6:2]:     read_value = {26'd0, status_entries};
      default:             read_value = '0;
    endcase
    for (int i = 0; i < 10; i++) begin
      if (address == COUNTER_FIRST + 5'(i)) begin
        read_value = counter_values[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_operation) begin
      reg_read_data <= read_value;
    end
  end

endmodule
