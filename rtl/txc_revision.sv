// Revision number of the ID register, held in tie cells.
module txc_revision #(
  parameter logic [7:0] REVISION = 8'd0
) (
  output logic [7:0] revision
);

  // Every bit has a tie of each kind, and the parameter picks the one that drives it. Both are
  // kept, with the unused output left without load, so that a metal-only change can set the bit by
  // moving its load to the other cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
