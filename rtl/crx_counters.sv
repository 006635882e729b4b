module crx_counters
  import crx_pkg::*;
(
    input  logic             clk,
    input  logic             logic_reset,

    input  logic             ev_tlp_accepted,
    input  logic             ev_tlp_dropped,
    input  logic             ev_tlp_malformed,
    input  logic             ev_msg_discarded,
    input  logic [2:0]       ev_msg_req,
    input  logic [2:0]       ev_msg_snp,
    input  logic [2:0]       ev_msg_rsp,
    input  logic [1:0]       ev_retire_errors,
    input  logic             ev_hazard_wait,
    input  logic             ev_tlp_poisoned,

    input  logic [9:0]       counter_clear,
    output logic [9:0][31:0] counter_values
);

  logic [9:0][2:0] increment;

  function automatic int counter_index(input logic [11:0] offset);
    return (int'(offset) - int'(REG_TLP_ACCEPTED)) / 4;
  endfunction

  // counters in register order
  assign increment[counter_index(REG_TLP_ACCEPTED)]  = {2'd0, ev_tlp_accepted};
  assign increment[counter_index(REG_TLP_DROPPED)]   = {2'd0, ev_tlp_dropped};
  assign increment[counter_index(REG_TLP_MALFORMED)] = {2'd0, ev_tlp_malformed};
  assign increment[counter_index(REG_MSG_DISCARDED)] = {2'd0, ev_msg_discarded};
  assign increment[counter_index(REG_MSG_REQ)]       = ev_msg_req;
  assign increment[counter_index(REG_MSG_SNP)]       = ev_msg_snp;
  assign increment[counter_index(REG_MSG_RSP)]       = ev_msg_rsp;
  assign increment[counter_index(REG_RETIRE_ERRORS)] = {1'd0, ev_retire_errors};
  assign increment[counter_index(REG_HAZARD_WAITS)]  = {2'd0, ev_hazard_wait};
  assign increment[counter_index(REG_TLP_POISONED)]  = {2'd0, ev_tlp_poisoned};

  // a clear in the same cycle as events wins
  for (genvar i = 0; i < 10; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (logic_reset || counter_clear[i]) begin
        counter_values[i] <= '0;
      end else if (increment[i] != 3'd0) begin
        counter_values[i] <= counter_values[i] + 32'(increment[i]);
      end
    end
  end

endmodule
