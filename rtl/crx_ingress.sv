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

  // resets
  logic port_reset;
  logic logic_reset;

  // west input to parser
  logic         rx_valid;
  logic         rx_ready;
  logic [511:0] rx_data;
  logic [7:0]   rx_qw_valid;
  logic         rx_first;
  logic         rx_last;

  // parser to classifier and payload buffer
  logic [3:0]       msg_valid;
  logic [3:0][63:0] msg_word0;
  logic [3:0][63:0] msg_word1;
  logic             downstream_ready;
  logic             pld_write;
  logic             pld_write_region;
  logic [511:0]     pld_write_data;
  logic             pld_write_room;

  // classifier to queues
  logic [2:0]       enq_req_count;
  logic [3:0][63:0] enq_req_header;
  logic             queue_req_room;
  logic [2:0]       enq_snp_count;
  logic [3:0][63:0] enq_snp_header;
  logic             queue_snp_room;
  logic [2:0]       enq_rsp_count;
  logic [3:0][63:0] enq_rsp_header;
  logic             queue_rsp_room;

  // queue heads
  logic        head_req_valid;
  logic [63:0] head_req_header;
  logic        head_req_pop;
  logic        head_snp_valid;
  logic [63:0] head_snp_header;
  logic        head_snp_pop;
  logic        head_rsp_valid;
  logic [63:0] head_rsp_header;
  logic        head_rsp_pop;

  // release to egress
  logic        release_req_valid;
  logic [63:0] release_req_header;
  logic [5:0]  release_req_entry;
  logic        release_snp_valid;
  logic [63:0] release_snp_header;
  logic [5:0]  release_snp_entry;
  logic        release_rsp_valid;
  logic [63:0] release_rsp_header;
  logic [5:0]  release_rsp_entry;
  logic        egress_req_room;
  logic        egress_snp_room;
  logic        egress_rsp_room;

  // payload read and handshake
  logic         pld_read;
  logic         pld_read_region;
  logic [5:0]   pld_read_entry;
  logic         pld_room;
  logic         pld_out_valid;
  logic [511:0] pld_out_data;
  logic [5:0]   pld_out_entry;
  logic         pld_done;
  logic [5:0]   pld_done_entry;

  // retires
  logic [1:0]  retire_valid;
  logic [11:0] retire_entry;

  // configuration and status
  logic        cfg_enable;
  logic [15:0] cfg_vendor_id;
  logic [7:0]  cfg_msg_code;
  logic [5:0]  cfg_credit_req;
  logic [5:0]  cfg_credit_snp;
  logic [5:0]  cfg_credit_rsp;
  logic [5:0]  status_entries;

  // events
  logic       ev_tlp_accepted;
  logic       ev_tlp_dropped;
  logic       ev_tlp_malformed;
  logic       ev_tlp_poisoned;
  logic       ev_msg_discarded;
  logic [2:0] ev_msg_req;
  logic [2:0] ev_msg_snp;
  logic [2:0] ev_msg_rsp;
  logic [1:0] ev_retire_errors;
  logic       ev_hazard_wait;

  // register crossing
  logic             reg_request;
  logic [4:0]       reg_address;
  logic             reg_write;
  logic [23:0]      reg_write_data;
  logic             reg_ack;
  logic [31:0]      reg_read_data;
  logic             core_in_reset;
  logic [9:0][31:0] counter_values;
  logic [9:0]       counter_clear;

  crx_reset_sync u_core_reset (
      .clk        (core_clk),
      .reset_n    (core_rst_n),
      .scan_mode  (scan_mode),
      .port_reset (port_reset),
      .logic_reset(logic_reset)
  );

  // west
  crx_tlp_rx u_tlp_rx (
      .clk             (core_clk),
      .port_reset      (port_reset),
      .logic_reset     (logic_reset),
      .tlp_valid       (tlp_valid),
      .tlp_ready       (tlp_ready),
      .tlp_data        (tlp_data),
      .tlp_sop         (tlp_sop),
      .tlp_eop         (tlp_eop),
      .tlp_dw_valid    (tlp_dw_valid),
      .rx_valid        (rx_valid),
      .rx_ready        (rx_ready),
      .rx_data         (rx_data),
      .rx_qw_valid     (rx_qw_valid),
      .rx_first        (rx_first),
      .rx_last         (rx_last),
      .cfg_enable      (cfg_enable),
      .cfg_vendor_id   (cfg_vendor_id),
      .cfg_msg_code    (cfg_msg_code),
      .ev_tlp_accepted (ev_tlp_accepted),
      .ev_tlp_dropped  (ev_tlp_dropped),
      .ev_tlp_malformed(ev_tlp_malformed),
      .ev_tlp_poisoned (ev_tlp_poisoned)
  );

  crx_parser u_parser (
      .clk             (core_clk),
      .logic_reset     (logic_reset),
      .rx_valid        (rx_valid),
      .rx_ready        (rx_ready),
      .rx_data         (rx_data),
      .rx_qw_valid     (rx_qw_valid),
      .rx_first        (rx_first),
      .rx_last         (rx_last),
      .msg_valid       (msg_valid),
      .msg_word0       (msg_word0),
      .msg_word1       (msg_word1),
      .downstream_ready(downstream_ready),
      .ev_msg_discarded(ev_msg_discarded),
      .pld_write       (pld_write),
      .pld_write_region(pld_write_region),
      .pld_write_data  (pld_write_data)
  );

  // The payload buffer's ready already includes the queues' room, and it is passed to the
  // classifier as the payload room so that the parser sees the same condition.
  crx_classifier u_classifier (
      .clk             (core_clk),
      .logic_reset     (logic_reset),
      .msg_valid       (msg_valid),
      .msg_word0       (msg_word0),
      .msg_word1       (msg_word1),
      .downstream_ready(downstream_ready),
      .queue_req_room  (queue_req_room),
      .queue_snp_room  (queue_snp_room),
      .queue_rsp_room  (queue_rsp_room),
      .pld_write_room  (pld_write_room),
      .enq_req_count   (enq_req_count),
      .enq_req_header  (enq_req_header),
      .enq_snp_count   (enq_snp_count),
      .enq_snp_header  (enq_snp_header),
      .enq_rsp_count   (enq_rsp_count),
      .enq_rsp_header  (enq_rsp_header),
      .ev_msg_req      (ev_msg_req),
      .ev_msg_snp      (ev_msg_snp),
      .ev_msg_rsp      (ev_msg_rsp)
  );

  // queues and payloads
  crx_header_queue u_queue_req (
      .clk        (core_clk),
      .logic_reset(logic_reset),
      .test_enable(scan_en),
      .enq_count  (enq_req_count),
      .enq_header (enq_req_header),
      .queue_room (queue_req_room),
      .head_valid (head_req_valid),
      .head_header(head_req_header),
      .head_pop   (head_req_pop)
  );

  crx_header_queue u_queue_snp (
      .clk        (core_clk),
      .logic_reset(logic_reset),
      .test_enable(scan_en),
      .enq_count  (enq_snp_count),
      .enq_header (enq_snp_header),
      .queue_room (queue_snp_room),
      .head_valid (head_snp_valid),
      .head_header(head_snp_header),
      .head_pop   (head_snp_pop)
  );

  crx_header_queue u_queue_rsp (
      .clk        (core_clk),
      .logic_reset(logic_reset),
      .test_enable(scan_en),
      .enq_count  (enq_rsp_count),
      .enq_header (enq_rsp_header),
      .queue_room (queue_rsp_room),
      .head_valid (head_rsp_valid),
      .head_header(head_rsp_header),
      .head_pop   (head_rsp_pop)
  );

  crx_payload_buffer u_payload (
      .clk             (core_clk),
      .logic_reset     (logic_reset),
      .test_enable     (scan_en),
      .pld_write       (pld_write),
      .pld_write_region(pld_write_region),
      .pld_write_data  (pld_write_data),
      .queue_req_room  (queue_req_room),
      .queue_snp_room  (queue_snp_room),
      .queue_rsp_room  (queue_rsp_room),
      .downstream_ready(pld_write_room),
      .pld_read        (pld_read),
      .pld_read_region (pld_read_region),
      .pld_read_entry  (pld_read_entry),
      .pld_out_valid   (pld_out_valid),
      .pld_out_data    (pld_out_data),
      .pld_out_entry   (pld_out_entry)
  );

  // release
  crx_hazard_table #(
      .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_hazard (
      .clk               (core_clk),
      .logic_reset       (logic_reset),
      .head_req_valid    (head_req_valid),
      .head_req_header   (head_req_header),
      .head_req_pop      (head_req_pop),
      .head_snp_valid    (head_snp_valid),
      .head_snp_header   (head_snp_header),
      .head_snp_pop      (head_snp_pop),
      .head_rsp_valid    (head_rsp_valid),
      .head_rsp_header   (head_rsp_header),
      .head_rsp_pop      (head_rsp_pop),
      .release_req_valid (release_req_valid),
      .release_req_header(release_req_header),
      .release_req_entry (release_req_entry),
      .release_snp_valid (release_snp_valid),
      .release_snp_header(release_snp_header),
      .release_snp_entry (release_snp_entry),
      .release_rsp_valid (release_rsp_valid),
      .release_rsp_header(release_rsp_header),
      .release_rsp_entry (release_rsp_entry),
      .egress_req_room   (egress_req_room),
      .egress_snp_room   (egress_snp_room),
      .egress_rsp_room   (egress_rsp_room),
      .pld_read          (pld_read),
      .pld_read_region   (pld_read_region),
      .pld_read_entry    (pld_read_entry),
      .pld_room          (pld_room),
      .pld_done          (pld_done),
      .pld_done_entry    (pld_done_entry),
      .retire_valid      (retire_valid),
      .retire_entry      (retire_entry),
      .cfg_credit_req    (cfg_credit_req),
      .cfg_credit_snp    (cfg_credit_snp),
      .cfg_credit_rsp    (cfg_credit_rsp),
      .status_entries    (status_entries),
      .ev_retire_errors  (ev_retire_errors),
      .ev_hazard_wait    (ev_hazard_wait)
  );

  // east
  crx_egress u_egress (
      .clk               (core_clk),
      .port_reset        (port_reset),
      .logic_reset       (logic_reset),
      .release_req_valid (release_req_valid),
      .release_req_header(release_req_header),
      .release_req_entry (release_req_entry),
      .release_snp_valid (release_snp_valid),
      .release_snp_header(release_snp_header),
      .release_snp_entry (release_snp_entry),
      .release_rsp_valid (release_rsp_valid),
      .release_rsp_header(release_rsp_header),
      .release_rsp_entry (release_rsp_entry),
      .egress_req_room   (egress_req_room),
      .egress_snp_room   (egress_snp_room),
      .egress_rsp_room   (egress_rsp_room),
      .ce_req_valid      (ce_req_valid),
      .ce_req_ready      (ce_req_ready),
      .ce_req_header     (ce_req_header),
      .ce_req_entry      (ce_req_entry),
      .ce_snp_valid      (ce_snp_valid),
      .ce_snp_ready      (ce_snp_ready),
      .ce_snp_header     (ce_snp_header),
      .ce_snp_entry      (ce_snp_entry),
      .ce_rsp_valid      (ce_rsp_valid),
      .ce_rsp_ready      (ce_rsp_ready),
      .ce_rsp_header     (ce_rsp_header),
      .ce_rsp_entry      (ce_rsp_entry),
      .pld_out_valid     (pld_out_valid),
      .pld_out_data      (pld_out_data),
      .pld_out_entry     (pld_out_entry),
      .pld_room          (pld_room),
      .pld_done          (pld_done),
      .pld_done_entry    (pld_done_entry),
      .ce_pld_valid      (ce_pld_valid),
      .ce_pld_ready      (ce_pld_ready),
      .ce_pld_data       (ce_pld_data),
      .ce_pld_entry      (ce_pld_entry),
      .ce_ret_valid      (ce_ret_valid),
      .ce_ret_entry      (ce_ret_entry),
      .retire_valid      (retire_valid),
      .retire_entry      (retire_entry),
      .ce_online         (ce_online)
  );

  // ring, north to south
  logic [255:0] ring_mid_data;
  logic [15:0]  ring_mid_ctrl;

  crx_ring_station u_ring_station_0 (
      .clk     (core_clk),
      .data_in (ring_in_data),
      .ctrl_in (ring_in_ctrl),
      .data_out(ring_mid_data),
      .ctrl_out(ring_mid_ctrl)
  );

  crx_ring_station u_ring_station_1 (
      .clk     (core_clk),
      .data_in (ring_mid_data),
      .ctrl_in (ring_mid_ctrl),
      .data_out(ring_out_data),
      .ctrl_out(ring_out_ctrl)
  );

  // control
  crx_ahb_regs #(
      .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_ahb_regs (
      .clk           (fab_clk),
      .reset_n       (fab_rst_n),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .reg_request   (reg_request),
      .reg_address   (reg_address),
      .reg_write     (reg_write),
      .reg_write_data(reg_write_data),
      .reg_ack       (reg_ack),
      .reg_read_data (reg_read_data),
      .core_in_reset (core_in_reset)
  );

  crx_reg_bridge #(
      .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_reg_bridge (
      .clk           (core_clk),
      .logic_reset   (logic_reset),
      .reg_request   (reg_request),
      .reg_address   (reg_address),
      .reg_write     (reg_write),
      .reg_write_data(reg_write_data),
      .reg_ack       (reg_ack),
      .reg_read_data (reg_read_data),
      .core_in_reset (core_in_reset),
      .cfg_enable    (cfg_enable),
      .cfg_vendor_id (cfg_vendor_id),
      .cfg_msg_code  (cfg_msg_code),
      .cfg_credit_req(cfg_credit_req),
      .cfg_credit_snp(cfg_credit_snp),
      .cfg_credit_rsp(cfg_credit_rsp),
      .status_entries(status_entries),
      .counter_values(counter_values),
      .counter_clear (counter_clear)
  );

  crx_counters u_counters (
      .clk             (core_clk),
      .logic_reset     (logic_reset),
      .ev_tlp_accepted (ev_tlp_accepted),
      .ev_tlp_dropped  (ev_tlp_dropped),
      .ev_tlp_malformed(ev_tlp_malformed),
      .ev_msg_discarded(ev_msg_discarded),
      .ev_msg_req      (ev_msg_req),
      .ev_msg_snp      (ev_msg_snp),
      .ev_msg_rsp      (ev_msg_rsp),
      .ev_retire_errors(ev_retire_errors),
      .ev_hazard_wait  (ev_hazard_wait),
      .ev_tlp_poisoned (ev_tlp_poisoned),
      .counter_clear   (counter_clear),
      .counter_values  (counter_values)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
