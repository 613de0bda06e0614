--- a/model/txc_ref_model.sv
+++ b/model/txc_ref_model.sv
@@ -134,17 +134,22 @@
 
   // CFG_CLK REGISTERS
   logic [RULES-1:0] rule_enable;
+  logic             early_dbid;         // RULE_ENABLE[16]
   logic             irq_enable;
 
   // STATIC CONTROL SYNCHRONIZERS
   logic [RULES-1:0] rule_enable_meta;
   logic [RULES-1:0] rule_enable_hn;
+  logic             early_dbid_meta;
+  logic             early_dbid_hn;
   logic             irq_enable_meta;
   logic             irq_enable_hn;
 
   always @(posedge hn_clk) begin
     rule_enable_meta <= rule_enable;
     rule_enable_hn <= rule_enable_meta;
+    early_dbid_meta <= early_dbid;
+    early_dbid_hn <= early_dbid_meta;
     irq_enable_meta <= irq_enable;
     irq_enable_hn <= irq_enable_meta;
   end
@@ -253,7 +258,8 @@
     input  logic [TAPS-1:0][FLIT_W-1:0]  flit,
     output logic [TAPS-1:0][RULES-1:0]   rules,
     output logic [TAPS-1:0][REC_W-1:0]   fields,
-    output logic [1:0]                   unchecked
+    output logic [1:0]                   unchecked,
+    input  logic                         early_enable
   );
     logic [3:0]         event_code [0:TAPS-1];
     logic [TXN_W-1:0]   index [0:TAPS-1];
@@ -285,6 +291,11 @@
     logic [SLOT_W-1:0]  slot;
     logic [SLOT_W-1:0]  candidate;
     logic [1:0]         class_code;
+    logic               reissue;
+    logic               early_release;
+    logic [LINE_W-1:0]  new_line;
+    logic               new_ns;
+    logic [1:0]         new_class;
     int                 tap;
 
     // decode
@@ -307,6 +318,23 @@
     snoop_ns = bits[SNP_NS_BIT];
     alloc_here = event_code[TAP_REQ_IN] == EV_ALLOC && in_range[TAP_REQ_IN];
 
+    // early DBID release: the new request's ALLOC, the old requester's
+    // CompAck and the DBID reissue on one entry that waits for CompAck alone.
+    // The reissue is the new request's, and is looked up with its line.
+    reissue = early_enable && event_code[TAP_REQ_IN] == EV_ALLOC
+      && event_code[TAP_RSP_IN] == EV_COMPACK
+      && (event_code[TAP_RSP_OUT] == EV_COMP || event_code[TAP_RSP_OUT] == EV_COMPDBID
+          || event_code[TAP_RSP_OUT] == EV_DBID)
+      && in_range[TAP_REQ_IN] && in_range[TAP_RSP_IN] && in_range[TAP_RSP_OUT]
+      && index[TAP_REQ_IN] == index[TAP_RSP_OUT] && index[TAP_RSP_IN] == index[TAP_RSP_OUT];
+    early_release = reissue
+      && live[TAP_RSP_OUT] && pre[TAP_RSP_OUT][PH_COMP_SENT] && pre[TAP_RSP_OUT][PH_EXP_ACK]
+      && pre[TAP_RSP_OUT][PH_SNP_LSB +: PH_SNP_W] == '0 && pre[TAP_RSP_OUT][PH_DATA_LSB +: PH_DATA_W] == '0;
+    bits = flit[TAP_REQ_IN];
+    new_line = bits[REQ_ADDR_LSB + 6 +: LINE_W];
+    new_ns = bits[REQ_NS_BIT];
+    new_class = request_class(opcode[TAP_REQ_IN]);
+
     // served events
     for (int k = 0; k < TAPS; k++) begin
       served[k] = 1'b0;
@@ -325,11 +353,16 @@
     end
     for (int k = TAP_RSP_OUT; k <= TAP_DAT_OUT; k += 2) begin
       if ((event_code[k] == EV_COMP || event_code[k] == EV_COMPDBID || event_code[k] == EV_COMPDATA)
-          && live[k] && !pre[k][PH_COMP_SENT]) begin
+          && live[k] && (!pre[k][PH_COMP_SENT] || (k == TAP_RSP_OUT && reissue))) begin
         served[k] = 1'b1;
         served_line[k] = stored_line[slots[k]];
         served_ns[k] = stored_ns[slots[k]];
         served_hash[k] = entry_hash[slots[k]];
