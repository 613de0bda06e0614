package txc_tb_pkg;
  import txc_pkg::*;

  // NODES
  localparam logic [6:0] HN_NODE = 7'h40;
  localparam logic [6:0] RN_A = 7'h05;
  localparam logic [6:0] RN_B = 7'h12;
  localparam logic [6:0] RN_C = 7'h23;
  localparam logic [6:0] RN_D = 7'h31;
  localparam logic [6:0] RN_E = 7'h4A;
  localparam logic [6:0] RN_F = 7'h01;
  localparam logic [6:0] RN_G = 7'h09;

  // REQ IN OPCODES
  localparam logic [6:0] OP_READ_SHARED = 7'h01;
  localparam logic [6:0] OP_READ_CLEAN = 7'h02;
  localparam logic [6:0] OP_READ_NO_SNP = 7'h04;
  localparam logic [6:0] OP_READ_UNIQUE = 7'h07;
  localparam logic [6:0] OP_CLEAN_SHARED = 7'h08;
  localparam logic [6:0] OP_CLEAN_UNIQUE = 7'h0B;
  localparam logic [6:0] OP_WRITE_UNIQUE_FULL = 7'h19;
  localparam logic [6:0] OP_WRITE_BACK_FULL = 7'h1B;
  localparam logic [6:0] OP_WRITE_NO_SNP_FULL = 7'h1D;

  // RESPONSE AND DATA OPCODES
  localparam logic [4:0] OP_SNP_SHARED = 5'h01;
  localparam logic [4:0] OP_SNP_UNIQUE = 5'h07;
  localparam logic [4:0] OP_SNP_RESP = 5'h01;
  localparam logic [4:0] OP_COMP_ACK = 5'h02;
  localparam logic [4:0] OP_RETRY_ACK = 5'h03;
  localparam logic [4:0] OP_COMP = 5'h04;
  localparam logic [4:0] OP_COMP_DBID_RESP = 5'h05;
  localparam logic [4:0] OP_DBID_RESP = 5'h06;
  localparam logic [3:0] OP_SNP_RESP_DATA = 4'h1;
  localparam logic [3:0] OP_COPY_BACK_WR_DATA = 4'h2;
  localparam logic [3:0] OP_NON_COPY_BACK_WR_DATA = 4'h3;
  localparam logic [3:0] OP_COMP_DATA = 4'h4;
  localparam logic [3:0] OP_SNP_RESP_DATA_PTL = 4'h5;

  typedef logic [127:0] flit_t;
  typedef logic [127:0] record_t;

  // FLIT BUILDERS
  // Reserved and don't-care bits come from filler so that a design which
  // reads them is caught by the model comparison.

  function automatic flit_t req_flit(input logic [11:0] entry, input logic [6:0] opcode,
                                     input logic [6:0] src, input logic [11:0] txn,
                                     input logic [41:0] line, input logic ns,
                                     input logic exp_ack, input flit_t filler);
    /* verilator no_inline_task */
    flit_t flit;
    flit = filler;
    flit[10:4] = HN_NODE;
    flit[17:11] = src;
    flit[29:18] = txn;
    flit[41:30] = entry;
    flit[48:42] = opcode;
    flit[51:49] = 3'd6;
    flit[99:58] = line;
    flit[100] = ns;
    flit[108] = exp_ack;
    return flit;
  endfunction

  function automatic flit_t snp_flit(input logic [11:0] entry, input logic [4:0] opcode,
                                     input logic [6:0] target, input logic [41:0] line,
                                     input logic ns, input flit_t filler);
    /* verilator no_inline_task */
    flit_t flit;
    flit = filler;
    flit[127:96] = '0;
    flit[10:4] = target;
    flit[17:11] = HN_NODE;
    flit[29:18] = entry;
    flit[34:30] = opcode;
    flit[79:38] = line;
    flit[80] = ns;
    return flit;
  endfunction

  function automatic flit_t rsp_flit(input logic [4:0] opcode, input logic [11:0] txn,
                                     input logic [11:0] dbid, input logic [6:0] src,
                                     input logic [6:0] tgt, input flit_t filler);
    /* verilator no_inline_task */
    flit_t flit;
    flit = filler;
    flit[127:64] = '0;
    flit[10:4] = tgt;
    flit[17:11] = src;
    flit[29:18] = txn;
    flit[34:30] = opcode;
    flit[51:40] = dbid;
    return flit;
  endfunction

  function automatic flit_t dat_flit(input logic [3:0] opcode, input logic [11:0] txn,
                                     input logic [11:0] dbid, input logic [6:0] src,
                                     input logic [6:0] tgt, input logic [1:0] data_id,
                                     input flit_t filler);
    /* verilator no_inline_task */
    flit_t flit;
    flit = filler;
    flit[127:80] = '0;
    flit[10:4] = tgt;
    flit[17:11] = src;
    flit[29:18] = txn;
    flit[33:30] = opcode;
    flit[40:39] = data_id;
    flit[52:41] = dbid;
    return flit;
  endfunction

  // FLIT FIELDS
  function automatic logic [11:0] index_of(input int tap, input flit_t flit);
    /* verilator no_inline_task */
    case (tap)
      TAP_REQ_IN: return flit[41:30];
      TAP_RSP_OUT: return flit[51:40];
      TAP_DAT_OUT: return flit[52:41];
      default: return flit[29:18];
    endcase
  endfunction

  function automatic logic [6:0] opcode_of(input int tap, input flit_t flit);
    /* verilator no_inline_task */
    case (tap)
      TAP_REQ_IN: return flit[48:42];
      TAP_DAT_IN, TAP_DAT_OUT: return {3'd0, flit[33:30]};
      default: return {2'd0, flit[34:30]};
    endcase
  endfunction

  function automatic logic [13:0] phase_of(input bit live, input bit write, input bit exp_ack,
                                           input bit comp_sent, input bit dbid_sent,
                                           input int snp_beats, input int data_left);
    /* verilator no_inline_task */
    logic [13:0] phase;
    phase = '0;
    phase[PH_LIVE] = live;
    phase[PH_WRITE] = write;
    phase[PH_EXP_ACK] = exp_ack;
    phase[PH_COMP_SENT] = comp_sent;
    phase[PH_DBID_SENT] = dbid_sent;
    phase[PH_SNP_LSB +: PH_SNP_W] = snp_beats[PH_SNP_W-1:0];
    phase[PH_DATA_LSB +: PH_DATA_W] = data_left[PH_DATA_W-1:0];
    return phase;
  endfunction

  // RECORDS
  function automatic record_t make_record(input int tap, input flit_t flit, input logic [13:0] rules,
                                          input logic [5:0] taps, input logic [13:0] phase,
                                          input logic [6:0] stored_src, input logic [11:0] stored_txn);
    /* verilator no_inline_task */
    record_t record;
    record = '0;
    record[REC_RULES_LSB +: RULES] = rules;
    record[REC_TAP_LSB +: 3] = 3'(tap);
    record[REC_TAPS_LSB +: TAPS] = taps;
    record[REC_INDEX_LSB +: TXN_W] = index_of(tap, flit);
    record[REC_OPCODE_LSB +: 7] = opcode_of(tap, flit);
    record[REC_SRC_LSB +: NODE_W] = flit[17:11];
    record[REC_TGT_LSB +: NODE_W] = flit[10:4];
    record[REC_TXN_LSB +: TXN_W] = flit[29:18];
    record[REC_PHASE_LSB +: PHASE_W] = phase;
    record[REC_STORED_SRC_LSB +: NODE_W] = stored_src;
    record[REC_STORED_TXN_LSB +: TXN_W] = stored_txn;
    return record;
  endfunction

  function automatic string record_text(input record_t record);
    /* verilator no_inline_task */
    return $sformatf("rules=%04h tap=%0d taps=%02h index=%0d opcode=%02h src=%02h tgt=%02h txn=%03h phase=%04h stored_src=%02h stored_txn=%03h rest=%h",
                     record[13:0], record[18:16], record[29:24], record[43:32], record[50:44],
                     record[70:64], record[77:71], record[89:78], record[103:90], record[110:104],
                     record[122:111],
                     {record[127:123], record[63:51], record[31:30], record[23:19], record[15:14]});
  endfunction

  // LINE HASH
  function automatic logic [13:0] hash_of(input logic [41:0] line, input logic ns);
    /* verilator no_inline_task */
    return line[13:0] ^ line[27:14] ^ line[41:28] ^ {ns, 13'd0};
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] rand32(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int rand_below(inout logic [63:0] state, input int bound);
    /* verilator no_inline_task */
    return int'(rand32(state) % 32'(bound));
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    /* verilator no_inline_task */
    return rand_below(state, 100) < percent;
  endfunction

  function automatic flit_t rand_flit(inout logic [63:0] state);
    /* verilator no_inline_task */
    return {rand32(state), rand32(state), rand32(state), rand32(state)};
  endfunction

  // FIELD HELPERS
  function automatic logic [13:0] rule_bit(input int rule);
    /* verilator no_inline_task */
    return 14'(1) << rule;
  endfunction

  function automatic logic [5:0] tap_bit(input int tap);
    /* verilator no_inline_task */
    return 6'(1) << tap;
  endfunction

  function automatic flit_t with_opcode(input int tap, input flit_t flit, input logic [6:0] opcode);
    /* verilator no_inline_task */
    flit_t result;
    result = flit;
    case (tap)
      TAP_REQ_IN: result[48:42] = opcode;
      TAP_DAT_IN, TAP_DAT_OUT: result[33:30] = opcode[3:0];
      default: result[34:30] = opcode[4:0];
    endcase
    return result;
  endfunction

  function automatic flit_t with_index(input int tap, input flit_t flit, input logic [11:0] index);
    /* verilator no_inline_task */
    flit_t result;
    result = flit;
    case (tap)
      TAP_REQ_IN: result[41:30] = index;
      TAP_RSP_OUT: result[51:40] = index;
      TAP_DAT_OUT: result[52:41] = index;
      default: result[29:18] = index;
    endcase
    return result;
  endfunction

  localparam logic [41:0] LINE_BASE = 42'h2A5_C3E1_C000;

  // Lines a few apart in their low bits have distinct hashes.
  function automatic logic [41:0] line_of(input int number);
    /* verilator no_inline_task */
    return LINE_BASE + 42'(number);
  endfunction

endpackage
