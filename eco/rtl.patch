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
--- a/rtl/txc_addr_match.sv
+++ b/rtl/txc_addr_match.sv
@@ -13,6 +13,7 @@
   input  logic [HASH_W-1:0]  dec_alloc_hash,
   input  logic [HASH_W-1:0]  dec_snp_hash,
   input  logic [6:0]         dec_rsp_entry,
+  input  logic               dec_rsp_reissue,            // RSP out looked up with the ALLOC's hash
   input  logic [6:0]         dec_dat_entry,
 
   // LOOK
@@ -50,18 +51,35 @@
   end
 
   // STORED HASH READ IN DEC
+  // The reissue's hash is chosen in kit gates on the read of the RSP out
+  // entry, so that a database ECO finds both ends.
   logic [HASH_W-1:0] dec_event_hash [3];
+  (* keep *) logic [HASH_W-1:0] rsp_hash_base;
+  (* keep *) logic [HASH_W-1:0] rsp_hash;
+  logic [HASH_W-1:0] dat_hash;
 
   always_comb begin
-    dec_event_hash[0] = dec_snp_hash;
-    dec_event_hash[1] = '0;
-    dec_event_hash[2] = '0;
+    rsp_hash_base = '0;
+    dat_hash = '0;
     for (int e = 0; e < ENTRIES; e++) begin
