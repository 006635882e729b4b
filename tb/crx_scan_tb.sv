`timescale 1ns/1ps

module crx_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 10.0;

  // ports
  logic         shift_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          tlp_ready;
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
  wire          ce_online;
  wire  [255:0] ring_out_data;
  wire  [15:0]  ring_out_ctrl;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  // both clock ports carry the shift clock, as in the shift mode's constraints
  crx_ingress dut (
    .core_clk      (shift_clk),
    .fab_clk       (shift_clk),
    .core_rst_n    (1'b1),
    .fab_rst_n     (1'b1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tlp_valid     (1'b0),
    .tlp_ready     (tlp_ready),
    .tlp_data      ('0),
    .tlp_sop       (1'b0),
    .tlp_eop       (1'b0),
    .tlp_dw_valid  ('0),
    .ce_req_valid  (ce_req_valid),
    .ce_req_ready  (1'b0),
    .ce_req_header (ce_req_header),
    .ce_req_entry  (ce_req_entry),
    .ce_snp_valid  (ce_snp_valid),
    .ce_snp_ready  (1'b0),
    .ce_snp_header (ce_snp_header),
    .ce_snp_entry  (ce_snp_entry),
    .ce_rsp_valid  (ce_rsp_valid),
    .ce_rsp_ready  (1'b0),
    .ce_rsp_header (ce_rsp_header),
    .ce_rsp_entry  (ce_rsp_entry),
    .ce_pld_valid  (ce_pld_valid),
    .ce_pld_ready  (1'b0),
    .ce_pld_data   (ce_pld_data),
    .ce_pld_entry  (ce_pld_entry),
    .ce_ret_valid  ('0),
    .ce_ret_entry  ('0),
    .ce_online     (ce_online),
    .ring_in_data  ('0),
    .ring_in_ctrl  ('0),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  pattern [CHAINS][MAX_LENGTH * 2];
  int  checked [CHAINS];
  int  wrong [CHAINS];
  int  unknown [CHAINS];
  int  first_wrong [CHAINS];
  int  cycles;
  int  seed;
  int  broken;

  initial begin
    int inversion;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // chain lengths and output polarity from the stitching record
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inversion)) begin
        $fatal(1, "scan shift: no length or polarity given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      inverted[chain] = inversion != 0;
    end

    // every chain is filled once with a random stream, then read for as many cycles again
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = length[chain] * 2 > cycles ? length[chain] * 2 : cycles;
      for (int bit_index = 0; bit_index < MAX_LENGTH * 2; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] * 2) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d inverted %0d: %0d bits checked, %0d wrong, %0d unknown, first wrong at cycle %0d",
               chain, length[chain], inverted[chain], checked[chain], wrong[chain], unknown[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != length[chain]) begin
        broken++;
      end
    end
    if (broken != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains broken", broken, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
