module crx_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  // The kit's gate is instantiated, because its latch must open on the low phase
  // in every simulator.
  ICGx2_ASAP7_75t_L u_cell (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clk)
  );

endmodule