+        if (k == TAP_RSP_OUT && reissue) begin
+          served_line[k] = new_line;
+          served_ns[k] = new_ns;
+          served_hash[k] = line_hash(new_line, new_ns);
+        end
       end
     end
 
@@ -438,6 +471,13 @@
         endcase
         vector[R_HAZARD] = hazard[k];
       end
+      if (early_release && k == TAP_REQ_IN)
+        vector[R_ALLOC_LIVE] = 1'b0;
+      if (early_release && k == TAP_RSP_OUT) begin
+        vector[R_REPEATED] = 1'b0;
+        vector[R_KIND] = event_code[k] == EV_COMP ? new_class != CLASS_DATALESS : new_class != CLASS_WRITE;
+        vector[R_TARGET] = tgt[k] != src[TAP_REQ_IN] || txn[k] != txn[TAP_REQ_IN];
+      end
       rules[k] = vector;
     end
 
@@ -683,9 +723,11 @@
       flits[TAP_DAT_OUT][DAT_W-1:0] = tap_dat_out_flit;
       tap_result.valid = {tap_dat_out_valid, tap_dat_in_valid, tap_rsp_out_valid,
                           tap_rsp_in_valid, tap_snp_out_valid, tap_req_in_valid};
-      apply_tap_cycle(tap_result.valid, flits, tap_result.rules, tap_result.fields, tap_result.unchecked);
+      apply_tap_cycle(tap_result.valid, flits, tap_result.rules, tap_result.fields, tap_result.unchecked,
+                      early_dbid_meta);
       result_dec <= tap_result;
       result_look <= result_dec;
+
       result_rule <= result_look;
 
       // flit counters, end of t+1
@@ -785,11 +827,12 @@
   function automatic logic [31:0] cfg_register_value(
     input logic [11:0]      addr,
     input logic [RULES-1:0] rule_value,
+    input logic             early_dbid_value,
     input logic             irq_value
   );
     case (addr[11:2])
       A_ID[11:2]:          cfg_register_value = {ID_REVISION, 8'd14, 8'd6, ENTRIES_BYTE};
-      A_RULE_ENABLE[11:2]: cfg_register_value = {{(32-RULES){1'b0}}, rule_value};
+      A_RULE_ENABLE[11:2]: cfg_register_value = {15'd0, early_dbid_value, {(16-RULES){1'b0}}, rule_value};
       A_IRQ_ENABLE[11:2]:  cfg_register_value = {31'd0, irq_value};
       default:             cfg_register_value = '0;
     endcase
@@ -798,10 +841,12 @@
   always @(posedge cfg_clk) begin : cfg_domain
     logic                   address_phase;
     logic [RULES-1:0]       next_rule_enable;
+    logic                   next_early_dbid;
     logic                   next_irq_enable;
 
     if (cfg_reset) begin
       rule_enable <= {RULES{1'b1}};
+      early_dbid <= 1'b1;
       irq_enable <= 1'b0;
       hrdata <= '0;
       hreadyout <= 1'b1;
@@ -815,15 +860,19 @@
 
       // write data phase of a cfg_clk register
       next_rule_enable = rule_enable;
+      next_early_dbid = early_dbid;
       next_irq_enable = irq_enable;
       if (write_pending && ahb_hready) begin
-        if (write_addr[11:2] == A_RULE_ENABLE[11:2])
+        if (write_addr[11:2] == A_RULE_ENABLE[11:2]) begin
           next_rule_enable = ahb_hwdata[RULES-1:0];
+          next_early_dbid = ahb_hwdata[16];
+        end
         if (write_addr[11:2] == A_IRQ_ENABLE[11:2])
           next_irq_enable = ahb_hwdata[0];
         write_pending <= 1'b0;
       end
       rule_enable <= next_rule_enable;
+      early_dbid <= next_early_dbid;
       irq_enable <= next_irq_enable;
 
       // wait states of an hn_clk register
@@ -868,7 +917,7 @@
           write_pending <= 1'b1;
           write_addr <= ahb_haddr;
         end else begin
-          hrdata <= cfg_register_value(ahb_haddr, next_rule_enable, next_irq_enable);
+          hrdata <= cfg_register_value(ahb_haddr, next_rule_enable, next_early_dbid, next_irq_enable);
         end
       end
     end
