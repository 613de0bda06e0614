// Boundary registers and decoder of the inbound DAT tap.
module txc_tap_dat_in
  import txc_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_DEFAULT
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tap_valid,
  input  logic [DAT_W-1:0]   tap_flit,

  // DEC
  output logic               dec_seen,
  output logic               dec_valid,        // SNPDATA or WRDATA on an in-range entry
  output logic               dec_range_error,
  output event_t             dec_code,
  output logic [6:0]         dec_entry,
  output logic [TXN_W-1:0]   dec_index,
  output logic [6:0]         dec_opcode,
  output logic [NODE_W-1:0]  dec_src,
  output logic [NODE_W-1:0]  dec_tgt,
  output logic [TXN_W-1:0]   dec_txn
);

  // BOUNDARY REGISTERS
  logic               valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DAT_W-1:0]   flit_q;              // qos, resp, data_id, dbid, ccid and reserved bits are not checked
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= tap_valid;
  end

  always_ff @(posedge clk) begin
    flit_q <= tap_flit;
  end

  // FIELDS
  assign dec_src = flit_q[F_SRC_LSB +: NODE_W];
  assign dec_tgt = flit_q[F_TGT_LSB +: NODE_W];
  assign dec_txn = flit_q[F_TXN_LSB +: TXN_W];
  assign dec_index = dec_txn;
  assign dec_entry = dec_index[6:0];
  assign dec_opcode = {3'b000, flit_q[DAT_OPCODE_LSB +: DAT_OPCODE_W]};

  // EVENT
  logic known;
  logic in_range;

  always_comb begin
    case (dec_opcode)
      7'h01, 7'h05: dec_code = EV_SNPDATA;
      7'h02, 7'h03: dec_code = EV_WRDATA;
      default:      dec_code = EV_NONE;
    endcase
  end

  assign known = dec_code != EV_NONE;
  assign in_range = dec_index < TXN_W'(ENTRIES);
  assign dec_seen = valid_q;
  assign dec_valid = valid_q & known & in_range;
  assign dec_range_error = valid_q & known & ~in_range;

endmodule
