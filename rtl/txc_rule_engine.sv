// Field checks, rule vectors and record selection of the checking pipeline.
module txc_rule_engine
  import txc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [RULES-1:0]   rule_enable,

  // EVENTS AND PRE-STATE (LOOK)
  input  logic [5:0]         look_ev_valid,
  input  event_t             look_ev_code [6],
  input  logic [PHASE_W-1:0] look_pre_state [6],
  input  logic [5:0]         look_range_error,

  // FLIT FIELDS (LOOK)
  input  logic [TXN_W-1:0]   look_index [6],
  input  logic [6:0]         look_opcode [6],
  input  logic [NODE_W-1:0]  look_src [6],
  input  logic [NODE_W-1:0]  look_tgt [6],
  input  logic [TXN_W-1:0]   look_txn [6],
  input  logic [LINE_W-1:0]  look_snp_line,
  input  logic               look_snp_ns,

  // SAME-ENTRY COMPARES (LOOK)
  input  logic               look_same_snp_rsp,   // SNP out and RSP out
  input  logic               look_same_snp_dat,   // SNP out and DAT out
  input  logic               look_same_rsp_dat,   // RSP out and DAT out
  input  logic               look_same_response,  // RSP in and DAT in

  // STORED REQUEST AND SNOOP VECTORS
  input  logic [LINE_W-1:0]  stored_line [4],     // copies 0, 1, 3 in LOOK, copy 2 in RULE
  input  logic [3:0]         stored_ns,
  input  logic [NODE_W-1:0]  stored_src [4],
  input  logic [TXN_W-1:0]   stored_txn [4],
  input  logic [1:0]         look_responder,

  // HAZARD CANDIDATE (LOOK)
  output logic [2:0]         look_served,
  input  logic               look_cand_valid,
  input  logic [1:0]         look_cand_event,
  input  logic [1:0]         look_unchecked_inc,

  // RESULTS
  output logic [1:0]         unchecked_inc,
  output logic               rec_valid,
  output logic [REC_W-1:0]   rec_data,
  output logic [2:0]         rule_hits [RULES]
);

  // LOOK: PRE-STATE FIELDS
  logic live [6];
  logic not_live [6];
  logic in_service [6];
  logic write [6];
  logic exp_ack [6];
  logic comp_sent [6];
  logic dbid_sent [6];
  logic snoops_none [6];
  logic snoops_below_two [6];
  logic snoops_below_three [6];
  logic data_none [6];

  for (genvar k = 0; k < 6; k++) begin : g_state
    logic [PH_SNP_W-1:0] snoops;

    assign snoops = look_pre_state[k][PH_SNP_LSB +: PH_SNP_W];
    assign live[k] = look_ev_valid[k] & look_pre_state[k][PH_LIVE];
    assign not_live[k] = look_ev_valid[k] & ~look_pre_state[k][PH_LIVE];
    assign write[k] = look_pre_state[k][PH_WRITE];
    assign exp_ack[k] = look_pre_state[k][PH_EXP_ACK];
    assign comp_sent[k] = look_pre_state[k][PH_COMP_SENT];
    assign dbid_sent[k] = look_pre_state[k][PH_DBID_SENT];
    assign snoops_none[k] = snoops == '0;
    assign snoops_below_two[k] = snoops < PH_SNP_W'(2);
    assign snoops_below_three[k] = snoops < PH_SNP_W'(3);
    assign data_none[k] = look_pre_state[k][PH_DATA_LSB +: PH_DATA_W] == '0;
    assign in_service[k] = live[k] & (~snoops_none[k] | (comp_sent[k] & exp_ack[k]) | (write[k] & comp_sent[k] & ~data_none[k]));
  end

  // LOOK: EVENT KINDS ON LIVE ENTRIES
  logic snp_resp;
  logic comp_ack;
  logic comp;
  logic comp_dbid;
  logic dbid;
  logic snp_data;
  logic write_data;

  assign snp_resp = live[TAP_RSP_IN] & (look_ev_code[TAP_RSP_IN] == EV_SNPRESP);
  assign comp_ack = live[TAP_RSP_IN] & (look_ev_code[TAP_RSP_IN] == EV_COMPACK);
  assign comp = live[TAP_RSP_OUT] & (look_ev_code[TAP_RSP_OUT] == EV_COMP);
  assign comp_dbid = live[TAP_RSP_OUT] & (look_ev_code[TAP_RSP_OUT] == EV_COMPDBID);
  assign dbid = live[TAP_RSP_OUT] & (look_ev_code[TAP_RSP_OUT] == EV_DBID);
  assign snp_data = live[TAP_DAT_IN] & (look_ev_code[TAP_DAT_IN] == EV_SNPDATA);
  assign write_data = live[TAP_DAT_IN] & (look_ev_code[TAP_DAT_IN] == EV_WRDATA);

  // LOOK: SERVED EVENTS
  // Keep holds the RSP out event's service on one net, so that a database
  // ECO can take over its loads.
  (* keep *) logic served_rsp;

  assign served_rsp = (comp | comp_dbid) & ~comp_sent[TAP_RSP_OUT];
  assign look_served[0] = live[TAP_SNP_OUT] & ~in_service[TAP_SNP_OUT];
  assign look_served[1] = served_rsp;
  assign look_served[2] = live[TAP_DAT_OUT] & ~comp_sent[TAP_DAT_OUT];

  // LOOK: LINE ADDRESSES
  logic [LINE_W:0] snp_address;
  logic [LINE_W:0] rsp_address;
  logic [LINE_W:0] dat_address;
  logic [LINE_W:0] stored_snp_address;

  assign snp_address = {look_snp_ns, look_snp_line};
  assign stored_snp_address = {stored_ns[0], stored_line[0]};
  assign rsp_address = {stored_ns[1], stored_line[1]};
  assign dat_address = {stored_ns[3], stored_line[3]};

  // LOOK: SAME-CYCLE HAZARDS
  logic hazard_rsp;
  logic hazard_dat;
  logic snp_rsp_line;
  logic snp_dat_line;
  logic rsp_dat_line;

  assign snp_rsp_line = look_served[0] & ~look_same_snp_rsp & (snp_address == rsp_address);
  assign snp_dat_line = look_served[0] & ~look_same_snp_dat & (snp_address == dat_address);
  assign rsp_dat_line = look_served[1] & ~look_same_rsp_dat & (rsp_address == dat_address);
  assign hazard_rsp = look_served[1] & snp_rsp_line;
  assign hazard_dat = look_served[2] & (snp_dat_line | rsp_dat_line);

  // LOOK: FIELD CHECKS
  logic snoop_address;
  logic source_rsp;
  logic source_dat;
  logic target_rsp;
  logic target_dat;
  logic response_pair;

  assign snoop_address = snp_address != stored_snp_address;
  assign source_rsp = look_src[TAP_RSP_IN] != stored_src[0];
  assign source_dat = look_src[TAP_DAT_IN] != stored_src[2];
  assign target_rsp = (look_tgt[TAP_RSP_OUT] != stored_src[1]) | (look_txn[TAP_RSP_OUT] != stored_txn[1]);
  assign target_dat = (look_tgt[TAP_DAT_OUT] != stored_src[3]) | (look_txn[TAP_DAT_OUT] != stored_txn[3]);
  assign response_pair = look_same_response & look_ev_valid[TAP_RSP_IN] & (look_ev_code[TAP_RSP_IN] == EV_SNPRESP);

  // LOOK: RESPONDER BITS
  logic responder_rsp;
  logic responder_dat;

  assign responder_rsp = look_responder[0];
  assign responder_dat = look_responder[1];

  // LOOK: VIOLATION VECTORS
  // Everything but the confirmed hazard is settled here, to leave RULE for
  // the enable mask, the confirmation and the record.
  logic [RULES-1:0] vector [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      vector[k] = '0;
      vector[k][R_INDEX_RANGE] = look_range_error[k];
      if (k != TAP_REQ_IN)
        vector[k][R_NOT_LIVE] = not_live[k];
    end

    // REQ in
    vector[TAP_REQ_IN][R_ALLOC_LIVE] = live[TAP_REQ_IN];

    // SNP out
    vector[TAP_SNP_OUT][R_SNOOP_ADDRESS] = live[TAP_SNP_OUT] & snoop_address;

    // RSP in
    vector[TAP_RSP_IN][R_SNOOP_RESPONSE] = snp_resp & snoops_below_two[TAP_RSP_IN];
    vector[TAP_RSP_IN][R_SNOOP_RESPONDER] = snp_resp & ~snoops_none[TAP_RSP_IN] & ~responder_rsp;
    vector[TAP_RSP_IN][R_COMPACK] = comp_ack & ~(comp_sent[TAP_RSP_IN] & exp_ack[TAP_RSP_IN]);
    vector[TAP_RSP_IN][R_SOURCE] = comp_ack & source_rsp;

    // RSP out
    vector[TAP_RSP_OUT][R_REPEATED] = ((comp | comp_dbid) & comp_sent[TAP_RSP_OUT])
                                    | ((comp_dbid | dbid) & dbid_sent[TAP_RSP_OUT]);
    vector[TAP_RSP_OUT][R_KIND] = (comp & write[TAP_RSP_OUT] & ~dbid_sent[TAP_RSP_OUT])
                                | (comp & ~data_none[TAP_RSP_OUT] & ~write[TAP_RSP_OUT])
                                | ((comp_dbid | dbid) & ~write[TAP_RSP_OUT]);
    vector[TAP_RSP_OUT][R_EARLY_COMPLETION] = (comp | comp_dbid) & ~snoops_none[TAP_RSP_OUT];
    vector[TAP_RSP_OUT][R_TARGET] = (comp | comp_dbid | dbid) & target_rsp;
    vector[TAP_RSP_OUT][R_HAZARD] = hazard_rsp;

    // DAT in
    vector[TAP_DAT_IN][R_SNOOP_RESPONSE] = snp_data & (snoops_none[TAP_DAT_IN]
                                         | (response_pair & snoops_below_three[TAP_DAT_IN]));
    vector[TAP_DAT_IN][R_SNOOP_RESPONDER] = snp_data & ~snoops_none[TAP_DAT_IN] & ~responder_dat;
    vector[TAP_DAT_IN][R_SOURCE] = write_data & source_dat;
    vector[TAP_DAT_IN][R_WRITE_DATA] = write_data & ~(write[TAP_DAT_IN] & dbid_sent[TAP_DAT_IN] & ~data_none[TAP_DAT_IN]);

    // DAT out
    vector[TAP_DAT_OUT][R_KIND] = live[TAP_DAT_OUT] & (write[TAP_DAT_OUT] | data_none[TAP_DAT_OUT]);
    vector[TAP_DAT_OUT][R_EARLY_COMPLETION] = live[TAP_DAT_OUT] & ~snoops_none[TAP_DAT_OUT];
    vector[TAP_DAT_OUT][R_TARGET] = live[TAP_DAT_OUT] & target_dat;
    vector[TAP_DAT_OUT][R_HAZARD] = hazard_dat;
  end

  // LOOK TO RULE REGISTERS
  logic [RULES-1:0]   rule_vector [6];
  logic [PHASE_W-1:0] rule_phase [6];
  logic [TXN_W-1:0]   rule_index [6];
  logic [6:0]         rule_opcode [6];
  logic [NODE_W-1:0]  rule_src [6];
  logic [NODE_W-1:0]  rule_tgt [6];
  logic [TXN_W-1:0]   rule_txn [6];
  logic [NODE_W-1:0]  rule_stored_src [6];
  logic [TXN_W-1:0]   rule_stored_txn [6];
  logic               rule_cand_valid;
  logic [1:0]         rule_cand_event;
  logic [LINE_W:0]    rule_snp_address;
  logic [LINE_W:0]    rule_rsp_address;
  logic [LINE_W:0]    rule_dat_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++)
        rule_vector[k] <= '0;
      rule_cand_valid <= 1'b0;
      unchecked_inc <= '0;
    end else begin
      for (int k = 0; k < 6; k++)
        rule_vector[k] <= vector[k];
      rule_cand_valid <= look_cand_valid;
      unchecked_inc <= look_unchecked_inc;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      rule_phase[k] <= look_ev_valid[k] ? look_pre_state[k] : '0;
      rule_index[k] <= look_index[k];
      rule_opcode[k] <= look_opcode[k];
      rule_src[k] <= look_src[k];
      rule_tgt[k] <= look_tgt[k];
      rule_txn[k] <= look_txn[k];
      if (k >= TAP_RSP_IN) begin
        rule_stored_src[k] <= live[k] ? stored_src[k - TAP_RSP_IN] : '0;
        rule_stored_txn[k] <= live[k] ? stored_txn[k - TAP_RSP_IN] : '0;
      end else begin
        rule_stored_src[k] <= '0;
        rule_stored_txn[k] <= '0;
      end
    end
    rule_cand_event <= look_cand_event;
    rule_snp_address <= snp_address;
    rule_rsp_address <= rsp_address;
    rule_dat_address <= dat_address;
  end

  // RULE: BOTH CONFIRMATION OUTCOMES
  // The copy 2 word arrives late in RULE, so the record is built both with
  // and without the confirmed hazard and the compare only picks one of them.
  logic [5:0] confirm_tap;

  assign confirm_tap[TAP_REQ_IN] = 1'b0;
  assign confirm_tap[TAP_SNP_OUT] = rule_cand_valid & (rule_cand_event == 2'd0);
  assign confirm_tap[TAP_RSP_IN] = 1'b0;
  assign confirm_tap[TAP_RSP_OUT] = rule_cand_valid & (rule_cand_event == 2'd1);
  assign confirm_tap[TAP_DAT_IN] = 1'b0;
  assign confirm_tap[TAP_DAT_OUT] = rule_cand_valid & (rule_cand_event == 2'd2);

  for (genvar v = 0; v < 2; v++) begin : g_outcome
    logic [RULES-1:0] masked [6];
    logic [5:0]       violating;
    logic [5:0]       selected;
    logic [REC_W-1:0] record;

    // Enable mask
    always_comb begin
      for (int k = 0; k < 6; k++) begin
        masked[k] = rule_vector[k];
        if (v == 1 && confirm_tap[k])
          masked[k][R_HAZARD] = 1'b1;
        masked[k] = masked[k] & rule_enable;
        violating[k] = |masked[k];
      end
    end

    // Lowest violating tap
    assign selected = violating & ~(violating - 6'd1);

    // Record fields
    logic [RULES-1:0]   rules;
    logic [2:0]         tap;
    logic [TXN_W-1:0]   index;
    logic [6:0]         opcode;
    logic [NODE_W-1:0]  src;
    logic [NODE_W-1:0]  tgt;
    logic [TXN_W-1:0]   txn;
    logic [PHASE_W-1:0] phase;
    logic [NODE_W-1:0]  stored_src_field;
    logic [TXN_W-1:0]   stored_txn_field;

    always_comb begin
      rules = '0;
      tap = '0;
      index = '0;
      opcode = '0;
      src = '0;
      tgt = '0;
      txn = '0;
      phase = '0;
      stored_src_field = '0;
      stored_txn_field = '0;
      for (int k = 0; k < 6; k++) begin
        if (selected[k]) begin
          rules = rules | masked[k];
          tap = tap | 3'(k);
          index = index | rule_index[k];
          opcode = opcode | rule_opcode[k];
          src = src | rule_src[k];
          tgt = tgt | rule_tgt[k];
          txn = txn | rule_txn[k];
          phase = phase | rule_phase[k];
          stored_src_field = stored_src_field | rule_stored_src[k];
          stored_txn_field = stored_txn_field | rule_stored_txn[k];
        end
      end
    end

    always_comb begin
      record = '0;
      record[REC_RULES_LSB +: RULES] = rules;
      record[REC_TAP_LSB +: 3] = tap;
      record[REC_TAPS_LSB +: 6] = violating;
      record[REC_INDEX_LSB +: TXN_W] = index;
      record[REC_OPCODE_LSB +: 7] = opcode;
      record[REC_SRC_LSB +: NODE_W] = src;
      record[REC_TGT_LSB +: NODE_W] = tgt;
      record[REC_TXN_LSB +: TXN_W] = txn;
      record[REC_PHASE_LSB +: PHASE_W] = phase;
      record[REC_STORED_SRC_LSB +: NODE_W] = stored_src_field;
      record[REC_STORED_TXN_LSB +: TXN_W] = stored_txn_field;
    end
  end

  // RULE: HAZARD CONFIRMATION
  // All three event addresses are registered and chosen here, because the
  // candidate event is known only at the end of LOOK.
  logic [LINE_W:0] event_address;
  logic            confirmed;

  always_comb begin
    case (rule_cand_event)
      2'd1:    event_address = rule_rsp_address;
      2'd2:    event_address = rule_dat_address;
      default: event_address = rule_snp_address;
    endcase
  end

  assign confirmed = rule_cand_valid & ({stored_ns[2], stored_line[2]} == event_address);

  // RULE TO REC REGISTERS
  logic [RULES-1:0] rec_masked [6];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_valid <= 1'b0;
    else if (confirmed)
      rec_valid <= |g_outcome[1].violating;
    else
      rec_valid <= |g_outcome[0].violating;
  end

  always_ff @(posedge clk) begin
    if (confirmed) begin
      rec_data <= g_outcome[1].record;
      for (int k = 0; k < 6; k++)
        rec_masked[k] <= g_outcome[1].masked[k];
    end else begin
      rec_data <= g_outcome[0].record;
      for (int k = 0; k < 6; k++)
        rec_masked[k] <= g_outcome[0].masked[k];
    end
  end

  // REC: RULE HITS
  always_comb begin
    for (int r = 0; r < RULES; r++) begin
      rule_hits[r] = '0;
      for (int k = 0; k < 6; k++)
        rule_hits[r] = rule_hits[r] + {2'b00, rec_masked[k][r]};
    end
  end

endmodule
