module crx_header_queue (
    input  logic             clk,
    input  logic             logic_reset,
    input  logic             test_enable,

    input  logic [2:0]       enq_count,
    input  logic [3:0][63:0] enq_header,
    output logic             queue_room,

    output logic             head_valid,
    output logic [63:0]      head_header,
    input  logic             head_pop
);

  localparam int BANKS = 4;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ENTRIES = BANKS * BANK_WORDS;
  localparam int HEAD_DEPTH = 4;
  localparam int CAPACITY = BANK_ENTRIES + HEAD_DEPTH;

  // Headers still on their way when the room flag is set: four in the parser output
  // if the parser moved on the flag before last, four more if it moves on the last
  // flag, and the four that the new flag promises. The classifier's headers are
  // counted at the enqueue port.
  localparam int ROOM_STEP = 4;

  logic [63:0]           head_entry [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] head_filled;
  logic [7:0]            write_pointer;
  logic [7:0]            read_pointer;
  logic [8:0]            bank_count;
  logic                  read_pending;
  logic [1:0]            read_bank;

  logic [2:0]            filled_count;
  logic                  banks_idle;
  logic [2:0]            bypass_count;
  logic [2:0]            bank_write_count;
  logic                  read_issue;

  // head buffer occupancy
  always_comb begin
    filled_count = 3'd0;
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      filled_count = filled_count + 3'(head_filled[i]);
    end
  end

  // An empty queue passes up to two headers straight to the head buffer, which is
  // enough to cover the bank read of the third. The split ignores this cycle's pop, so
  // the bank write enables never wait on the hazard check.
  localparam logic [2:0] BYPASS_MOST = 3'd2;

  always_comb begin
    logic [2:0] head_space;

    banks_idle = bank_count == 9'd0 && !read_pending;
    head_space = 3'(HEAD_DEPTH) - filled_count;

    bypass_count = 3'd0;
    if (banks_idle) begin
      bypass_count = enq_count;
      if (head_space < bypass_count) begin
        bypass_count = head_space;
      end
      if (BYPASS_MOST < bypass_count) begin
        bypass_count = BYPASS_MOST;
      end
    end
    bank_write_count = enq_count - bypass_count;

    read_issue = bank_count != 9'd0 && ({2'd0, read_pending} + filled_count) < 3'(HEAD_DEPTH);
  end

  // banks, entry k in bank k mod 4
  logic [63:0] bank_read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]  offset;
    logic [1:0]  slot;
    logic        write_enable;
    logic [5:0]  write_address;

    assign offset        = 2'(b) - write_pointer[1:0];
    assign slot          = offset + bypass_count[1:0];
    assign write_enable  = {1'b0, offset} < bank_write_count;
    assign write_address = 6'((write_pointer + {6'd0, offset}) >> 2);

    crx_sram_64x64 u_bank (
        .clk          (clk),
        .test_enable  (test_enable),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (enq_header[slot]),
        .read_enable  (read_issue && read_pointer[1:0] == 2'(b)),
        .read_address (read_pointer[7:2]),
        .read_data    (bank_read_data[b])
    );
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      bank_count    <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, bank_write_count};
      read_pointer  <= read_pointer + {7'd0, read_issue};
      bank_count    <= bank_count + {6'd0, bank_write_count} - {8'd0, read_issue};
      read_pending  <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_pointer[1:0];
    end
  end

  // head buffer, oldest in entry 0
  logic [63:0] incoming_first;
  logic [2:0]  incoming_count;
  logic [63:0] entry_kept [HEAD_DEPTH];
  logic [63:0] entry_popped [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0] filled_kept;
  logic [HEAD_DEPTH-1:0] filled_popped;

  always_comb begin
    incoming_first = read_pending ? bank_read_data[read_bank] : enq_header[0];
    incoming_count = read_pending ? 3'd1 : bypass_count;

    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (3'(i) < filled_count) begin
        entry_kept[i] = head_entry[i];
      end else if (3'(i) == filled_count) begin
        entry_kept[i] = incoming_first;
      end else begin
        entry_kept[i] = enq_header[1];
      end

      if (i + 1 < HEAD_DEPTH && 3'(i + 1) < filled_count) begin
        entry_popped[i] = head_entry[(i + 1) % HEAD_DEPTH];
      end else if (3'(i + 1) == filled_count) begin
        entry_popped[i] = incoming_first;
      end else begin
        entry_popped[i] = enq_header[1];
      end

      filled_kept[i]   = 3'(i) < filled_count + incoming_count;
      filled_popped[i] = 3'(i + 1) < filled_count + incoming_count;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_filled <= '0;
    end else begin
      head_filled <= head_pop ? filled_popped : filled_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (head_pop ? filled_popped[i] : (filled_kept[i] && !head_filled[i])) begin
        head_entry[i] <= head_pop ? entry_popped[i] : entry_kept[i];
      end
    end
  end

  assign head_valid  = head_filled[0];
  assign head_header = head_entry[0];

  // room for four more headers after those in flight
  logic [9:0] held_total;
  logic [9:0] in_flight;
  logic       room_before;

  assign held_total = {1'b0, bank_count} + {9'd0, read_pending} + {7'd0, filled_count} + {7'd0, enq_count};
  assign in_flight  = 10'(ROOM_STEP) * (10'd1 + {9'd0, queue_room} + {9'd0, room_before});

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_room  <= 1'b1;
      room_before <= 1'b1;
    end else begin
      queue_room  <= held_total + in_flight <= 10'(CAPACITY);
      room_before <= queue_room;
    end
  end

  // The assertions start once logic_reset has been high at two edges in a row. From a random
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

  // checks
  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen) head_pop |-> head_valid);
  assert property (@(posedge clk) disable iff (logic_reset !== 1'b0 || !reset_seen) held_total <= 10'(CAPACITY));

endmodule
