module crx_tlp_rx (
    input  logic         clk,
    input  logic         port_reset,
    input  logic         logic_reset,

    input  logic         tlp_valid,
    output logic         tlp_ready,
    input  logic [511:0] tlp_data,
    input  logic         tlp_sop,
    input  logic         tlp_eop,
    input  logic [15:0]  tlp_dw_valid,

    output logic         rx_valid,
    input  logic         rx_ready,
    output logic [511:0] rx_data,
    output logic [7:0]   rx_qw_valid,
    output logic         rx_first,
    output logic         rx_last,

    input  logic         cfg_enable,
    input  logic [15:0]  cfg_vendor_id,
    input  logic [7:0]   cfg_msg_code,

    output logic         ev_tlp_accepted,
    output logic         ev_tlp_dropped,
    output logic         ev_tlp_malformed,
    output logic         ev_tlp_poisoned
);

  localparam int BEAT_BITS = 530;

  // input skid buffer
  logic                 ready_q;
  logic [BEAT_BITS-1:0] pin_beat;
  logic                 pin_valid;
  logic [BEAT_BITS-1:0] held_beat;
  logic                 held_valid;

  logic                 pop;
  logic                 take_pin;
  logic                 take_held;
  logic                 move;
  logic                 pin_kept;
  logic                 held_valid_next;

  assign take_pin        = pop & !held_valid;
  assign take_held       = pop & held_valid;
  assign move            = pin_valid & !take_pin & (!held_valid | take_held);
  assign pin_kept        = pin_valid & !take_pin & !move;
  assign held_valid_next = (held_valid & !take_held) | move;

  // the pins go straight into the pin register
  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_beat <= {tlp_eop, tlp_sop, tlp_dw_valid, tlp_data};
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      pin_valid <= 1'b0;
    end else if (ready_q) begin
      pin_valid <= tlp_valid;
    end else begin
      pin_valid <= pin_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      held_beat <= pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  // ready is offered whenever the pin register is sure to be free at the next edge
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(held_valid_next & (ready_q | pin_kept));
    end
  end

  assign tlp_ready = ready_q;

  // head of the buffer
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_valid;
  logic [511:0]         head_data;
  logic [15:0]          head_dw_valid;
  logic                 head_sop;
  logic                 head_eop;

  assign head_beat     = held_valid ? held_beat : pin_beat;
  assign head_valid    = held_valid | pin_valid;
  assign head_data     = head_beat[511:0];
  assign head_dw_valid = head_beat[527:512];
  assign head_sop      = head_beat[528];
  assign head_eop      = head_beat[529];

  // header match
  logic       header_match;
  logic [9:0] header_length;

  assign header_match = (head_data[7:5] == 3'b011)
                      & (head_data[4:3] == 2'b10)
                      & (head_data[63:56] == cfg_msg_code)
                      & ({head_data[87:80], head_data[95:88]} == cfg_vendor_id)
                      & cfg_enable;
  assign header_length = {head_data[17:16], head_data[31:24]};

  // poisoned data
  logic header_poisoned;

  assign header_poisoned = head_data[22];

  // dword pattern
  logic       dw_prefix;
  logic       dw_full;
  logic       beat_good;
  logic [4:0] beat_dwords;

  assign dw_prefix = &(head_dw_valid[14:0] | ~head_dw_valid[15:1]);
  assign dw_full   = &head_dw_valid;
  assign beat_good = head_eop ? dw_prefix : dw_full;

  always_comb begin
    beat_dwords = '0;
    for (int i = 0; i < 16; i++) begin
      beat_dwords = beat_dwords + {4'd0, head_dw_valid[i]};
    end
  end

  // beat classification
  logic in_accepted;
  logic missing_eop;
  logic start_accept;
  logic start_drop;
  logic start_poisoned;
  logic continue_beat;
  logic present;
  logic abort_beat;
  logic take;

  assign missing_eop   = head_sop & in_accepted;
  assign start_accept   = head_sop & !in_accepted & header_match & !header_poisoned;
  assign start_drop     = head_sop & !in_accepted & !header_match;
  assign start_poisoned = head_sop & !in_accepted & header_match & header_poisoned;
  assign continue_beat = !head_sop & in_accepted;
  assign present       = missing_eop | start_accept | continue_beat;

  assign abort_beat = missing_eop
                    | (start_accept & !(beat_good & head_dw_valid[3]))
                    | (continue_beat & !beat_good);

  // a beat that closes a TLP without its end is offered alone, and the sop beat follows it
  assign pop  = head_valid & (present ? (rx_ready & !missing_eop) : 1'b1);
  assign take = rx_valid & rx_ready;

  // parser side
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rx_qw_valid[q] = head_dw_valid[2*q+1] & !abort_beat;
    end
    if (!in_accepted) begin
      rx_qw_valid[1:0] = 2'b00;
    end
  end

  assign rx_valid = head_valid & present;
  assign rx_data  = head_data;
  assign rx_first = head_sop & !in_accepted;
  assign rx_last  = abort_beat | head_eop;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      in_accepted <= 1'b0;
    end else if (take) begin
      in_accepted <= !rx_last;
    end
  end

  // dword count against Length
  logic [6:0]  full_beats;
  logic        dw_overflow;
  logic [10:0] dw_expected;
  logic [10:0] head_expected;
  logic [11:0] dw_total;

  assign head_expected = {header_length == 10'd0, header_length} + 11'd4;
  assign dw_total = (rx_first ? 12'd0 : {1'b0, full_beats, 4'd0}) + {7'd0, beat_dwords};

  always_ff @(posedge clk) begin
    if (take & !rx_last) begin
      if (rx_first) begin
        full_beats  <= 7'd1;
        dw_overflow <= 1'b0;
        dw_expected <= head_expected;
      end else begin
        full_beats  <= full_beats + 7'd1;
        dw_overflow <= dw_overflow | (&full_beats);
      end
    end
  end

  // the Length check is made one cycle after the last beat, off the head path,
  // and an abort is delayed alike so that the two never meet in one pulse
  logic        abort_seen;
  logic        length_check;
  logic [11:0] length_total;
  logic [10:0] length_expected;
  logic        length_overflow;
  logic        length_bad;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      abort_seen   <= 1'b0;
      length_check <= 1'b0;
    end else begin
      abort_seen   <= take & abort_beat;
      length_check <= take & head_eop & !abort_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take & head_eop) begin
      length_total    <= dw_total;
      length_overflow <= !rx_first & dw_overflow;
      length_expected <= rx_first ? head_expected : dw_expected;
    end
  end

  assign length_bad = length_check & (length_overflow | (length_total != {1'b0, length_expected}));

  // events
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      ev_tlp_accepted  <= 1'b0;
      ev_tlp_dropped   <= 1'b0;
      ev_tlp_malformed <= 1'b0;
      ev_tlp_poisoned  <= 1'b0;
    end else begin
      ev_tlp_accepted  <= take & rx_first;
      ev_tlp_dropped   <= head_valid & start_drop;
      ev_tlp_malformed <= abort_seen | length_bad;
      ev_tlp_poisoned  <= head_valid & start_poisoned;
    end
  end

  // The assertion starts once logic_reset has been high at two edges in a row. From a random
  // start logic_reset can be low before any reset, or high at one edge only, which leaves the
  // port flip-flops as they started. Synthesis removes these flags, which drive nothing else.
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= logic_reset;
    if (logic_reset & reset_last) begin
      reset_seen <= 1'b1;
    end
  end

  // a beat in the pin register is never overwritten
  always_ff @(posedge clk) begin
    if (reset_seen & !logic_reset & ready_q & pin_valid) begin
      assert (take_pin | move);
    end
  end

endmodule
