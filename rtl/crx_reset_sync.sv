module crx_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic port_reset,
    output logic logic_reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic stage_4;

  always_ff @(posedge clk) begin
    stage_1 <= !reset_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
    stage_4 <= stage_3;
  end

  // port flops enter reset one edge ahead of the logic and leave it one edge after
  assign port_reset  = scan_mode ? !reset_n : (stage_2 | stage_4);
  assign logic_reset = scan_mode ? !reset_n : stage_3;

endmodule
