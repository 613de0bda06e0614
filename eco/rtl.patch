--- a/rtl/gaillac_txc.sv
+++ b/rtl/gaillac_txc.sv
@@ -54,8 +54,10 @@
   logic             cfg_rst_sync_n;
   logic             hn_active_cfg;
   logic [RULES-1:0] rule_enable_cfg;
+  logic             early_dbid_cfg;
   logic             irq_enable_cfg;
   logic [RULES-1:0] rule_enable_hn;
+  logic             early_dbid_hn;
   logic             irq_enable_hn;
   logic             access_wait;
   logic [4:0]       access_index;
@@ -75,8 +77,10 @@
     .cfg_rst_sync_n  (cfg_rst_sync_n),
     .hn_active_cfg   (hn_active_cfg),
     .rule_enable_cfg (rule_enable_cfg),
+    .early_dbid_cfg  (early_dbid_cfg),
     .irq_enable_cfg  (irq_enable_cfg),
     .rule_enable_hn  (rule_enable_hn),
+    .early_dbid_hn   (early_dbid_hn),
     .irq_enable_hn   (irq_enable_hn),
     .access_wait     (access_wait),
     .access_index    (access_index),
@@ -112,6 +116,7 @@
     .tap_dat_out_valid (tap_dat_out_valid),
     .tap_dat_out_flit  (tap_dat_out_flit),
     .rule_enable       (rule_enable_hn),
+    .early_dbid        (early_dbid_hn),
     .flit_seen         (flit_seen),
     .unchecked_inc     (unchecked_inc),
     .rec_valid         (rec_valid),
@@ -170,6 +175,7 @@
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hreadyout (ahb_hreadyout),
     .rule_enable   (rule_enable_cfg),
+    .early_dbid    (early_dbid_cfg),
     .irq_enable    (irq_enable_cfg),
     .access_wait   (access_wait),
     .access_index  (access_index),
--- a/rtl/txc_ahb_regs.sv
+++ b/rtl/txc_ahb_regs.sv
@@ -20,6 +20,7 @@
 
   // STATIC CONTROLS
   output logic [RULES-1:0] rule_enable,
+  output logic        early_dbid,
   output logic        irq_enable,
 
   // HN_CLK REGISTER ACCESS
@@ -70,10 +71,12 @@
   // A write ending its data phase at this edge is forwarded to a read of the
   // same register whose address phase ends here.
   logic [RULES-1:0] rule_value;
+  logic             early_dbid_value;
   logic             irq_value;
   logic [31:0]      read_value;
 
   assign rule_value = rule_write_pending ? ahb_hwdata[RULES-1:0] : rule_enable;
+  assign early_dbid_value = rule_write_pending ? ahb_hwdata[RULE_ENABLE_EARLY_DBID] : early_dbid;
   assign irq_value = irq_write_pending ? ahb_hwdata[0] : irq_enable;
 
   always_comb begin
@@ -83,6 +86,7 @@
     end
     if (select_rule) begin
       read_value = 32'(rule_value);
+      read_value[RULE_ENABLE_EARLY_DBID] = early_dbid_value;
     end
     if (select_irq) begin
       read_value = 32'(irq_value);
@@ -93,12 +97,14 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rule_enable <= '1;
+      early_dbid <= 1'b1;
       irq_enable <= 1'b0;
       rule_write_pending <= 1'b0;
       irq_write_pending <= 1'b0;
     end else if (ahb_hready) begin
       if (rule_write_pending) begin
         rule_enable <= ahb_hwdata[RULES-1:0];
+        early_dbid <= ahb_hwdata[RULE_ENABLE_EARLY_DBID];
       end
       if (irq_write_pending) begin
         irq_enable <= ahb_hwdata[0];
@@ -148,7 +154,8 @@
   // Ignored address, transfer and data bits
   logic unused_bits;
 
-  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:RULES]};
+  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:RULE_ENABLE_EARLY_DBID+1],
+                         ahb_hwdata[RULE_ENABLE_EARLY_DBID-1:RULES]};
 
   // Only a write of 1 to STATUS[8] changes an hn_clk register.
   assign access_clear = access_write & (access_index == A_STATUS[6:2]) & ahb_hwdata[8];
--- a/rtl/txc_cdc.sv
+++ b/rtl/txc_cdc.sv
@@ -14,8 +14,10 @@
 
   // STATIC CONTROLS
   input  logic [RULES-1:0] rule_enable_cfg,
+  input  logic             early_dbid_cfg,
   input  logic             irq_enable_cfg,
   output logic [RULES-1:0] rule_enable_hn,
+  output logic             early_dbid_hn,
   output logic             irq_enable_hn,
 
   // CFG_CLK END
@@ -59,10 +61,12 @@
   );
 
   // STATIC CONTROLS
