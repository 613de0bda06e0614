// Behavioural reference model of the checker, cycle-accurate at its ports.
module txc_ref_model
  import txc_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_DEFAULT
) (
  // HOME NODE CLOCK AND TAPS
  input  logic               hn_clk,
  input  logic               hn_rst_n,
  input  logic               tap_req_in_valid,
  input  logic [REQ_W-1:0]   tap_req_in_flit,
  input  logic               tap_snp_out_valid,
  input  logic [SNP_W-1:0]   tap_snp_out_flit,
  input  logic               tap_rsp_in_valid,
  input  logic [RSP_W-1:0]   tap_rsp_in_flit,
  input  logic               tap_rsp_out_valid,
  input  logic [RSP_W-1:0]   tap_rsp_out_flit,
  input  logic               tap_dat_in_valid,
  input  logic [DAT_W-1:0]   tap_dat_in_flit,
  input  logic               tap_dat_out_valid,
  input  logic [DAT_W-1:0]   tap_dat_out_flit,

  // RECORD STREAM AND INTERRUPT
  output logic               ras_valid,
  input  logic               ras_ready,
  output logic               ras_last,
  output logic [63:0]        ras_data,
  output logic               irq,

  // FABRIC CLOCK AND AHB-LITE
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [2:0]         ahb_hburst,
  input  logic [3:0]         ahb_hprot,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // SCAN
  input  logic               scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CONSTANTS
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_READ = 2'd1;
  localparam logic [1:0] CLASS_DATALESS = 2'd2;
  localparam logic [1:0] CLASS_WRITE = 2'd3;

  localparam int FLIT_W = REQ_W;
  localparam int SLOT_W = $clog2(ENTRIES);
  localparam logic [7:0] ENTRIES_BYTE = ENTRIES[7:0];
  localparam logic [TXN_W-1:0] ENTRIES_LIMIT = ENTRIES[TXN_W-1:0];
  localparam logic [6:0] SNP_BEATS_TOP = 7'd127;
  localparam logic [6:0] LOG_FULL = LOG_DEPTH[6:0];

  // word addresses of the hn_clk registers
  localparam logic [9:0] W_STATUS = A_STATUS[11:2];
  localparam logic [9:0] W_LOG_DROPS = A_LOG_DROPS[11:2];
  localparam logic [9:0] W_UNCHECKED = A_UNCHECKED[11:2];
  localparam logic [9:0] W_FLITS = A_FLITS[11:2];
  localparam logic [9:0] W_VIOLATIONS = A_VIOLATIONS[11:2];
  localparam logic [9:0] W_FLITS_END = W_FLITS + TAPS[9:0];
  localparam logic [9:0] W_VIOLATIONS_END = W_VIOLATIONS + RULES[9:0];

  // PORT TIE-OFFS
  assign scan_out = '0;
  assign ahb_hresp = 1'b0;

  // hsize, hburst and hprot are ignored, and scan exists only after insertion
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hsize, ahb_hburst, ahb_hprot, scan_en, scan_in};

  // RESET SYNCHRONIZERS
  logic [1:0] hn_reset_sync;            // hn_rst_n into hn_clk
  logic [1:0] cfg_reset_sync;           // cfg_rst_n into cfg_clk
  logic [1:0] hn_reset_cfg_sync;        // hn_rst_n into cfg_clk
  logic [1:0] cfg_reset_hn_sync;        // cfg_rst_n into hn_clk

  always @(posedge hn_clk or negedge hn_rst_n) begin
    if (!hn_rst_n)
      hn_reset_sync <= 2'b00;
    else
      hn_reset_sync <= {hn_reset_sync[0], 1'b1};
  end

  always @(posedge hn_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_reset_hn_sync <= 2'b00;
    else
      cfg_reset_hn_sync <= {cfg_reset_hn_sync[0], 1'b1};
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_reset_sync <= 2'b00;
    else
      cfg_reset_sync <= {cfg_reset_sync[0], 1'b1};
  end

  always @(posedge cfg_clk or negedge hn_rst_n) begin
    if (!hn_rst_n)
      hn_reset_cfg_sync <= 2'b00;
    else
      hn_reset_cfg_sync <= {hn_reset_cfg_sync[0], 1'b1};
  end

  logic [1:0] hn_reset_cfg_seen;        // synchronizer output into cfg_clk
  logic [1:0] cfg_reset_hn_seen;        // synchronizer output into hn_clk

  always @(posedge cfg_clk)
    hn_reset_cfg_seen <= {hn_reset_cfg_seen[0], hn_reset_cfg_sync[1]};

  always @(posedge hn_clk)
    cfg_reset_hn_seen <= {cfg_reset_hn_seen[0], cfg_reset_hn_sync[1]};

  logic hn_reset;
  logic hn_handshake_reset;
  logic cfg_reset;
  logic hn_reset_seen;

  assign hn_reset = !hn_reset_sync[1];
  assign hn_handshake_reset = !hn_reset_sync[1] || !cfg_reset_hn_seen[1];
  assign cfg_reset = !cfg_reset_sync[1];
  assign hn_reset_seen = !hn_reset_cfg_seen[1];

  // CFG_CLK REGISTERS
  logic [RULES-1:0] rule_enable;
  logic             irq_enable;

  // STATIC CONTROL SYNCHRONIZERS
  logic [RULES-1:0] rule_enable_meta;
  logic [RULES-1:0] rule_enable_hn;
  logic             irq_enable_meta;
  logic             irq_enable_hn;

  always @(posedge hn_clk) begin
    rule_enable_meta <= rule_enable;
    rule_enable_hn <= rule_enable_meta;
    irq_enable_meta <= irq_enable;
    irq_enable_hn <= irq_enable_meta;
  end

  // TRANSACTION STATE
  logic [PHASE_W-1:0] phase [0:ENTRIES-1];
  logic [HASH_W-1:0]  entry_hash [0:ENTRIES-1];
  logic [LINE_W-1:0]  stored_line [0:ENTRIES-1];
  logic               stored_ns [0:ENTRIES-1];
  logic [NODE_W-1:0]  stored_src [0:ENTRIES-1];
  logic [TXN_W-1:0]   stored_txn [0:ENTRIES-1];
  logic [63:0]        snoop_vector [0:ENTRIES-1];

  // FLIT FIELDS
  function automatic logic [6:0] opcode_field(input int tap, input logic [FLIT_W-1:0] flit);
    case (tap)
      TAP_REQ_IN:  opcode_field = flit[REQ_OPCODE_LSB +: REQ_OPCODE_W];
      TAP_SNP_OUT: opcode_field = {2'd0, flit[SNP_OPCODE_LSB +: SNP_OPCODE_W]};
      TAP_RSP_IN,
      TAP_RSP_OUT: opcode_field = {2'd0, flit[RSP_OPCODE_LSB +: RSP_OPCODE_W]};
      default:     opcode_field = {3'd0, flit[DAT_OPCODE_LSB +: DAT_OPCODE_W]};
    endcase
  endfunction

  function automatic logic [TXN_W-1:0] index_field(input int tap, input logic [FLIT_W-1:0] flit);
    case (tap)
      TAP_REQ_IN:  index_field = flit[REQ_HN_TXN_LSB +: TXN_W];
      TAP_RSP_OUT: index_field = flit[RSP_DBID_LSB +: TXN_W];
      TAP_DAT_OUT: index_field = flit[DAT_DBID_LSB +: TXN_W];
      default:     index_field = flit[F_TXN_LSB +: TXN_W];
    endcase
  endfunction

  function automatic logic [1:0] request_class(input logic [6:0] opcode);
    case (opcode)
      7'h01, 7'h02, 7'h03, 7'h04, 7'h07:
        request_class = CLASS_READ;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D:
        request_class = CLASS_DATALESS;
      7'h15, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D:
        request_class = CLASS_WRITE;
      default:
        request_class = CLASS_NONE;
    endcase
  endfunction

  function automatic logic [3:0] decode_event(input int tap, input logic [FLIT_W-1:0] flit);
    logic [6:0] opcode;
    opcode = opcode_field(tap, flit);
    decode_event = EV_NONE;
    case (tap)
      TAP_REQ_IN:
        if (request_class(opcode) != CLASS_NONE)
          decode_event = EV_ALLOC;
      TAP_SNP_OUT:
        if (opcode != 7'd0)
          decode_event = EV_SNOOP;
      TAP_RSP_IN:
        case (opcode)
          7'h01: decode_event = EV_SNPRESP;
          7'h02: decode_event = EV_COMPACK;
          default: decode_event = EV_NONE;
        endcase
      TAP_RSP_OUT:
        case (opcode)
          7'h04: decode_event = EV_COMP;
          7'h05: decode_event = EV_COMPDBID;
          7'h06: decode_event = EV_DBID;
          default: decode_event = EV_NONE;
        endcase
      TAP_DAT_IN:
        case (opcode)
          7'h01, 7'h05: decode_event = EV_SNPDATA;
          7'h02, 7'h03: decode_event = EV_WRDATA;
          default: decode_event = EV_NONE;
        endcase
      default:
        if (opcode == 7'h04)
          decode_event = EV_COMPDATA;
    endcase
  endfunction

  function automatic int merge_tap(input int step);
    case (step)
      0: merge_tap = TAP_RSP_IN;
      1: merge_tap = TAP_DAT_IN;
      2: merge_tap = TAP_REQ_IN;
      3: merge_tap = TAP_SNP_OUT;
      4: merge_tap = TAP_RSP_OUT;
      default: merge_tap = TAP_DAT_OUT;
    endcase
  endfunction

  function automatic logic in_service(input logic [PHASE_W-1:0] entry);
    in_service = entry[PH_LIVE]
      && (entry[PH_SNP_LSB +: PH_SNP_W] != '0
          || (entry[PH_COMP_SENT] && entry[PH_EXP_ACK])
          || (entry[PH_WRITE] && entry[PH_COMP_SENT] && entry[PH_DATA_LSB +: PH_DATA_W] != '0));
  endfunction

  // ONE TAP CYCLE
  // Every check and record field is taken before the merge writes a table, so the
  // flits of one cycle never see each other's effects.
  task automatic apply_tap_cycle(
    input  logic [TAPS-1:0]              valid,
    input  logic [TAPS-1:0][FLIT_W-1:0]  flit,
    output logic [TAPS-1:0][RULES-1:0]   rules,
    output logic [TAPS-1:0][REC_W-1:0]   fields,
    output logic [1:0]                   unchecked
  );
    logic [3:0]         event_code [0:TAPS-1];
    logic [TXN_W-1:0]   index [0:TAPS-1];
    logic [SLOT_W-1:0]  slots [0:TAPS-1];
    logic               in_range [0:TAPS-1];
    logic [PHASE_W-1:0] pre [0:TAPS-1];
    logic               live [0:TAPS-1];
    logic [6:0]         opcode [0:TAPS-1];
    logic [NODE_W-1:0]  src [0:TAPS-1];
    logic [NODE_W-1:0]  tgt [0:TAPS-1];
    logic [TXN_W-1:0]   txn [0:TAPS-1];
    logic               served [0:TAPS-1];
    logic [LINE_W-1:0]  served_line [0:TAPS-1];
    logic               served_ns [0:TAPS-1];
    logic [HASH_W-1:0]  served_hash [0:TAPS-1];
    logic [7:0]         candidates [0:TAPS-1];
    logic [SLOT_W-1:0]  first_candidate [0:TAPS-1];
    logic               hazard [0:TAPS-1];
    logic [RULES-1:0]   vector;
    logic [REC_W-1:0]   record_fields;
    logic [FLIT_W-1:0]  bits;
    logic [6:0]         snp_beats;
    logic [1:0]         data_left;
    logic [LINE_W-1:0]  snoop_line;
    logic               snoop_ns;
    logic               alloc_here;
    logic               read_taken;
    logic [PHASE_W-1:0] entry;
    logic [SLOT_W-1:0]  slot;
    logic [SLOT_W-1:0]  candidate;
    logic [1:0]         class_code;
    int                 tap;

    // decode
    for (int k = 0; k < TAPS; k++) begin
      bits = flit[k];
      opcode[k] = opcode_field(k, bits);
      event_code[k] = valid[k] ? decode_event(k, bits) : EV_NONE;
      index[k] = index_field(k, bits);
      slots[k] = index[k][SLOT_W-1:0];
      in_range[k] = index[k] < ENTRIES_LIMIT;
      pre[k] = in_range[k] ? phase[slots[k]] : '0;
      live[k] = pre[k][PH_LIVE];
      src[k] = bits[F_SRC_LSB +: NODE_W];
      tgt[k] = bits[F_TGT_LSB +: NODE_W];
      txn[k] = bits[F_TXN_LSB +: TXN_W];
    end

    bits = flit[TAP_SNP_OUT];
    snoop_line = bits[SNP_ADDR_LSB + 3 +: LINE_W];
    snoop_ns = bits[SNP_NS_BIT];
    alloc_here = event_code[TAP_REQ_IN] == EV_ALLOC && in_range[TAP_REQ_IN];

    // served events
    for (int k = 0; k < TAPS; k++) begin
      served[k] = 1'b0;
      served_line[k] = '0;
      served_ns[k] = 1'b0;
      served_hash[k] = '0;
      candidates[k] = '0;
      first_candidate[k] = '0;
      hazard[k] = 1'b0;
    end
    if (event_code[TAP_SNP_OUT] == EV_SNOOP && live[TAP_SNP_OUT] && !in_service(pre[TAP_SNP_OUT])) begin
      served[TAP_SNP_OUT] = 1'b1;
      served_line[TAP_SNP_OUT] = snoop_line;
      served_ns[TAP_SNP_OUT] = snoop_ns;
      served_hash[TAP_SNP_OUT] = line_hash(snoop_line, snoop_ns);
    end
    for (int k = TAP_RSP_OUT; k <= TAP_DAT_OUT; k += 2) begin
      if ((event_code[k] == EV_COMP || event_code[k] == EV_COMPDBID || event_code[k] == EV_COMPDATA)
          && live[k] && !pre[k][PH_COMP_SENT]) begin
        served[k] = 1'b1;
        served_line[k] = stored_line[slots[k]];
        served_ns[k] = stored_ns[slots[k]];
        served_hash[k] = entry_hash[slots[k]];
      end
    end

    // hash candidates
    for (int k = TAP_SNP_OUT; k <= TAP_DAT_OUT; k += 2) begin
      if (served[k]) begin
        for (int j = ENTRIES - 1; j >= 0; j--) begin
          if (in_service(phase[j]) && j[SLOT_W-1:0] != slots[k]
              && !(alloc_here && j[SLOT_W-1:0] == slots[TAP_REQ_IN])
              && entry_hash[j] == served_hash[k]) begin
            candidates[k] = candidates[k] + 8'd1;
            first_candidate[k] = j[SLOT_W-1:0];
          end
        end
      end
    end

    // one confirmation read a cycle
    unchecked = 2'd0;
    read_taken = 1'b0;
    for (int k = TAP_SNP_OUT; k <= TAP_DAT_OUT; k += 2) begin
      if (served[k] && candidates[k] != 8'd0) begin
        if (!read_taken) begin
          read_taken = 1'b1;
          candidate = first_candidate[k];
          hazard[k] = stored_line[candidate] == served_line[k] && stored_ns[candidate] == served_ns[k];
          if (candidates[k] > 8'd1)
            unchecked = unchecked + 2'd1;
        end else begin
          unchecked = unchecked + 2'd1;
        end
      end
    end

    // same-cycle pairs of served events
    for (int k = TAP_RSP_OUT; k <= TAP_DAT_OUT; k += 2) begin
      for (int other = TAP_SNP_OUT; other < k; other += 2) begin
        if (served[k] && served[other] && slots[k] != slots[other]
            && served_line[k] == served_line[other] && served_ns[k] == served_ns[other])
          hazard[k] = 1'b1;
      end
    end

    // rules against the pre-state
    for (int k = 0; k < TAPS; k++) begin
      snp_beats = pre[k][PH_SNP_LSB +: PH_SNP_W];
      data_left = pre[k][PH_DATA_LSB +: PH_DATA_W];
      slot = slots[k];
      vector = '0;
      if (event_code[k] == EV_NONE) begin
      end else if (!in_range[k]) begin
        vector[R_INDEX_RANGE] = 1'b1;
      end else if (event_code[k] != EV_ALLOC && !live[k]) begin
        vector[R_NOT_LIVE] = 1'b1;
      end else begin
        case (event_code[k])
          EV_ALLOC: begin
            vector[R_ALLOC_LIVE] = live[k];
          end
          EV_SNOOP: begin
            vector[R_SNOOP_ADDRESS] = snoop_line != stored_line[slot] || snoop_ns != stored_ns[slot];
          end
          EV_SNPRESP: begin
            vector[R_SNOOP_RESPONSE] = snp_beats < 7'd2;
            vector[R_SNOOP_RESPONDER] = snp_beats != 7'd0 && !snoop_vector[slot][src[k][5:0]];
          end
          EV_SNPDATA: begin
            vector[R_SNOOP_RESPONSE] = snp_beats == 7'd0
              || (event_code[TAP_RSP_IN] == EV_SNPRESP && in_range[TAP_RSP_IN]
                  && slots[TAP_RSP_IN] == slot && snp_beats < 7'd3);
            vector[R_SNOOP_RESPONDER] = snp_beats != 7'd0 && !snoop_vector[slot][src[k][5:0]];
          end
          EV_COMPACK: begin
            vector[R_COMPACK] = !(pre[k][PH_COMP_SENT] && pre[k][PH_EXP_ACK]);
            vector[R_SOURCE] = src[k] != stored_src[slot];
          end
          EV_WRDATA: begin
            vector[R_SOURCE] = src[k] != stored_src[slot];
            vector[R_WRITE_DATA] = !(pre[k][PH_WRITE] && pre[k][PH_DBID_SENT] && data_left != 2'd0);
          end
          EV_COMP: begin
            vector[R_REPEATED] = pre[k][PH_COMP_SENT];
            vector[R_KIND] = (pre[k][PH_WRITE] && !pre[k][PH_DBID_SENT])
              || (data_left != 2'd0 && !pre[k][PH_WRITE]);
            vector[R_EARLY_COMPLETION] = snp_beats != 7'd0;
            vector[R_TARGET] = tgt[k] != stored_src[slot] || txn[k] != stored_txn[slot];
          end
          EV_COMPDBID: begin
            vector[R_REPEATED] = pre[k][PH_COMP_SENT] || pre[k][PH_DBID_SENT];
            vector[R_KIND] = !pre[k][PH_WRITE];
            vector[R_EARLY_COMPLETION] = snp_beats != 7'd0;
            vector[R_TARGET] = tgt[k] != stored_src[slot] || txn[k] != stored_txn[slot];
          end
          EV_DBID: begin
            vector[R_REPEATED] = pre[k][PH_DBID_SENT];
            vector[R_KIND] = !pre[k][PH_WRITE];
            vector[R_TARGET] = tgt[k] != stored_src[slot] || txn[k] != stored_txn[slot];
          end
          EV_COMPDATA: begin
            vector[R_KIND] = pre[k][PH_WRITE] || data_left == 2'd0;
            vector[R_EARLY_COMPLETION] = snp_beats != 7'd0;
            vector[R_TARGET] = tgt[k] != stored_src[slot] || txn[k] != stored_txn[slot];
          end
          default: begin
          end
        endcase
        vector[R_HAZARD] = hazard[k];
      end
      rules[k] = vector;
    end

    // record fields
    for (int k = 0; k < TAPS; k++) begin
      record_fields = '0;
      record_fields[REC_INDEX_LSB +: TXN_W] = index[k];
      record_fields[REC_OPCODE_LSB +: 7] = opcode[k];
      record_fields[REC_SRC_LSB +: NODE_W] = src[k];
      record_fields[REC_TGT_LSB +: NODE_W] = tgt[k];
      record_fields[REC_TXN_LSB +: TXN_W] = txn[k];
      record_fields[REC_PHASE_LSB +: PHASE_W] = pre[k];
      if (k >= TAP_RSP_IN && in_range[k] && live[k]) begin
        record_fields[REC_STORED_SRC_LSB +: NODE_W] = stored_src[slots[k]];
        record_fields[REC_STORED_TXN_LSB +: TXN_W] = stored_txn[slots[k]];
      end
      fields[k] = record_fields;
    end

    // ordered merge
    for (int step = 0; step < TAPS; step++) begin
      tap = merge_tap(step);
      slot = slots[tap];
      bits = flit[tap];
      if (event_code[tap] != EV_NONE && in_range[tap]) begin
        entry = phase[slot];
        snp_beats = entry[PH_SNP_LSB +: PH_SNP_W];
        data_left = entry[PH_DATA_LSB +: PH_DATA_W];
        if (event_code[tap] == EV_ALLOC) begin
          class_code = request_class(opcode[tap]);
          entry = '0;
          entry[PH_LIVE] = 1'b1;
          entry[PH_WRITE] = class_code == CLASS_WRITE;
          entry[PH_EXP_ACK] = bits[REQ_EXP_ACK_BIT];
          entry[PH_DATA_LSB +: PH_DATA_W] = class_code == CLASS_DATALESS ? 2'd0 : 2'd2;
          stored_line[slot] = bits[REQ_ADDR_LSB + 6 +: LINE_W];
          stored_ns[slot] = bits[REQ_NS_BIT];
          stored_src[slot] = src[tap];
          stored_txn[slot] = txn[tap];
          entry_hash[slot] = line_hash(bits[REQ_ADDR_LSB + 6 +: LINE_W], bits[REQ_NS_BIT]);
        end else if (entry[PH_LIVE]) begin
          case (event_code[tap])
            EV_COMPACK:
              entry[PH_EXP_ACK] = 1'b0;
            EV_SNPRESP:
              entry[PH_SNP_LSB +: PH_SNP_W] = snp_beats > 7'd2 ? snp_beats - 7'd2 : 7'd0;
            EV_SNPDATA:
              entry[PH_SNP_LSB +: PH_SNP_W] = snp_beats != 7'd0 ? snp_beats - 7'd1 : 7'd0;
            EV_WRDATA:
              entry[PH_DATA_LSB +: PH_DATA_W] = data_left != 2'd0 ? data_left - 2'd1 : 2'd0;
            EV_SNOOP: begin
              entry[PH_SNP_LSB +: PH_SNP_W] = snp_beats < SNP_BEATS_TOP - 7'd1 ? snp_beats + 7'd2 : SNP_BEATS_TOP;
              if (pre[tap][PH_SNP_LSB +: PH_SNP_W] == 7'd0)
                snoop_vector[slot] = 64'd1 << tgt[tap][5:0];
              else
                snoop_vector[slot][tgt[tap][5:0]] = 1'b1;
            end
            EV_COMP:
              entry[PH_COMP_SENT] = 1'b1;
            EV_COMPDBID: begin
              entry[PH_COMP_SENT] = 1'b1;
              entry[PH_DBID_SENT] = 1'b1;
            end
            EV_DBID:
              entry[PH_DBID_SENT] = 1'b1;
            EV_COMPDATA: begin
              entry[PH_COMP_SENT] = 1'b1;
              entry[PH_DATA_LSB +: PH_DATA_W] = data_left != 2'd0 ? data_left - 2'd1 : 2'd0;
            end
            default: begin
            end
          endcase
        end
        phase[slot] = entry;
      end
    end

    // retire
    for (int k = 0; k < TAPS; k++) begin
      if (event_code[k] != EV_NONE && in_range[k]) begin
        entry = phase[slots[k]];
        if (entry[PH_LIVE] && entry[PH_COMP_SENT] && !entry[PH_EXP_ACK]
            && entry[PH_SNP_LSB +: PH_SNP_W] == '0 && entry[PH_DATA_LSB +: PH_DATA_W] == '0)
          phase[slots[k]] = '0;
      end
    end
  endtask

  // PIPELINE DELAY LINE
  typedef struct packed {
    logic [TAPS-1:0]             valid;
    logic [TAPS-1:0][RULES-1:0]  rules;
    logic [TAPS-1:0][REC_W-1:0]  fields;
    logic [1:0]                  unchecked;
  } tap_result_t;

  tap_result_t result_dec;              // cycle t+1
  tap_result_t result_look;             // cycle t+2
  tap_result_t result_rule;             // cycle t+3

  logic                        record_valid;        // cycle t+4
  logic [REC_W-1:0]            record;
  logic [TAPS-1:0][RULES-1:0]  record_rules;

  // COUNTERS AND STATUS
  logic [31:0] flit_count [0:TAPS-1];
  logic [31:0] violation_count [0:RULES-1];
  logic [31:0] drop_count;
  logic [31:0] unchecked_count;
  logic        overflow;

  // LOG AND OUTPUT STAGE
  logic [REC_W-1:0] log_memory [0:LOG_DEPTH-1];
  logic [5:0]       log_head;
  logic [5:0]       log_tail;
  logic [6:0]       log_count;
  logic [6:0]       log_count_last;     // count in the cycle before
  logic             pop_last;           // a record left the log at the last edge
  logic             out_valid;
  logic             out_beat;
  logic [REC_W-1:0] out_record;

  // REGISTER HANDSHAKE
  logic        request;                 // cfg_clk
  logic        ack_meta;
  logic        ack_seen;
  logic        waiting;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        request_meta;            // hn_clk
  logic        request_seen;
  logic        ack;
  logic [31:0] snapshot;
  logic        status_clear;

  function automatic logic is_hn_register(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    is_hn_register = word == W_STATUS || word == W_LOG_DROPS || word == W_UNCHECKED
      || (word >= W_FLITS && word < W_FLITS_END)
      || (word >= W_VIOLATIONS && word < W_VIOLATIONS_END);
  endfunction

  function automatic logic [31:0] hn_register_value(input logic [11:0] addr);
    logic [9:0] word;
    logic [9:0] offset;
    word = addr[11:2];
    hn_register_value = '0;
    if (word == W_STATUS)
      hn_register_value = {22'd0, out_valid, overflow, 1'b0, log_count};
    else if (word == W_LOG_DROPS)
      hn_register_value = drop_count;
    else if (word == W_UNCHECKED)
      hn_register_value = unchecked_count;
    else if (word >= W_FLITS && word < W_FLITS_END) begin
      offset = word - W_FLITS;
      hn_register_value = flit_count[offset[2:0]];
    end else if (word >= W_VIOLATIONS && word < W_VIOLATIONS_END) begin
      offset = word - W_VIOLATIONS;
      hn_register_value = violation_count[offset[3:0]];
    end
  endfunction

  assign status_clear = !hn_handshake_reset && request_seen && !ack && access_write
    && access_addr[11:2] == W_STATUS && access_wdata[8];

  // HN_CLK END OF THE HANDSHAKE
  always @(posedge hn_clk) begin
    if (hn_handshake_reset) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_meta <= request;
      request_seen <= request_meta;
      if (request_seen && !ack) begin
        snapshot <= hn_register_value(access_addr);
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // HN_CLK DOMAIN
  always @(posedge hn_clk) begin : hn_domain
    tap_result_t            tap_result;
    logic [TAPS-1:0][FLIT_W-1:0] flits;
    logic [TAPS-1:0]             dec_valid;
    logic [TAPS-1:0][RULES-1:0]  rule_rows;
    logic [TAPS-1:0][REC_W-1:0]  field_rows;
    logic [TAPS-1:0][RULES-1:0]  masked;
    logic [RULES-1:0]            tap_rules;
    logic [TAPS-1:0]        violating;
    logic [2:0]             recorded_tap;
    logic [3:0]             hits;
    logic                   out_free;
    logic                   head_readable;
    logic                   pop;
    logic                   bypass;
    logic                   push;
    logic                   drop;
    logic                   next_out_valid;
    logic [6:0]             next_log_count;
    logic                   next_overflow;

    if (hn_reset) begin
      for (int j = 0; j < ENTRIES; j++) begin
        phase[j] = '0;
        entry_hash[j] = '0;
      end
      result_dec <= '0;
      result_look <= '0;
      result_rule <= '0;
      record_valid <= 1'b0;
      record <= '0;
      record_rules <= '0;
      for (int k = 0; k < TAPS; k++)
        flit_count[k] <= '0;
      for (int r = 0; r < RULES; r++)
        violation_count[r] <= '0;
      drop_count <= '0;
      unchecked_count <= '0;
      overflow <= 1'b0;
      log_head <= '0;
      log_tail <= '0;
      log_count <= '0;
      log_count_last <= '0;
      pop_last <= 1'b0;
      out_valid <= 1'b0;
      out_beat <= 1'b0;
      out_record <= '0;
      irq <= 1'b0;
    end else begin
      // tap cycle t
      flits = '0;
      flits[TAP_REQ_IN][REQ_W-1:0] = tap_req_in_flit;
      flits[TAP_SNP_OUT][SNP_W-1:0] = tap_snp_out_flit;
      flits[TAP_RSP_IN][RSP_W-1:0] = tap_rsp_in_flit;
      flits[TAP_RSP_OUT][RSP_W-1:0] = tap_rsp_out_flit;
      flits[TAP_DAT_IN][DAT_W-1:0] = tap_dat_in_flit;
      flits[TAP_DAT_OUT][DAT_W-1:0] = tap_dat_out_flit;
      tap_result.valid = {tap_dat_out_valid, tap_dat_in_valid, tap_rsp_out_valid,
                          tap_rsp_in_valid, tap_snp_out_valid, tap_req_in_valid};
      apply_tap_cycle(tap_result.valid, flits, tap_result.rules, tap_result.fields, tap_result.unchecked);
      result_dec <= tap_result;
      result_look <= result_dec;
      result_rule <= result_look;

      // flit counters, end of t+1
      dec_valid = result_dec.valid;
      for (int k = 0; k < TAPS; k++)
        if (dec_valid[k])
          flit_count[k] <= flit_count[k] + 32'd1;

      // unchecked counter and record select, end of t+3
      unchecked_count <= unchecked_count + {30'd0, result_rule.unchecked};
      rule_rows = result_rule.rules;
      field_rows = result_rule.fields;
      violating = '0;
      recorded_tap = 3'd0;
      for (int k = 0; k < TAPS; k++) begin
        masked[k] = rule_rows[k] & rule_enable_hn;
        violating[k] = masked[k] != '0;
      end
      for (int k = TAPS - 1; k >= 0; k--)
        if (violating[k])
          recorded_tap = k[2:0];
      record_valid <= violating != '0;
      record_rules <= masked;
      record <= field_rows[recorded_tap]
        | {{(REC_W-RULES){1'b0}}, masked[recorded_tap]}
        | ({{(REC_W-3){1'b0}}, recorded_tap} << REC_TAP_LSB)
        | ({{(REC_W-TAPS){1'b0}}, violating} << REC_TAPS_LSB);

      // violation counters, end of t+4
      for (int r = 0; r < RULES; r++) begin
        hits = '0;
        for (int k = 0; k < TAPS; k++) begin
          tap_rules = record_rules[k];
          hits = hits + {3'd0, tap_rules[r]};
        end
        violation_count[r] <= violation_count[r] + {28'd0, hits};
      end

      // log and output stage
      out_free = !out_valid || (out_beat && ras_ready);
      head_readable = log_count_last != '0 && !pop_last;
      pop = out_free && head_readable;
      bypass = out_free && log_count == '0 && record_valid;
      push = record_valid && !bypass && log_count < LOG_FULL;
      drop = record_valid && !bypass && log_count == LOG_FULL;

      next_out_valid = out_valid;
      if (pop) begin
        next_out_valid = 1'b1;
        out_beat <= 1'b0;
        out_record <= log_memory[log_head];
        log_head <= log_head + 6'd1;
      end else if (bypass) begin
        next_out_valid = 1'b1;
        out_beat <= 1'b0;
        out_record <= record;
      end else if (out_free) begin
        next_out_valid = 1'b0;
        out_beat <= 1'b0;
      end else if (!out_beat && ras_ready) begin
        out_beat <= 1'b1;
      end
      out_valid <= next_out_valid;

      if (push) begin
        log_memory[log_tail] <= record;
        log_tail <= log_tail + 6'd1;
      end
      next_log_count = log_count - {6'd0, pop} + {6'd0, push};
      log_count <= next_log_count;
      log_count_last <= log_count;
      pop_last <= pop;

      if (drop)
        drop_count <= drop_count + 32'd1;

      // a drop at the same edge as a clear leaves the status set
      next_overflow = (overflow && !status_clear) || drop;
      overflow <= next_overflow;

      // interrupt
      irq <= irq_enable_hn && (next_out_valid || next_log_count != '0 || next_overflow);
    end
  end

  // STREAM OUTPUTS
  assign ras_valid = out_valid;
  assign ras_last = out_valid && out_beat;
  assign ras_data = !out_valid ? 64'd0 : out_beat ? out_record[127:64] : out_record[63:0];

  // CFG_CLK DOMAIN
  logic        write_pending;
  logic [11:0] write_addr;
  logic [31:0] hrdata;
  logic        hreadyout;

  function automatic logic [31:0] cfg_register_value(
    input logic [11:0]      addr,
    input logic [RULES-1:0] rule_value,
    input logic             irq_value
  );
    case (addr[11:2])
      A_ID[11:2]:          cfg_register_value = {ID_REVISION, 8'd14, 8'd6, ENTRIES_BYTE};
      A_RULE_ENABLE[11:2]: cfg_register_value = {{(32-RULES){1'b0}}, rule_value};
      A_IRQ_ENABLE[11:2]:  cfg_register_value = {31'd0, irq_value};
      default:             cfg_register_value = '0;
    endcase
  endfunction

  always @(posedge cfg_clk) begin : cfg_domain
    logic                   address_phase;
    logic [RULES-1:0]       next_rule_enable;
    logic                   next_irq_enable;

    if (cfg_reset) begin
      rule_enable <= {RULES{1'b1}};
      irq_enable <= 1'b0;
      hrdata <= '0;
      hreadyout <= 1'b1;
      waiting <= 1'b0;
      write_pending <= 1'b0;
      request <= 1'b0;
      ack_meta <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

      // write data phase of a cfg_clk register
      next_rule_enable = rule_enable;
      next_irq_enable = irq_enable;
      if (write_pending && ahb_hready) begin
        if (write_addr[11:2] == A_RULE_ENABLE[11:2])
          next_rule_enable = ahb_hwdata[RULES-1:0];
        if (write_addr[11:2] == A_IRQ_ENABLE[11:2])
          next_irq_enable = ahb_hwdata[0];
        write_pending <= 1'b0;
      end
      rule_enable <= next_rule_enable;
      irq_enable <= next_irq_enable;

      // wait states of an hn_clk register
      if (hn_reset_seen) begin
        request <= 1'b0;
        ack_meta <= 1'b0;
        ack_seen <= 1'b0;
        if (waiting) begin
          waiting <= 1'b0;
          hreadyout <= 1'b1;
          if (!access_write)
            hrdata <= '0;
        end
      end else begin
        ack_meta <= ack;
        ack_seen <= ack_meta;
        if (waiting && request && ack_seen) begin
          waiting <= 1'b0;
          hreadyout <= 1'b1;
          request <= 1'b0;
          if (!access_write)
            hrdata <= snapshot;
        end else if (waiting && !request && !ack_seen) begin
          request <= 1'b1;
          access_wdata <= ahb_hwdata;
        end
      end

      // address phase
      if (address_phase) begin
        if (is_hn_register(ahb_haddr)) begin
          if (hn_reset_seen) begin
            if (!ahb_hwrite)
              hrdata <= '0;
          end else begin
            waiting <= 1'b1;
            hreadyout <= 1'b0;
            access_addr <= ahb_haddr;
            access_write <= ahb_hwrite;
          end
        end else if (ahb_hwrite) begin
          write_pending <= 1'b1;
          write_addr <= ahb_haddr;
        end else begin
          hrdata <= cfg_register_value(ahb_haddr, next_rule_enable, next_irq_enable);
        end
      end
    end
  end

  assign ahb_hrdata = hrdata;
  assign ahb_hreadyout = hreadyout;

endmodule
