`timescale 1ns/1ps

module crx_test_clock_tb;

  crx_ingress_tb bench ();

  // with the test enable high the register files are clocked at every edge,
  // as in scan shift, and only their own enables may decide what they do
  initial begin
    force bench.scan_en = 1'b1;
  end

  int core_edges = 0;

  always @(posedge bench.core_clk) begin
    core_edges++;
  end

endmodule

// each register file counts its own clock edges against the core clock's
module crx_macro_clock_check (
    input logic rclk,
    input logic wclk
);

  // counted from the fourth core edge, once every gate's latch has opened
  localparam int FIRST_CHECKED = 4;

  int read_edges = 0;
  int write_edges = 0;
  int read_before = 0;
  int write_before = 0;

  always @(posedge rclk) begin
    read_edges++;
  end

  always @(posedge wclk) begin
    write_edges++;
  end

  always @(negedge crx_test_clock_tb.bench.core_clk) begin
    if (crx_test_clock_tb.core_edges == FIRST_CHECKED) begin
      read_before = read_edges;
      write_before = write_edges;
    end else if (crx_test_clock_tb.core_edges > FIRST_CHECKED) begin
      if (read_edges - read_before != crx_test_clock_tb.core_edges - FIRST_CHECKED) begin
        $error("%m: rclk rose %0d times in %0d core edges with scan_en high", read_edges - read_before,
               crx_test_clock_tb.core_edges - FIRST_CHECKED);
        $finish;
      end
      if (write_edges - write_before != crx_test_clock_tb.core_edges - FIRST_CHECKED) begin
        $error("%m: wclk rose %0d times in %0d core edges with scan_en high", write_edges - write_before,
               crx_test_clock_tb.core_edges - FIRST_CHECKED);
        $finish;
      end
    end
  end

endmodule

bind fakeregfile_64x64 crx_macro_clock_check u_clock_check (.rclk(rclk), .wclk(wclk));
bind fakeregfile_128x64 crx_macro_clock_check u_clock_check (.rclk(rclk), .wclk(wclk));
