module crx_ring_station (
    input  logic         clk,
    input  logic [255:0] data_in,
    input  logic [15:0]  ctrl_in,
    output logic [255:0] data_out,
    output logic [15:0]  ctrl_out
);

  // no reset, so an ingress reset never interrupts the ring
  always_ff @(posedge clk) begin
    data_out <= data_in;
    ctrl_out <= ctrl_in;
  end

endmodule
