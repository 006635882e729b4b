module crx_ingress #(
    parameter int HAZARD_ENTRIES = 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fab_clk,
    input  logic         fab_rst_n,

    input  logic         tlp_valid,
    output logic         tlp_ready,
    input  logic [511:0] tlp_data,
    input  logic         tlp_sop,
    input  logic         tlp_eop,
    input  logic [15:0]  tlp_dw_valid,

    output logic         ce_req_valid,
    input  logic         ce_req_ready,
    output logic [63:0]  ce_req_header,
    output logic [5:0]   ce_req_entry,
    output logic         ce_snp_valid,
    input  logic         ce_snp_ready,
    output logic [63:0]  ce_snp_header,
    output logic [5:0]   ce_snp_entry,
    output logic         ce_rsp_valid,
    input  logic         ce_rsp_ready,
    output logic [63:0]  ce_rsp_header,
    output logic [5:0]   ce_rsp_entry,
    output logic         ce_pld_valid,
    input  logic         ce_pld_ready,
    output logic [511:0] ce_pld_data,
    output logic [5:0]   ce_pld_entry,
    input  logic [1:0]   ce_ret_valid,
    input  logic [11:0]  ce_ret_entry,
    output logic         ce_online,

    input  logic [255:0] ring_in_data,
    input  logic [15:0]  ring_in_ctrl,
    output logic [255:0] ring_out_data,
    output logic [15:0]  ring_out_ctrl,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
