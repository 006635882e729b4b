module crx_classifier
  import crx_pkg::*;
(
    input  logic             clk,
    input  logic             logic_reset,

    input  logic [3:0]       msg_valid,
    input  logic [3:0][63:0] msg_word0,
    input  logic [3:0][63:0] msg_word1,
    output logic             downstream_ready,

    input  logic             queue_req_room,
    input  logic             queue_snp_room,
    input  logic             queue_rsp_room,
    input  logic             pld_write_room,

    output logic [2:0]       enq_req_count,
    output logic [3:0][63:0] enq_req_header,
    output logic [2:0]       enq_snp_count,
    output logic [3:0][63:0] enq_snp_header,
    output logic [2:0]       enq_rsp_count,
    output logic [3:0][63:0] enq_rsp_header,

    output logic [2:0]       ev_msg_req,
    output logic [2:0]       ev_msg_snp,
    output logic [2:0]       ev_msg_rsp
);

  assign downstream_ready = queue_req_room & queue_snp_room & queue_rsp_room & pld_write_room;

  // normalization
  logic [3:0][63:0] normal;
  logic [3:0][2:0]  member;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] opcode;
      opcode = msg_word0[i][3:0];
      if (opcode >= OP_COMP) begin
        normal[i] = msg_word0[i];
      end else begin
        normal[i] = {msg_word1[i][45:6], msg_word0[i][27:20], msg_word0[i][19:8], opcode};
      end
      member[i][CLASS_REQ] = msg_valid[i] & (opcode >= OP_READ_SHARED) & (opcode <= OP_WRITE_BACK);
      member[i][CLASS_SNP] = msg_valid[i] & ((opcode == OP_SNP_INVALID) | (opcode == OP_SNP_SHARED));
      member[i][CLASS_RSP] = msg_valid[i] & (opcode >= OP_COMP) & (opcode <= OP_SNP_RESP_DATA);
    end
  end

  // steering, oldest header in slot 0
  logic [2:0][2:0]       class_count;
  logic [2:0][3:0][63:0] class_header;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      class_count[c] = '0;
      for (int k = 0; k < 4; k++) begin
        class_header[c][k] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k <= i; k++) begin
          if (member[i][c] & (class_count[c] == 3'(k))) begin
            class_header[c][k] = normal[i];
          end
        end
        class_count[c] = class_count[c] + {2'd0, member[i][c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      enq_req_count <= '0;
      enq_snp_count <= '0;
      enq_rsp_count <= '0;
    end else begin
      enq_req_count <= class_count[CLASS_REQ];
      enq_snp_count <= class_count[CLASS_SNP];
      enq_rsp_count <= class_count[CLASS_RSP];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (class_count[CLASS_REQ] > 3'(k)) begin
        enq_req_header[k] <= class_header[CLASS_REQ][k];
      end
      if (class_count[CLASS_SNP] > 3'(k)) begin
        enq_snp_header[k] <= class_header[CLASS_SNP][k];
      end
      if (class_count[CLASS_RSP] > 3'(k)) begin
        enq_rsp_header[k] <= class_header[CLASS_RSP][k];
      end
    end
  end

  assign ev_msg_req = enq_req_count;
  assign ev_msg_snp = enq_snp_count;
  assign ev_msg_rsp = enq_rsp_count;

endmodule
