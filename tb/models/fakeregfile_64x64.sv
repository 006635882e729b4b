// reads of a word that was not written since its last read, counted once the bench arms the count
package fakeregfile_64x64_reads;
  bit    armed = 1'b0;
  int    repeated = 0;
  string last_place = "";
endpackage

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read data is held until the next read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // A word is unread while its write mark differs from its read mark. The marks start equal, so
  // that a read of a word never written also counts.
  logic [63:0] write_mark = '0;
  logic [63:0] read_mark = '0;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_mark[waddr_in] <= !read_mark[waddr_in];
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (fakeregfile_64x64_reads::armed && write_mark[raddr_in] == read_mark[raddr_in]) begin
        fakeregfile_64x64_reads::repeated++;
        fakeregfile_64x64_reads::last_place = $sformatf("%m word %0d", raddr_in);
      end
      read_mark[raddr_in] <= write_mark[raddr_in];
    end
  end

endmodule
