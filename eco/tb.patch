--- a/tb/txc_tb.sv
+++ b/tb/txc_tb.sv
@@ -565,6 +565,11 @@
   int          entries;
   logic [31:0] id_value;
   logic [13:0] rule_enable;
+  bit          early_dbid;          // RULE_ENABLE[16]
+
+  function automatic logic [31:0] rule_enable_word(input logic [13:0] rules);
+    return 32'(rules) | (32'(early_dbid) << RULE_ENABLE_EARLY_DBID);
+  endfunction
 
   task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
     int id;
@@ -592,11 +597,16 @@
 
   // Static controls reach hn_clk through two-flop synchronizers.
   task automatic set_rule_enable(input logic [13:0] value);
-    reg_write(A_RULE_ENABLE, 32'(value));
+    reg_write(A_RULE_ENABLE, rule_enable_word(value));
     rule_enable = value;
     tick(12);
   endtask
 
+  task automatic set_early_dbid(input bit value);
+    early_dbid = value;
+    set_rule_enable(rule_enable);
+  endtask
+
   task automatic set_irq_enable(input bit value);
     irq_expect = 2;
     reg_write(A_IRQ_ENABLE, 32'(value));
@@ -1379,10 +1389,11 @@
         0: begin
           // write and read back to back
           value = {rand32(rng_test)[31:14], rule_enable};
+          early_dbid = value[RULE_ENABLE_EARLY_DBID];
           ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b1, value, ids[0]);
           ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b0, '0, ids[1]);
           ahb_wait(ids[1]);
-          if (ahb_result[ids[1]][13:0] !== rule_enable)
+          if (ahb_result[ids[1]] !== rule_enable_word(rule_enable))
             fail($sformatf("RULE_ENABLE read right after its write gives %h", ahb_result[ids[1]]));
         end
         1: begin
@@ -1402,7 +1413,7 @@
           ahb_wait(ids[3]);
           if (ahb_result[ids[1]] !== '0)
             fail($sformatf("unlisted address reads %h", ahb_result[ids[1]]));
-          if (ahb_result[ids[3]][13:0] !== rule_enable)
+          if (ahb_result[ids[3]] !== rule_enable_word(rule_enable))
             fail("a write without ahb_hsel changed RULE_ENABLE");
         end
         3: begin
@@ -1845,7 +1856,7 @@
     expect_record(TAP_RSP_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_RSP_IN), '0);
     check_records("NOT_LIVE disabled");
     set_rule_enable(14'h3FFF);
-    reg_expect(A_RULE_ENABLE, 32'h3FFF, "RULE_ENABLE");
+    reg_expect(A_RULE_ENABLE, rule_enable_word(14'h3FFF), "RULE_ENABLE");
 
     check_counters("rules");
     reg_expect(A_STATUS, 32'h0, "STATUS");
@@ -2087,7 +2098,9 @@
     probe_retired(51);
     check_records("CompAck with a completion");
 
-    // CompAck, DBID reissue and the new request together
+    // CompAck, DBID reissue and the new request together, with the early
+    // DBID release off
+    set_early_dbid(1'b0);
     send(TAP_REQ_IN, f_alloc(52, OP_READ_SHARED, RN_A, 12'h134, line_of(52), 1'b1));
     send(TAP_DAT_OUT, f_comp_data(52, 2'd0));
     send(TAP_DAT_OUT, f_comp_data(52, 2'd2));
@@ -2104,6 +2117,7 @@
     send(TAP_RSP_IN, f_comp_ack(52, RN_B));
     probe_retired(52);
     check_records("CompAck with a DBID reissue");
+    set_early_dbid(1'b1);
 
     // ALLOC with the last write beat
     send(TAP_REQ_IN, f_alloc(54, OP_WRITE_BACK_FULL, RN_A, 12'h136, line_of(54), 1'b0));
@@ -2127,6 +2141,356 @@
     check_records("ALLOC with the last write beat");
 
     check_counters("protocol");
+    run_early_dbid();
+  endtask
+
+  // EARLY DBID RELEASE
+  // A read on the entry, left waiting for CompAck alone.
+  task automatic read_awaiting_ack(input int entry);
+    send(TAP_REQ_IN, f_alloc(entry, OP_READ_SHARED, RN_A, 12'(entry), line_of(entry), 1'b1));
+    send(TAP_DAT_OUT, f_comp_data(entry, 2'd0));
+    send(TAP_DAT_OUT, f_comp_data(entry, 2'd2));
+    tick(2);
+  endtask
+
+  // The new request's ALLOC, the old requester's CompAck and the DBID
+  // reissue to the new requester, staged for the next tick.
+  flit_t release_flits [TAPS];
+
+  task automatic stage_release(input int entry, input logic [6:0] opcode, input logic [6:0] src,
+                               input bit exp_ack, input logic [4:0] reissue);
+    release_flits[TAP_RSP_IN] = f_comp_ack(entry, req_src[entry]);
+    release_flits[TAP_REQ_IN] = f_alloc(entry, opcode, src, 12'h200 | 12'(entry), line_of(entry + 32), exp_ack);
+    release_flits[TAP_RSP_OUT] = f_rsp_out(reissue, entry, src, 12'h200 | 12'(entry));
+    put(TAP_RSP_IN, release_flits[TAP_RSP_IN]);
+    put(TAP_REQ_IN, release_flits[TAP_REQ_IN]);
+    put(TAP_RSP_OUT, release_flits[TAP_RSP_OUT]);
+  endtask
+
+  // The reissue serves the new request. Entry 3 is in service on line L
+  // (line_of(140)) when entry 40, which waits for CompAck alone, is given to a
+  // write-back on L.
+  task automatic release_beside_service(input bit early);
+    flit_t       flit;
+    logic [13:0] waiting_ack;
+    waiting_ack = phase_of(1, 0, 1, 1, 0, 0, 0);
+
+    send(TAP_REQ_IN, f_alloc(3, OP_READ_SHARED, RN_F, 12'h123, line_of(140), 1'b1));
+    send(TAP_SNP_OUT, f_snoop(3, RN_A));
+    send(TAP_REQ_IN, f_alloc(40, OP_CLEAN_SHARED, RN_B, 12'h0AB, line_of(141), 1'b1));
+    send(TAP_RSP_OUT, f_comp(40));
+    tick();
+    release_flits[TAP_RSP_IN] = f_comp_ack(40, RN_B);
+    release_flits[TAP_REQ_IN] = f_alloc(40, OP_WRITE_BACK_FULL, RN_C, 12'h456, line_of(140), 1'b0);
+    release_flits[TAP_RSP_OUT] = f_rsp_out(OP_COMP_DBID_RESP, 40, RN_C, 12'h456);
+    for (int tap = TAP_REQ_IN; tap <= TAP_RSP_OUT; tap++)
+      if (tap != TAP_SNP_OUT)
+        put(tap, release_flits[tap]);
+    tick();
+    if (early) begin
+      expect_record(TAP_RSP_OUT, release_flits[TAP_RSP_OUT], rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), waiting_ack,
+                    RN_B, 12'h0AB);
+    end else begin
+      expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, waiting_ack);
+      count_rules(rule_bit(R_REPEATED) | rule_bit(R_KIND) | rule_bit(R_TARGET));
+    end
+    send(TAP_DAT_IN, f_wr_data(40, RN_C, 2'd0));
+    send(TAP_DAT_IN, f_wr_data(40, RN_C, 2'd2));
+
+    // the same write-back allocated a cycle ahead of its CompDBIDResp
+    if (early) begin
+      send(TAP_REQ_IN, f_alloc(41, OP_WRITE_BACK_FULL, RN_C, 12'h456, line_of(140), 1'b0));
+      flit = f_comp_dbid(41);
+      send(TAP_RSP_OUT, flit);
+      expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), phase_of(1, 1, 0, 0, 0, 0, 2),
+                    RN_C, 12'h456);
+      send(TAP_DAT_IN, f_wr_data(41, RN_C, 2'd0));
+      send(TAP_DAT_IN, f_wr_data(41, RN_C, 2'd2));
+      probe_retired(41);
+    end
+
+    send(TAP_RSP_IN, f_snp_resp(3, RN_A));
+    finish_read(3, 1'b1);
+    probe_retired(3);
+    probe_retired(40);
+  endtask
+
+  // The reissue is checked against the new request: a CleanShared from RN_A
+  // that waits for CompAck alone is given to a CleanShared from RN_B with
+  // txn_id 0x400 + entry, and the reissue carries the given fields.
+  task automatic release_reissue(input int entry, input logic [4:0] opcode, input logic [6:0] target,
+                                 input logic [11:0] txn, input logic [13:0] rules);
+    flit_t flit;
+    send(TAP_REQ_IN, f_alloc(entry, OP_CLEAN_SHARED, RN_A, 12'h300 | 12'(entry), line_of(entry), 1'b1));
+    send(TAP_RSP_OUT, f_comp(entry));
+    tick(2);
+    put(TAP_RSP_IN, f_comp_ack(entry, RN_A));
+    put(TAP_REQ_IN, f_alloc(entry, OP_CLEAN_SHARED, RN_B, 12'h400 | 12'(entry), line_of(entry + 40), 1'b0));
+    flit = f_rsp_out(opcode, entry, target, txn);
+    send(TAP_RSP_OUT, flit);
+    if (rules != '0)
+      expect_record(TAP_RSP_OUT, flit, rules, tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 1, 0, 0, 0),
+                    RN_A, 12'h300 | 12'(entry));
+    probe_retired(entry);
+  endtask
+
+  task automatic run_early_dbid();
+    flit_t flit;
+    flit_t flits [TAPS];
+    logic [13:0] waiting_ack;
+    waiting_ack = phase_of(1, 0, 1, 1, 0, 0, 0);
+
+    if (id_value[31:24] !== 8'd2)
+      fail($sformatf("ID gives revision %0d, expected 2", id_value[31:24]));
+    reg_expect(A_RULE_ENABLE, 32'h13FFF, "RULE_ENABLE at reset");
+    set_early_dbid(1'b0);
+    reg_expect(A_RULE_ENABLE, 32'h3FFF, "RULE_ENABLE with the early DBID release off");
+    set_early_dbid(1'b1);
+    reg_expect(A_RULE_ENABLE, 32'h13FFF, "RULE_ENABLE with the early DBID release on");
+
+    // legal: Comp to a new dataless request, after a read
+    read_awaiting_ack(64);
+    stage_release(64, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    tick(4);
+    send(TAP_RSP_IN, f_comp_ack(64, RN_B));
+    probe_retired(64);
+    check_records("early DBID release, Comp");
+
+    // legal: CompDBIDResp to a new write, after a write
+    send(TAP_REQ_IN, f_alloc(65, OP_WRITE_UNIQUE_FULL, RN_A, 12'h041, line_of(65), 1'b1));
+    send(TAP_RSP_OUT, f_comp_dbid(65));
+    send(TAP_DAT_IN, f_wr_data(65, RN_A, 2'd0));
+    send(TAP_DAT_IN, f_wr_data(65, RN_A, 2'd2));
+    tick(2);
+    stage_release(65, OP_WRITE_NO_SNP_FULL, RN_C, 1'b0, OP_COMP_DBID_RESP);
+    tick(4);
+    send(TAP_DAT_IN, f_wr_data(65, RN_C, 2'd0));
+    send(TAP_DAT_IN, f_wr_data(65, RN_C, 2'd2));
+    probe_retired(65);
+    check_records("early DBID release, CompDBIDResp");
+
+    // legal: DBIDResp to a new write, after a dataless request
+    send(TAP_REQ_IN, f_alloc(66, OP_CLEAN_UNIQUE, RN_A, 12'h042, line_of(66), 1'b1));
+    send(TAP_RSP_OUT, f_comp(66));
+    tick(2);
+    stage_release(66, OP_WRITE_BACK_FULL, RN_D, 1'b0, OP_DBID_RESP);
+    tick(4);
+    send(TAP_DAT_IN, f_wr_data(66, RN_D, 2'd0));
+    send(TAP_DAT_IN, f_wr_data(66, RN_D, 2'd2));
+    send(TAP_RSP_OUT, f_comp(66));
+    probe_retired(66);
+    check_records("early DBID release, DBIDResp");
+
+    // legal sequence with a CompAck from the wrong requester
+    read_awaiting_ack(67);
+    stage_release(67, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    flit = f_comp_ack(67, RN_E);
+    put(TAP_RSP_IN, flit);
+    tick();
+    expect_record(TAP_RSP_IN, flit, rule_bit(R_SOURCE), tap_bit(TAP_RSP_IN), waiting_ack, RN_A, 12'h043);
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(67, RN_B));
+    probe_retired(67);
+    check_records("early DBID release, CompAck from another requester");
+
+    // legal sequence with CompData on the same entry, checked on its own
+    read_awaiting_ack(80);
+    stage_release(80, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    flit = f_comp_data(80, 2'd0);
+    put(TAP_DAT_OUT, flit);
+    tick();
+    expect_record(TAP_DAT_OUT, flit, rule_bit(R_KIND) | rule_bit(R_TARGET), tap_bit(TAP_DAT_OUT), waiting_ack,
+                  RN_A, 12'h050);
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(80, RN_B));
+    probe_retired(80);
+    check_records("early DBID release with CompData");
+
+    // illegal: a data beat still to come
+    send(TAP_REQ_IN, f_alloc(68, OP_READ_SHARED, RN_A, 12'h044, line_of(68), 1'b1));
+    send(TAP_DAT_OUT, f_comp_data(68, 2'd0));
+    tick(2);
+    stage_release(68, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, phase_of(1, 0, 1, 1, 0, 0, 1));
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_KIND) | rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(68, RN_B));
+    probe_retired(68);
+    check_records("reissue with a data beat to come");
+
+    // illegal: snoop beats outstanding
+    read_awaiting_ack(69);
+    send(TAP_SNP_OUT, f_snoop(69, RN_B));
+    tick(2);
+    stage_release(69, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, phase_of(1, 0, 1, 1, 0, 2, 0));
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_EARLY_COMPLETION) | rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(69, RN_B));
+    probe_retired(69);
+    check_records("reissue with snoops outstanding");
+
+    // illegal: snoop beats outstanding, and entry 20 in service on the new
+    // request's line, so the reissue is served and raises rule 13 as well
+    send(TAP_REQ_IN, f_alloc(20, OP_READ_SHARED, RN_F, 12'h120, line_of(78 + 32), 1'b1));
+    send(TAP_SNP_OUT, f_snoop(20, RN_A));
+    read_awaiting_ack(78);
+    send(TAP_SNP_OUT, f_snoop(78, RN_B));
+    tick(2);
+    stage_release(78, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, phase_of(1, 0, 1, 1, 0, 2, 0));
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_EARLY_COMPLETION) | rule_bit(R_TARGET) | rule_bit(R_HAZARD));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(78, RN_B));
+    probe_retired(78);
+    send(TAP_RSP_IN, f_snp_resp(20, RN_A));
+    finish_read(20, 1'b1);
+    probe_retired(20);
+    check_records("served reissue with snoops outstanding");
+
+    // illegal: a dataless request with no completion sent yet
+    send(TAP_REQ_IN, f_alloc(70, OP_CLEAN_UNIQUE, RN_A, 12'h046, line_of(70), 1'b1));
+    tick(2);
+    stage_release(70, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h0D, phase_of(1, 0, 1, 0, 0, 0, 0));
+    count_rules(rule_bit(R_COMPACK));
+    count_rules(rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(70, RN_B));
+    probe_retired(70);
+    check_records("reissue before the completion");
+
+    // illegal: a SnpResp in place of CompAck
+    read_awaiting_ack(71);
+    stage_release(71, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    put(TAP_RSP_IN, f_snp_resp(71, RN_A));
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h0D, waiting_ack);
+    count_rules(rule_bit(R_SNOOP_RESPONSE));
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(71, RN_B));
+    probe_retired(71);
+    check_records("reissue without CompAck");
+
+    // illegal: no ALLOC, only a REQ in flit of another opcode for the entry,
+    // and the entry retires
+    read_awaiting_ack(72);
+    put(TAP_REQ_IN, req_flit(12'd72, 7'h00, RN_B, 12'h248, line_of(72 + 32), 1'b0, 1'b1, rand_flit(rng_test)));
+    put(TAP_RSP_IN, f_comp_ack(72, RN_A));
+    flit = f_rsp_out(OP_COMP, 72, RN_B, 12'h248);
+    send(TAP_RSP_OUT, flit);
+    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED) | rule_bit(R_TARGET), tap_bit(TAP_RSP_OUT), waiting_ack,
+                  RN_A, 12'h048);
+    probe_retired(72);
+    check_records("reissue without ALLOC");
+
+    // illegal: no reissue, only a RetryAck for the entry, so an ALLOC in the
+    // cycle of the retiring CompAck
+    read_awaiting_ack(73);
+    put(TAP_RSP_IN, f_comp_ack(73, RN_A));
+    put(TAP_RSP_OUT, f_rsp_out(OP_RETRY_ACK, 73, RN_B, 12'h249));
+    flit = f_alloc(73, OP_CLEAN_UNIQUE, RN_B, 12'h249, line_of(73 + 32), 1'b0);
+    send(TAP_REQ_IN, flit);
+    expect_record(TAP_REQ_IN, flit, rule_bit(R_ALLOC_LIVE), tap_bit(TAP_REQ_IN), waiting_ack);
+    tick(3);
+    send(TAP_RSP_OUT, f_comp(73));
+    probe_retired(73);
+    check_records("ALLOC with CompAck and no reissue");
+
+    // illegal: CompAck for another entry
+    read_awaiting_ack(74);
+    read_awaiting_ack(75);
+    stage_release(74, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    put(TAP_RSP_IN, f_comp_ack(75, RN_A));
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, waiting_ack);
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(74, RN_B));
+    probe_retired(74);
+    probe_retired(75);
+    check_records("CompAck for another entry");
+
+    // illegal: ALLOC for another entry
+    read_awaiting_ack(76);
+    read_awaiting_ack(77);
+    put(TAP_RSP_IN, f_comp_ack(76, RN_A));
+    flits[TAP_REQ_IN] = f_alloc(77, OP_CLEAN_UNIQUE, RN_B, 12'h24D, line_of(77 + 32), 1'b0);
+    flits[TAP_RSP_OUT] = f_rsp_out(OP_COMP, 76, RN_B, 12'h24D);
+    put(TAP_REQ_IN, flits[TAP_REQ_IN]);
+    put(TAP_RSP_OUT, flits[TAP_RSP_OUT]);
+    tick();
+    expect_record(TAP_REQ_IN, flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, waiting_ack);
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_TARGET));
+    tick(3);
+    send(TAP_RSP_OUT, f_comp(77));
+    probe_retired(76);
+    probe_retired(77);
+    check_records("ALLOC for another entry");
+
+    // illegal: CompAck a cycle early, the entry has retired
+    read_awaiting_ack(78);
+    send(TAP_RSP_IN, f_comp_ack(78, RN_A));
+    stage_release(78, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    stage_valid[TAP_RSP_IN] = 1'b0;
+    tick();
+    expect_record(TAP_RSP_OUT, release_flits[TAP_RSP_OUT], rule_bit(R_NOT_LIVE), tap_bit(TAP_RSP_OUT), '0);
+    tick(3);
+    send(TAP_RSP_IN, f_comp_ack(78, RN_B));
+    probe_retired(78);
+    check_records("CompAck a cycle early");
+
+    // illegal: CompAck a cycle late, checked against the new request
+    read_awaiting_ack(79);
+    stage_release(79, OP_CLEAN_UNIQUE, RN_B, 1'b1, OP_COMP);
+    stage_valid[TAP_RSP_IN] = 1'b0;
+    tick();
+    expect_record(TAP_REQ_IN, release_flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, waiting_ack);
+    count_rules(rule_bit(R_REPEATED) | rule_bit(R_TARGET));
+    send(TAP_RSP_IN, release_flits[TAP_RSP_IN]);
+    expect_record(TAP_RSP_IN, release_flits[TAP_RSP_IN], rule_bit(R_SOURCE), tap_bit(TAP_RSP_IN), waiting_ack,
+                  RN_B, 12'h24F);
+    probe_retired(79);
+    check_records("CompAck a cycle late");
+
+    // reissue served on the new request's line
+    release_beside_service(1'b1);
+    check_records("early DBID release beside an entry in service");
+    set_early_dbid(1'b0);
+    release_beside_service(1'b0);
+    check_records("reissue beside an entry in service, early DBID release off");
+    set_early_dbid(1'b1);
+
+    // reissue fields and kind against the new request
+    release_reissue(82, OP_COMP, RN_B, 12'h452, '0);
+    release_reissue(83, OP_COMP, RN_C, 12'h453, rule_bit(R_TARGET));
+    release_reissue(84, OP_COMP, RN_B, 12'h354, rule_bit(R_TARGET));
+    release_reissue(85, OP_COMP_DBID_RESP, RN_B, 12'h455, rule_bit(R_KIND));
+    check_records("early DBID release checked against the new request");
+
+    // a served SNOOP of another entry on the new request's line
+    send(TAP_REQ_IN, f_alloc(86, OP_READ_SHARED, RN_D, 12'h156, line_of(127), 1'b1));
+    send(TAP_REQ_IN, f_alloc(87, OP_CLEAN_SHARED, RN_A, 12'h357, line_of(87), 1'b1));
+    send(TAP_RSP_OUT, f_comp(87));
+    tick(2);
+    put(TAP_SNP_OUT, f_snoop(86, RN_E));
+    put(TAP_RSP_IN, f_comp_ack(87, RN_A));
+    put(TAP_REQ_IN, f_alloc(87, OP_CLEAN_SHARED, RN_B, 12'h457, line_of(127), 1'b0));
+    flit = f_rsp_out(OP_COMP, 87, RN_B, 12'h457);
+    send(TAP_RSP_OUT, flit);
+    expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), waiting_ack, RN_A, 12'h357);
+    probe_retired(87);
+    send(TAP_RSP_IN, f_snp_resp(86, RN_E));
+    finish_read(86, 1'b1);
+    probe_retired(86);
+    check_records("early DBID release beside a served SNOOP");
+
+    check_counters("early DBID release");
   endtask
 
   // HAZARD
@@ -2635,6 +2999,7 @@
       drive_cfg_reset(1'b0);
       irq_expect = 2;
       rule_enable = 14'h3FFF;
+      early_dbid = 1'b1;
       #12;
       drive_cfg_reset(1'b1);
     end
@@ -2672,6 +3037,7 @@
       cfg_rst_n = 1'b0;
       irq_expect = 2;
       rule_enable = 14'h3FFF;
+      early_dbid = 1'b1;
     end
     while ($realtime - start < 12.0)
       engine_run(1);
@@ -2839,7 +3205,7 @@
       end
     join
     check_counters("after hn_rst_n");
-    reg_expect(A_RULE_ENABLE, 32'(14'h3FFF & ~rule_bit(R_NOT_LIVE)), "RULE_ENABLE kept through hn_rst_n");
+    reg_expect(A_RULE_ENABLE, rule_enable_word(14'h3FFF & ~rule_bit(R_NOT_LIVE)), "RULE_ENABLE kept through hn_rst_n");
     reg_expect(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through hn_rst_n");
 
     // cfg_rst_n alone, with address phases at the first three edges after it
@@ -2855,7 +3221,7 @@
         ahb_wait(id);
         if (ahb_edge[id] != 3)
           fail($sformatf("RULE_ENABLE read taken at edge %0d after cfg_rst_n", ahb_edge[id]));
-        if (ahb_result[id] !== 32'h3FFF)
+        if (ahb_result[id] !== 32'h13FFF)
           fail($sformatf("RULE_ENABLE reads %h at the third edge after cfg_rst_n", ahb_result[id]));
       end
     join
@@ -2870,7 +3236,7 @@
     reset_in_traffic(1'b1, 1'b1);
     irq_expect = 0;
     tick(20);
-    reg_expect(A_RULE_ENABLE, 32'h3FFF, "RULE_ENABLE after both resets");
+    reg_expect(A_RULE_ENABLE, 32'h13FFF, "RULE_ENABLE after both resets");
     reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
     check_counters("after both resets");
     reg_expect(A_STATUS, 32'h0, "STATUS after both resets");
@@ -3090,6 +3456,7 @@
     ahb_random_idle = 1'b1;
     ready_log = 1'b0;
     rule_enable = 14'h3FFF;
+    early_dbid = 1'b1;
     entries = 96;
     id_value = '0;
     run_base = 0;
