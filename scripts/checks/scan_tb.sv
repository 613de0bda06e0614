// Shifts a pseudo-random pattern through every scan chain of the gate netlist.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  // CLOCKS AND SCAN PORTS
  logic              hn_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets stay released, so only scan_en opens the clock gates.
  gaillac_txc dut (
    .hn_clk            (hn_clk),
    .hn_rst_n          (1'b1),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tap_req_in_valid  (1'b0),
    .tap_req_in_flit   (128'b0),
    .tap_snp_out_valid (1'b0),
    .tap_snp_out_flit  (96'b0),
    .tap_rsp_in_valid  (1'b0),
    .tap_rsp_in_flit   (64'b0),
    .tap_rsp_out_valid (1'b0),
    .tap_rsp_out_flit  (64'b0),
    .tap_dat_in_valid  (1'b0),
    .tap_dat_in_flit   (80'b0),
    .tap_dat_out_valid (1'b0),
    .tap_dat_out_flit  (80'b0),
    .ras_valid         (),
    .ras_ready         (1'b0),
    .ras_last          (),
    .ras_data          (),
    .irq               (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'b0),
    .ahb_htrans        (2'b0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b0),
    .ahb_hburst        (3'b0),
    .ahb_hprot         (4'b0),
    .ahb_hwdata        (32'b0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         ()
  );

  // SETTINGS
  int                length [CHAINS];
  int                invert [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                unknown [CHAINS];
  int                first [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int                bits;
  int                setting;
  int                cycles;
  logic [31:0]       state;
  logic              expected;

  initial begin
    if (!$value$plusargs("bits=%d", bits)) $fatal(1, "no +bits");
    if (!$value$plusargs("seed=%d", state)) $fatal(1, "no +seed");
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), setting)) $fatal(1, "no +length%0d", chain);
      length[chain] = setting;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), setting)) $fatal(1, "no +invert%0d", chain);
      invert[chain] = setting;
      if (length[chain] + bits > cycles) cycles = length[chain] + bits;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    if (state == 0) state = 1;

    // SHIFT
    // The bit sent before edge c leaves the chain before edge c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + bits) begin
          expected = sent[cycle - length[chain]][chain] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknown[chain]++;
            else mismatches[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[cycle][chain] = state[0];
      end
      scan_in = sent[cycle];

      #5;
      hn_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      hn_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d unknown %0d first %0d",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end
endmodule
