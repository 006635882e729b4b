`timescale 1ns/1ps

module crx_xreset_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  // fab_rst_n has no minimum length, so the shortest reset is applied
  localparam int FABRIC_RESET_CYCLES = 1;
  localparam int RING_DEPTH = 2;
  localparam int RUN_CYCLES = 200;
  localparam int MAX_BEATS = 1024;
  localparam int TLPS = 8;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;

  // ports
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         tlp_valid = 1'b0;
  wire          tlp_ready;
  logic [511:0] tlp_data = 'x;
  logic         tlp_sop = 1'bx;
  logic         tlp_eop = 1'bx;
  logic [15:0]  tlp_dw_valid = 'x;
  wire          ce_req_valid;
  wire  [63:0]  ce_req_header;
  wire  [5:0]   ce_req_entry;
  wire          ce_snp_valid;
  wire  [63:0]  ce_snp_header;
  wire  [5:0]   ce_snp_entry;
  wire          ce_rsp_valid;
  wire  [63:0]  ce_rsp_header;
  wire  [5:0]   ce_rsp_entry;
  wire          ce_pld_valid;
  wire  [511:0] ce_pld_data;
  wire  [5:0]   ce_pld_entry;
  logic [1:0]   ce_ret_valid = 2'b00;
  logic [11:0]  ce_ret_entry = 'x;
  wire          ce_online;
  logic [255:0] ring_in_data = '0;
  logic [15:0]  ring_in_ctrl = '0;
  wire  [255:0] ring_out_data;
  wire  [15:0]  ring_out_ctrl;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  crx_ingress dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .tlp_valid     (tlp_valid),
    .tlp_ready     (tlp_ready),
    .tlp_data      (tlp_data),
    .tlp_sop       (tlp_sop),
    .tlp_eop       (tlp_eop),
    .tlp_dw_valid  (tlp_dw_valid),
    .ce_req_valid  (ce_req_valid),
    .ce_req_ready  (1'b1),
    .ce_req_header (ce_req_header),
    .ce_req_entry  (ce_req_entry),
    .ce_snp_valid  (ce_snp_valid),
    .ce_snp_ready  (1'b1),
    .ce_snp_header (ce_snp_header),
    .ce_snp_entry  (ce_snp_entry),
    .ce_rsp_valid  (ce_rsp_valid),
    .ce_rsp_ready  (1'b1),
    .ce_rsp_header (ce_rsp_header),
    .ce_rsp_entry  (ce_rsp_entry),
    .ce_pld_valid  (ce_pld_valid),
    .ce_pld_ready  (1'b1),
    .ce_pld_data   (ce_pld_data),
    .ce_pld_entry  (ce_pld_entry),
    .ce_ret_valid  (ce_ret_valid),
    .ce_ret_entry  (ce_ret_entry),
    .ce_online     (ce_online),
    .ring_in_data  (ring_in_data),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

  int  errors = 0;
  int  core_checks = 0;
  int  fabric_checks = 0;
  int  headers_seen = 0;
  int  payloads_seen = 0;
  int  reads_done = 0;
  bit  core_released = 1'b0;
  bit  fabric_released = 1'b0;
  int  core_edges = 0;

  task automatic unknown(input string name, input string clock_name);
    errors++;
    if (errors <= 20) begin
      $display("xreset: %s unknown at %0.3f ns, in a %s cycle", name, $realtime, clock_name);
    end
  endtask

  // ring words are always known at the pins, so the outputs must be known from the third edge
  always @(negedge core_clk) begin
    core_edges++;
    ring_in_data <= {8{core_edges[31:0]}};
    ring_in_ctrl <= core_edges[15:0];
    if (core_edges > RING_DEPTH + 1 && $isunknown({ring_out_data, ring_out_ctrl})) begin
      unknown("ring_out_data or ring_out_ctrl", "core");
    end
  end

  // core outputs: control always known, data known while its valid is high
  always @(negedge core_clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(tlp_ready)) unknown("tlp_ready", "core");
      if ($isunknown(ce_online)) unknown("ce_online", "core");
      if ($isunknown(ce_req_valid)) unknown("ce_req_valid", "core");
      if ($isunknown(ce_snp_valid)) unknown("ce_snp_valid", "core");
      if ($isunknown(ce_rsp_valid)) unknown("ce_rsp_valid", "core");
      if ($isunknown(ce_pld_valid)) unknown("ce_pld_valid", "core");
      if ($isunknown(scan_out)) unknown("scan_out", "core");
      if (ce_req_valid === 1'b1 && $isunknown({ce_req_header, ce_req_entry})) unknown("ce_req_header while valid", "core");
      if (ce_snp_valid === 1'b1 && $isunknown({ce_snp_header, ce_snp_entry})) unknown("ce_snp_header while valid", "core");
      if (ce_rsp_valid === 1'b1 && $isunknown({ce_rsp_header, ce_rsp_entry})) unknown("ce_rsp_header while valid", "core");
      if (ce_pld_valid === 1'b1 && $isunknown({ce_pld_data, ce_pld_entry})) unknown("ce_pld_data while valid", "core");
      headers_seen += (ce_req_valid === 1'b1) + (ce_snp_valid === 1'b1) + (ce_rsp_valid === 1'b1);
      payloads_seen += ce_pld_valid === 1'b1;
    end
  end

  // fabric outputs
  always @(negedge fab_clk) begin
    if (fabric_released) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", "fabric");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", "fabric");
    end
  end

  // resets, both from the first edge
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fabric_released = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  // single read, known data in the cycle that ends it
  task automatic ahb_read(input logic [11:0] address);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 64) begin
      @(negedge fab_clk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("xreset: read of %h did not end", address);
    end else if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
      unknown($sformatf("ahb_hrdata of a read of %h", address), "fabric");
    end
    reads_done++;
  endtask

  // the first TLPs of the formats case, after the core is online
  logic [591:0] beats [MAX_BEATS];

  task automatic send_tlps();
    int index;
    int sent;
    $readmemh("tests/cases/formats.beats.hex", beats);
    index = 0;
    sent = 0;
    @(negedge core_clk);
    forever begin
      if ($isunknown(beats[index])) begin
        $fatal(1, "xreset: beat %0d of the formats case not read", index);
      end
      tlp_valid = 1'b1;
      tlp_data = beats[index][511:0];
      tlp_dw_valid = beats[index][527:512];
      tlp_sop = beats[index][529];
      tlp_eop = beats[index][528];
      @(posedge core_clk);
      if (tlp_ready === 1'b1) begin
        sent += tlp_eop;
        index++;
        if (sent == TLPS) begin
          break;
        end
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    tlp_valid = 1'b0;
    tlp_data = 'x;
    tlp_dw_valid = 'x;
    tlp_sop = 1'bx;
    tlp_eop = 1'bx;
  endtask

  initial begin
    wait (fabric_released);
    ahb_read(REG_ID);
    wait (core_released);
    wait (ce_online === 1'b1);
    ahb_read(REG_CTRL);
  end

  initial begin
    wait (core_released);
    wait (ce_online === 1'b1);
    send_tlps();
  end

  initial begin
    wait (core_released && fabric_released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("xreset: %0d core and %0d fabric cycles checked after reset, %0d header and %0d payload cycles offered, %0d reads",
             core_checks, fabric_checks, headers_seen, payloads_seen, reads_done);
    if (reads_done != 2 || headers_seen == 0 || payloads_seen == 0) begin
      errors++;
      $display("xreset: the run after reset did not finish its reads and traffic");
    end
    if (errors != 0) begin
      $error("xreset: FAIL, %0d unknown outputs or faults", errors);
    end else begin
      $display("xreset: PASS");
    end
    $finish;
  end

endmodule