-  txc_sync #(.WIDTH(RULES + 1)) u_static_sync (
+  // The early DBID enable takes the top bit, so that the existing bits keep
+  // their synchronizer flops.
+  txc_sync #(.WIDTH(RULES + 2)) u_static_sync (
     .clk      (hn_clk),
-    .data_in  ({irq_enable_cfg, rule_enable_cfg}),
-    .data_out ({irq_enable_hn, rule_enable_hn})
+    .data_in  ({early_dbid_cfg, irq_enable_cfg, rule_enable_cfg}),
+    .data_out ({early_dbid_hn, irq_enable_hn, rule_enable_hn})
   );
 
   // HANDSHAKE RESETS
--- a/rtl/txc_datapath.sv
+++ b/rtl/txc_datapath.sv
@@ -23,6 +23,7 @@
   input  logic [DAT_W-1:0]   tap_dat_out_flit,
 
   input  logic [RULES-1:0]   rule_enable,
+  input  logic               early_dbid,
 
   // RESULTS
   output logic [5:0]         flit_seen,         // DEC
@@ -353,6 +354,7 @@
     .clk                (clk),
     .rst_n              (rst_n),
     .rule_enable        (rule_enable),
+    .early_dbid         (early_dbid),
     .look_ev_valid      (look_ev_valid),
     .look_ev_code       (look_ev_code),
     .look_pre_state     (look_pre_state),
--- a/rtl/txc_pkg.sv
+++ b/rtl/txc_pkg.sv
@@ -130,7 +130,8 @@
   localparam logic [11:0] A_UNCHECKED = 12'h014;
   localparam logic [11:0] A_FLITS = 12'h020;
   localparam logic [11:0] A_VIOLATIONS = 12'h040;
-  localparam logic [7:0] ID_REVISION = 8'd1;
+  localparam int RULE_ENABLE_EARLY_DBID = 16;
+  localparam logic [7:0] ID_REVISION = 8'd2;
 
   localparam int LOG_DEPTH = 64;
   localparam int SCAN_CHAINS = 8;
--- a/rtl/txc_rule_engine.sv
+++ b/rtl/txc_rule_engine.sv
@@ -5,6 +5,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic [RULES-1:0]   rule_enable,
+  input  logic               early_dbid,
 
   // EVENTS AND PRE-STATE (LOOK)
   input  logic [5:0]         look_ev_valid,
@@ -145,6 +146,26 @@
   assign responder_rsp = look_responder[0];
   assign responder_dat = look_responder[1];
 
+  // LOOK: EARLY DBID RELEASE
+  // The ALLOC of a new request and the reissue of the DBID to it are legal in
+  // the cycle of the old requester's CompAck when CompAck is all that the
+  // entry still waits for. All three events are on live entries, so in
+  // range, and the low seven bits of their indices name their entries.
+  logic same_ack_entry;
+  logic same_alloc_entry;
+  logic ack_only_open;
+  logic early_release;
+
+  assign same_ack_entry = look_index[TAP_RSP_IN][6:0] == look_index[TAP_RSP_OUT][6:0];
+  assign same_alloc_entry = look_index[TAP_REQ_IN][6:0] == look_index[TAP_RSP_OUT][6:0];
+
+  // A phase table port reads zero without a valid event, so comp_sent of
+  // RSP out also stands for a COMP, COMPDBID or DBID on a live entry. Such an
+  // entry with no beat outstanding would have retired unless it expects
+  // CompAck, so exp_ack is not tested either.
+  assign ack_only_open = comp_sent[TAP_RSP_OUT] & snoops_none[TAP_RSP_OUT] & data_none[TAP_RSP_OUT];
+  assign early_release = early_dbid & live[TAP_REQ_IN] & comp_ack & same_ack_entry & same_alloc_entry & ack_only_open;
+
   // LOOK: VIOLATION VECTORS
   // Everything but the confirmed hazard is settled here, to leave RULE for
   // the enable mask, the confirmation and the record.
@@ -192,6 +213,14 @@
     vector[TAP_DAT_OUT][R_EARLY_COMPLETION] = live[TAP_DAT_OUT] & ~snoops_none[TAP_DAT_OUT];
     vector[TAP_DAT_OUT][R_TARGET] = live[TAP_DAT_OUT] & target_dat;
     vector[TAP_DAT_OUT][R_HAZARD] = hazard_dat;
+
+    // Early DBID release
+    if (early_release) begin
+      vector[TAP_REQ_IN][R_ALLOC_LIVE] = 1'b0;
+      vector[TAP_RSP_OUT][R_REPEATED] = 1'b0;
+      vector[TAP_RSP_OUT][R_KIND] = 1'b0;
+      vector[TAP_RSP_OUT][R_TARGET] = 1'b0;
+    end
   end
 
   // LOOK TO RULE REGISTERS
