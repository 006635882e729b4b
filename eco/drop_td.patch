diff -ru a/rtl/crx_ingress.sv b/rtl/crx_ingress.sv
--- a/rtl/crx_ingress.sv
+++ b/rtl/crx_ingress.sv
@@ -132,6 +132,7 @@
 
   // configuration and status
   logic        cfg_enable;
+  logic        cfg_drop_td;
   logic [15:0] cfg_vendor_id;
   logic [7:0]  cfg_msg_code;
   logic [5:0]  cfg_credit_req;
@@ -188,6 +189,7 @@
       .rx_first        (rx_first),
       .rx_last         (rx_last),
       .cfg_enable      (cfg_enable),
+      .cfg_drop_td     (cfg_drop_td),
       .cfg_vendor_id   (cfg_vendor_id),
       .cfg_msg_code    (cfg_msg_code),
       .ev_tlp_accepted (ev_tlp_accepted),
@@ -442,6 +444,7 @@
       .reg_read_data (reg_read_data),
       .core_in_reset (core_in_reset),
       .cfg_enable    (cfg_enable),
+      .cfg_drop_td   (cfg_drop_td),
       .cfg_vendor_id (cfg_vendor_id),
       .cfg_msg_code  (cfg_msg_code),
       .cfg_credit_req(cfg_credit_req),
diff -ru a/rtl/crx_reg_bridge.sv b/rtl/crx_reg_bridge.sv
--- a/rtl/crx_reg_bridge.sv
+++ b/rtl/crx_reg_bridge.sv
@@ -15,6 +15,7 @@
     output logic             core_in_reset,
 
     output logic             cfg_enable,
+    output logic             cfg_drop_td,
     output logic [15:0]      cfg_vendor_id,
     output logic [7:0]       cfg_msg_code,
     output logic [5:0]       cfg_credit_req,
@@ -92,9 +93,11 @@
   // configuration
   always_ff @(posedge clk) begin
     if (logic_reset) begin
-      cfg_enable <= 1'b1;
+      cfg_enable  <= 1'b1;
+      cfg_drop_td <= 1'b0;
     end else if (write_operation && address == REG_CTRL[6:2]) begin
-      cfg_enable <= write_data[0];
+      cfg_enable  <= write_data[0];
+      cfg_drop_td <= write_data[1];
     end
   end
 
@@ -153,7 +156,7 @@
   // read
   always_comb begin
     case (address)
-      REG_CTRL[6:2]:       read_value = {31'd0, cfg_enable};
+      REG_CTRL[6:2]:       read_value = {30'd0, cfg_drop_td, cfg_enable};
       REG_MATCH[6:2]:      read_value = {8'd0, cfg_msg_code, cfg_vendor_id};
       REG_CREDIT_REQ[6:2]: read_value = {26'd0, cfg_credit_req};
       REG_CREDIT_SNP[6:2]: read_value = {26'd0, cfg_credit_snp};
diff -ru a/rtl/crx_tlp_rx.sv b/rtl/crx_tlp_rx.sv
--- a/rtl/crx_tlp_rx.sv
+++ b/rtl/crx_tlp_rx.sv
@@ -18,6 +18,7 @@
     output logic         rx_last,
 
     input  logic         cfg_enable,
+    input  logic         cfg_drop_td,
     input  logic [15:0]  cfg_vendor_id,
     input  logic [7:0]   cfg_msg_code,
 
@@ -106,6 +107,19 @@
   assign head_sop      = head_beat[528];
   assign head_eop      = head_beat[529];
 
+  // poisoned data and digest
+  logic header_poisoned;
+  logic header_digest;
+
+  assign header_poisoned = head_data[22];
+  assign header_digest   = head_data[23];
+
+  // A TLP with TD set is taken for a mismatch while DROP_TD is set, unless
+  // it is poisoned. The term joins the enable, which only the match reads.
+  logic match_enable;
+
+  assign match_enable = cfg_enable & !(cfg_drop_td & header_digest & !header_poisoned);
+
   // header match
   logic       header_match;
   logic [9:0] header_length;
@@ -114,14 +128,9 @@
                       & (head_data[4:3] == 2'b10)
                       & (head_data[63:56] == cfg_msg_code)
                       & ({head_data[87:80], head_data[95:88]} == cfg_vendor_id)
-                      & cfg_enable;
+                      & match_enable;
   assign header_length = {head_data[17:16], head_data[31:24]};
 
-  // poisoned data
-  logic header_poisoned;
-
-  assign header_poisoned = head_data[22];
-
   // dword pattern
   logic       dw_prefix;
   logic       dw_full;
