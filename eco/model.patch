--- a/model/txc_ref_model.sv
+++ b/model/txc_ref_model.sv
@@ -125,17 +125,22 @@
 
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
@@ -244,7 +249,8 @@
     input  logic [TAPS-1:0][FLIT_W-1:0]  flit,
     output logic [TAPS-1:0][RULES-1:0]   rules,
     output logic [TAPS-1:0][REC_W-1:0]   fields,
-    output logic [1:0]                   unchecked
+    output logic [1:0]                   unchecked,
+    output logic                         early_release
   );
     logic [3:0]         event_code [0:TAPS-1];
     logic [TXN_W-1:0]   index [0:TAPS-1];
@@ -363,6 +369,16 @@
           hazard[k] = 1'b1;
       end
     end
+
+    // early DBID release: the new request's ALLOC, the old requester's
+    // CompAck and the DBID reissue on one entry that waits for CompAck alone
+    early_release = event_code[TAP_REQ_IN] == EV_ALLOC
+      && event_code[TAP_RSP_IN] == EV_COMPACK
+      && (event_code[TAP_RSP_OUT] == EV_COMP || event_code[TAP_RSP_OUT] == EV_COMPDBID
+          || event_code[TAP_RSP_OUT] == EV_DBID)
+      && index[TAP_REQ_IN] == index[TAP_RSP_OUT] && index[TAP_RSP_IN] == index[TAP_RSP_OUT]
+      && live[TAP_RSP_OUT] && pre[TAP_RSP_OUT][PH_COMP_SENT] && pre[TAP_RSP_OUT][PH_EXP_ACK]
+      && pre[TAP_RSP_OUT][PH_SNP_LSB +: PH_SNP_W] == '0 && pre[TAP_RSP_OUT][PH_DATA_LSB +: PH_DATA_W] == '0;
 
     // rules against the pre-state
     for (int k = 0; k < TAPS; k++) begin
@@ -523,6 +539,7 @@
     logic [TAPS-1:0][RULES-1:0]  rules;
     logic [TAPS-1:0][REC_W-1:0]  fields;
     logic [1:0]                  unchecked;
+    logic                        early_release;
   } tap_result_t;
 
   tap_result_t result_dec;              // cycle t+1
@@ -617,6 +634,7 @@
   // HN_CLK DOMAIN
   always @(posedge hn_clk) begin : hn_domain
     tap_result_t            tap_result;
+    tap_result_t            look_result;
     logic [TAPS-1:0][FLIT_W-1:0] flits;
     logic [TAPS-1:0]             dec_valid;
     logic [TAPS-1:0][RULES-1:0]  rule_rows;
@@ -674,10 +692,20 @@
       flits[TAP_DAT_OUT][DAT_W-1:0] = tap_dat_out_flit;
       tap_result.valid = {tap_dat_out_valid, tap_dat_in_valid, tap_rsp_out_valid,
                           tap_rsp_in_valid, tap_snp_out_valid, tap_req_in_valid};
-      apply_tap_cycle(tap_result.valid, flits, tap_result.rules, tap_result.fields, tap_result.unchecked);
+      apply_tap_cycle(tap_result.valid, flits, tap_result.rules, tap_result.fields, tap_result.unchecked,
+                      tap_result.early_release);
       result_dec <= tap_result;
       result_look <= result_dec;
-      result_rule <= result_look;
+
+      // early DBID release, with the enable as it stands in t+2
+      look_result = result_look;
+      if (look_result.early_release && early_dbid_hn) begin
+        look_result.rules[TAP_REQ_IN][R_ALLOC_LIVE] = 1'b0;
+        look_result.rules[TAP_RSP_OUT][R_REPEATED] = 1'b0;
+        look_result.rules[TAP_RSP_OUT][R_KIND] = 1'b0;
+        look_result.rules[TAP_RSP_OUT][R_TARGET] = 1'b0;
+      end
+      result_rule <= look_result;
 
       // flit counters, end of t+1
       dec_valid = result_dec.valid;
@@ -776,11 +804,12 @@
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
@@ -789,10 +818,12 @@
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
@@ -806,15 +837,19 @@
 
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
@@ -859,7 +894,7 @@
           write_pending <= 1'b1;
           write_addr <= ahb_haddr;
         end else begin
-          hrdata <= cfg_register_value(ahb_haddr, next_rule_enable, next_irq_enable);
+          hrdata <= cfg_register_value(ahb_haddr, next_rule_enable, next_early_dbid, next_irq_enable);
         end
       end
     end
