package crx_pkg;

  // message opcodes
  localparam logic [3:0] OP_PAD           = 4'h0;
  localparam logic [3:0] OP_READ_SHARED   = 4'h1;
  localparam logic [3:0] OP_READ_UNIQUE   = 4'h2;
  localparam logic [3:0] OP_WRITE_BACK    = 4'h3;
  localparam logic [3:0] OP_SNP_INVALID   = 4'h4;
  localparam logic [3:0] OP_SNP_SHARED    = 4'h5;
  localparam logic [3:0] OP_COMP          = 4'h6;
  localparam logic [3:0] OP_SNP_RESP      = 4'h7;
  localparam logic [3:0] OP_SNP_RESP_DATA = 4'h8;

  // classes
  localparam int CLASS_REQ = 0;
  localparam int CLASS_SNP = 1;
  localparam int CLASS_RSP = 2;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_MATCH         = 12'h008;
  localparam logic [11:0] REG_CREDIT_REQ    = 12'h00C;
  localparam logic [11:0] REG_CREDIT_SNP    = 12'h010;
  localparam logic [11:0] REG_CREDIT_RSP    = 12'h014;
  localparam logic [11:0] REG_STATUS        = 12'h018;
  localparam logic [11:0] REG_TLP_ACCEPTED  = 12'h020;
  localparam logic [11:0] REG_TLP_DROPPED   = 12'h024;
  localparam logic [11:0] REG_TLP_MALFORMED = 12'h028;
  localparam logic [11:0] REG_MSG_DISCARDED = 12'h02C;
  localparam logic [11:0] REG_MSG_REQ       = 12'h030;
  localparam logic [11:0] REG_MSG_SNP       = 12'h034;
  localparam logic [11:0] REG_MSG_RSP       = 12'h038;
  localparam logic [11:0] REG_RETIRE_ERRORS = 12'h03C;
  localparam logic [11:0] REG_HAZARD_WAITS  = 12'h040;
  localparam logic [11:0] REG_TLP_POISONED  = 12'h044;

  localparam logic [15:0] RESET_VENDOR_ID = 16'h1E2C;
  localparam logic [7:0]  RESET_MSG_CODE  = 8'h7F;

endpackage