-      dec_event_hash[1] = dec_event_hash[1] | (hash[e] & {HASH_W{dec_rsp_entry == 7'(e)}});
-      dec_event_hash[2] = dec_event_hash[2] | (hash[e] & {HASH_W{dec_dat_entry == 7'(e)}});
+      rsp_hash_base = rsp_hash_base | (hash[e] & {HASH_W{dec_rsp_entry == 7'(e)}});
+      dat_hash = dat_hash | (hash[e] & {HASH_W{dec_dat_entry == 7'(e)}});
     end
   end
 
+  txc_eco_mux #(.WIDTH(HASH_W)) u_rsp_hash (
+    .select (dec_rsp_reissue),
+    .chosen (dec_alloc_hash),
+    .other  (rsp_hash_base),
+    .y      (rsp_hash)
+  );
+
+  always_comb begin
+    dec_event_hash[0] = dec_snp_hash;
+    dec_event_hash[1] = rsp_hash;
+    dec_event_hash[2] = dat_hash;
+  end
+
   // EVENT HASH COPIES
   // One copy for every 32 entries cuts the compare fan-out. The keep attribute stops synthesis
   // from merging the copies back into one.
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
@@ -77,10 +79,12 @@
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
@@ -212,6 +213,42 @@
     look_same_response <= dec_entry[TAP_RSP_IN] == dec_entry[TAP_DAT_IN];
   end
 
+  // EARLY DBID RELEASE
+  // An ALLOC, a CompAck and a COMP, COMPDBID or DBID for one entry in one
+  // cycle may be an early release, whose reissue is looked up with the REQ in
+  // flit's line and hash. The hash is chosen here, before the candidate
+  // compares, and the line is carried to LOOK, since no table holds it yet.
+  logic               dec_reissue;
+  logic               look_reissue;
+  logic [LINE_W-1:0]  look_req_line;
+  logic               look_req_ns;
+  logic [LINE_W:0]    look_req_address_n;
+  logic               look_alloc_write;
+  logic               look_alloc_data;
+
+  assign dec_reissue = early_dbid & dec_valid[TAP_REQ_IN] & dec_valid[TAP_RSP_IN] & dec_valid[TAP_RSP_OUT]
+                     & (dec_code[TAP_RSP_IN] == EV_COMPACK)
+                     & (dec_entry[TAP_REQ_IN] == dec_entry[TAP_RSP_OUT])
+                     & (dec_entry[TAP_RSP_IN] == dec_entry[TAP_RSP_OUT]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      look_reissue <= 1'b0;
+    else
+      look_reissue <= dec_reissue;
+  end
+
+  // The line is held inverted, so that each flop takes the REQ in boundary
+  // flop's inverted output and gives the line on its own, with no inverter
+  // on either side.
+  always_ff @(posedge clk) begin
+    look_req_address_n <= ~{req_ns, req_line};
+    look_alloc_write <= req_write;
+    look_alloc_data <= req_data;
+  end
+
+  assign {look_req_ns, look_req_line} = ~look_req_address_n;
+
   // PHASE TABLE
   logic [PHASE_W-1:0] look_pre_state [6];
   logic [ENTRIES-1:0] look_in_service;
@@ -256,6 +293,7 @@
     .dec_alloc_hash     (req_hash),
     .dec_snp_hash       (snp_hash),
     .dec_rsp_entry      (dec_entry[TAP_RSP_OUT]),
+    .dec_rsp_reissue    (dec_reissue),
     .dec_dat_entry      (dec_entry[TAP_DAT_OUT]),
     .look_in_service    (look_in_service),
     .look_served        (look_served),
@@ -364,6 +402,11 @@
     .look_txn           (look_txn),
     .look_snp_line      (look_snp_line),
     .look_snp_ns        (look_snp_ns),
+    .look_reissue       (look_reissue),
+    .look_req_line      (look_req_line),
+    .look_req_ns        (look_req_ns),
+    .look_alloc_write   (look_alloc_write),
+    .look_alloc_data    (look_alloc_data),
     .look_same_snp_rsp  (look_same_snp_rsp),
     .look_same_snp_dat  (look_same_snp_dat),
     .look_same_rsp_dat  (look_same_rsp_dat),
--- /dev/null
+++ b/rtl/txc_eco_mux.sv
@@ -0,0 +1,28 @@
+// Kit two-way multiplexer at nets that the database ECO of revision 2 takes over.
+module txc_eco_mux #(
+  parameter int WIDTH = 1
+) (
+  input  logic             select,
+  input  logic [WIDTH-1:0] chosen,     // taken while select is high
+  input  logic [WIDTH-1:0] other,
+  output logic [WIDTH-1:0] y
+);
+
+  logic select_n;
+
+  INVx1_ASAP7_75t_L u_select (
+    .A (select),
+    .Y (select_n)
+  );
+
+  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
+    AO22x1_ASAP7_75t_L u_cell (
+      .A1 (select),
+      .A2 (chosen[bit_index]),
+      .B1 (select_n),
+      .B2 (other[bit_index]),
+      .Y  (y[bit_index])
+    );
+  end
+
+endmodule
--- /dev/null
+++ b/rtl/txc_eco_or.sv
@@ -0,0 +1,14 @@
+// Kit OR gate at a net that the database ECO of revision 2 takes over.
+module txc_eco_or (
+  input  logic a,
+  input  logic b,
+  output logic y
+);
+
+  OR2x2_ASAP7_75t_SL u_cell (
+    .A (a),
+    .B (b),
+    .Y (y)
+  );
+
+endmodule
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
@@ -21,6 +21,13 @@
   input  logic [LINE_W-1:0]  look_snp_line,
   input  logic               look_snp_ns,
 
+  // EARLY DBID RELEASE (LOOK)
+  input  logic               look_reissue,        // ALLOC, CompAck and RSP out for one entry, EARLY_DBID set
+  input  logic [LINE_W-1:0]  look_req_line,
+  input  logic               look_req_ns,
+  input  logic               look_alloc_write,
+  input  logic               look_alloc_data,
+
   // SAME-ENTRY COMPARES (LOOK)
   input  logic               look_same_snp_rsp,   // SNP out and RSP out
   input  logic               look_same_snp_dat,   // SNP out and DAT out
@@ -94,25 +101,71 @@
   assign snp_data = live[TAP_DAT_IN] & (look_ev_code[TAP_DAT_IN] == EV_SNPDATA);
   assign write_data = live[TAP_DAT_IN] & (look_ev_code[TAP_DAT_IN] == EV_WRDATA);
 
+  // LOOK: EARLY DBID RELEASE
+  // The ALLOC of a new request and the reissue of the DBID to it are legal in
+  // the cycle of the old requester's CompAck when CompAck is all that the
+  // entry still waits for. The reissue is then the new request's completion
+  // or DBID, and is checked against the new request. REQ in, RSP in and RSP
+  // out name one entry then and read the same phase, so the RSP out read
+  // stands for all three. That keeps the later reads of the other two ports
+  // off the service path into copy 2's read address. A phase table port
+  // reads zero without a valid event, so comp_sent also stands for a live
+  // entry, and such an entry with no beat outstanding would have retired
+  // unless it expects CompAck.
+  logic ack_only_open;
+  logic early_release;
+  logic target_new;
+  logic kind_new;
+
+  assign ack_only_open = comp_sent[TAP_RSP_OUT] & snoops_none[TAP_RSP_OUT] & data_none[TAP_RSP_OUT];
+  assign early_release = look_reissue & ack_only_open;
+  assign target_new = (look_tgt[TAP_RSP_OUT] != look_src[TAP_REQ_IN]) | (look_txn[TAP_RSP_OUT] != look_txn[TAP_REQ_IN]);
+  assign kind_new = (comp & look_alloc_data) | ((comp_dbid | dbid) & ~look_alloc_write);
+
   // LOOK: SERVED EVENTS
   // Keep holds the RSP out event's service on one net, so that a database
-  // ECO can take over its loads.
+  // ECO can take over its loads. The reissue joins it in a kit gate, which
+  // no synthesis merges into the logic behind. A reissue is served whenever
+  // the entry's completion has been sent, without the beat counts, which
+  // come too late for the candidate choice. With beats outstanding the ALLOC
+  // is flagged by rule 0 anyway.
   (* keep *) logic served_rsp;
+  (* keep *) logic served_rsp_base;
+  logic served_reissue;
+
+  assign served_rsp_base = (comp | comp_dbid) & ~comp_sent[TAP_RSP_OUT];
+  assign served_reissue = (comp | comp_dbid) & look_reissue & comp_sent[TAP_RSP_OUT];
+
+  txc_eco_or u_served_rsp (
+    .a (served_rsp_base),
+    .b (served_reissue),
+    .y (served_rsp)
+  );
 
-  assign served_rsp = (comp | comp_dbid) & ~comp_sent[TAP_RSP_OUT];
   assign look_served[0] = live[TAP_SNP_OUT] & ~in_service[TAP_SNP_OUT];
   assign look_served[1] = served_rsp;
   assign look_served[2] = live[TAP_DAT_OUT] & ~comp_sent[TAP_DAT_OUT];
 
   // LOOK: LINE ADDRESSES
   logic [LINE_W:0] snp_address;
-  logic [LINE_W:0] rsp_address;
+  (* keep *) logic [LINE_W:0] rsp_address;
   logic [LINE_W:0] dat_address;
   logic [LINE_W:0] stored_snp_address;
 
   assign snp_address = {look_snp_ns, look_snp_line};
   assign stored_snp_address = {stored_ns[0], stored_line[0]};
-  assign rsp_address = {stored_ns[1], stored_line[1]};
+  // The reissue's line is chosen in kit gates on the copy 1 read, so that
+  // a database ECO finds both ends.
+  (* keep *) logic [LINE_W:0] rsp_address_base;
+
+  assign rsp_address_base = {stored_ns[1], stored_line[1]};
+
+  txc_eco_mux #(.WIDTH(LINE_W + 1)) u_rsp_address (
+    .select (look_reissue),
+    .chosen ({look_req_ns, look_req_line}),
+    .other  (rsp_address_base),
+    .y      (rsp_address)
+  );
   assign dat_address = {stored_ns[3], stored_line[3]};
 
   // LOOK: SAME-CYCLE HAZARDS
@@ -197,6 +250,14 @@
     vector[TAP_DAT_OUT][R_EARLY_COMPLETION] = live[TAP_DAT_OUT] & ~snoops_none[TAP_DAT_OUT];
     vector[TAP_DAT_OUT][R_TARGET] = live[TAP_DAT_OUT] & target_dat;
     vector[TAP_DAT_OUT][R_HAZARD] = hazard_dat;
+
+    // Early DBID release
+    if (early_release) begin
+      vector[TAP_REQ_IN][R_ALLOC_LIVE] = 1'b0;
+      vector[TAP_RSP_OUT][R_REPEATED] = 1'b0;
+      vector[TAP_RSP_OUT][R_KIND] = kind_new;
+      vector[TAP_RSP_OUT][R_TARGET] = (comp | comp_dbid | dbid) & target_new;
+    end
   end
 
   // LOOK TO RULE REGISTERS
