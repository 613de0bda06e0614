`timescale 1ns/1ps
module txc_cdc_tb;
  import txc_pkg::*;

  // CLOCKS
  localparam real HN_FIRST = 0.556;
  localparam real HN_PERIOD = 1.112;
  localparam real CFG_FIRST = 1.371;
  localparam real CFG_PERIOD = 4.0;

  logic hn_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(HN_PERIOD / 2.0) hn_clk = ~hn_clk;

  initial begin
    #(CFG_FIRST);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // SETTINGS
  localparam real WINDOW = 0.3;          // extra arrival time at the late flop
  localparam real INPUT_HOLD = 1.0;      // AHB inputs change this long after the edge
  localparam real RESET_LENGTH = 12.0;
  localparam int WAIT_LIMIT = 20;
  localparam int SEEN_EDGES = 2;         // hn_rst_n assertion through the two flops after its synchronizer
  localparam logic [31:0] ID_VALUE = {ID_REVISION, 8'd14, 8'd6, 8'(ENTRIES_DEFAULT)};
  localparam logic [31:0] STATUS_THREE = 32'h0000_0202;
  localparam logic [31:0] STATUS_FULL = 32'h0000_0340;
  localparam logic [31:0] STATUS_CLEARED = 32'h0000_0240;

  // PORTS
  logic                   hn_rst_n;
  logic                   cfg_rst_n;
  logic                   tap_rsp_in_valid;
  logic [RSP_W-1:0]       tap_rsp_in_flit;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [31:0]            ahb_hwdata;
  logic                   ras_valid;
  logic                   ras_last;
  logic [63:0]            ras_data;
  logic                   irq;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The record stream is held off, so the log fills and STATUS has a value
  // of its own until hn_rst_n clears it.
  gaillac_txc dut (
    .hn_clk            (hn_clk),
    .hn_rst_n          (hn_rst_n),
    .tap_req_in_valid  (1'b0),
    .tap_req_in_flit   ('0),
    .tap_snp_out_valid (1'b0),
    .tap_snp_out_flit  ('0),
    .tap_rsp_in_valid  (tap_rsp_in_valid),
    .tap_rsp_in_flit   (tap_rsp_in_flit),
    .tap_rsp_out_valid (1'b0),
    .tap_rsp_out_flit  ('0),
    .tap_dat_in_valid  (1'b0),
    .tap_dat_in_flit   ('0),
    .tap_dat_out_valid (1'b0),
    .tap_dat_out_flit  ('0),
    .ras_valid         (ras_valid),
    .ras_ready         (1'b0),
    .ras_last          (ras_last),
    .ras_data          (ras_data),
    .irq               (irq),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd3),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // RESULTS
  bit checking = 1'b0;
  bit trial_failed;
  int trials = 0;
  int failed_trials = 0;
  int window_faults = 0;
  int handshake_faults = 0;
  int printed [3] = '{0, 0, 0};

  // Only the first few faults of each kind are printed.
  typedef enum {FAULT_TRIAL, FAULT_WINDOW, FAULT_HANDSHAKE} fault_kind_t;

  task automatic note_fault(input fault_kind_t kind, input string text);
    if (printed[kind] < (kind == FAULT_TRIAL ? 12 : 3))
      $display("  %0.3f ns: %s", $realtime, text);
    printed[kind]++;
  endtask

  // EDGE TIMES
  function automatic int cfg_edge_number(input real time_ns);
    return $rtoi((time_ns - CFG_FIRST) / CFG_PERIOD + 0.5);
  endfunction

  function automatic real cfg_edge_after(input real time_ns);
    return CFG_FIRST + CFG_PERIOD * ($floor((time_ns - CFG_FIRST) / CFG_PERIOD) + 1.0);
  endfunction

  function automatic real hn_edge_after(input real time_ns);
    return HN_FIRST + HN_PERIOD * ($floor((time_ns - HN_FIRST) / HN_PERIOD) + 1.0);
  endfunction

  // LATE ARRIVAL MODEL
  // Zero-delay simulation gives every flop the same value of a signal that
  // changes asynchronously. Where the signal changed within WINDOW before an
  // edge of the clock that reads it, the late flop is given what it would
  // have taken from the old value, so both outcomes of a real race are shown.
  typedef enum {LATE_NONE, LATE_READY, LATE_WAIT, LATE_ACKNOWLEDGE} late_flop_t;

  late_flop_t late_flop = LATE_NONE;

  real  hn_active_change = -1.0e9;
  logic hn_active_last;
  logic hn_active_before;
  real  cfg_active_change = -1.0e9;
  logic cfg_active_last;
  logic cfg_active_before;
  logic active_at_edge [256];         // by cfg_clk edge number, modulo 256

  always @(dut.u_ahb_regs.hn_active) begin
    hn_active_before = hn_active_last;
    hn_active_last = dut.u_ahb_regs.hn_active;
    hn_active_change = $realtime;
  end

  always @(dut.u_cdc.cfg_active_hn) begin
    cfg_active_before = cfg_active_last;
    cfg_active_last = dut.u_cdc.cfg_active_hn;
    cfg_active_change = $realtime;
  end

  // Next {access_wait, ahb_hreadyout} from the transfer state's inputs
  function automatic logic [1:0] transfer_next(input logic hn_active);
    logic access_wait;
    logic ready;
    access_wait = dut.u_ahb_regs.access_wait;
    ready = dut.u_ahb_regs.ahb_hreadyout;
    if (!dut.u_ahb_regs.rst_n)
      return 2'b01;
    if (access_wait) begin
      if (!hn_active || dut.u_ahb_regs.access_done)
        return 2'b01;
    end else if (dut.u_ahb_regs.address_phase && dut.u_ahb_regs.select_hn && hn_active) begin
      return 2'b10;
    end
    return {access_wait, ready};
  endfunction

  always @(posedge cfg_clk) begin : cfg_edge_monitor
    bit         late_arrival;
    logic [1:0] late_state;
    active_at_edge[cfg_edge_number($realtime) % 256] = dut.u_ahb_regs.hn_active;
    late_arrival = $realtime - hn_active_change < WINDOW;

    // Sampled before the edge's updates and deposited 1 ps after them
    late_state = transfer_next(hn_active_before);
    if (checking && late_arrival) begin
      window_faults++;
      note_fault(FAULT_WINDOW, $sformatf("hn_active changed %0.0f ps before a cfg_clk edge",
                           ($realtime - hn_active_change) * 1000.0));
    end
    if (late_arrival && (late_flop == LATE_READY || late_flop == LATE_WAIT)) begin
      #0.001;
      if (late_flop == LATE_READY) begin
        force dut.u_ahb_regs.ahb_hreadyout = late_state[0];
        release dut.u_ahb_regs.ahb_hreadyout;
      end else begin
        force dut.u_ahb_regs.access_wait = late_state[1];
        release dut.u_ahb_regs.access_wait;
      end
    end
  end

  // The acknowledge rises exactly at the edges where the snapshot is loaded
  // and the overflow clear taken.
  always @(posedge hn_clk) begin : hn_edge_monitor
    bit   late_arrival;
    logic load;
    logic acknowledge;
    logic late_acknowledge;
    load = dut.u_cdc.load;
    acknowledge = dut.u_cdc.acknowledge;
    late_arrival = $realtime - cfg_active_change < WINDOW;
    late_acknowledge = dut.u_cdc.hn_rst_sync_n && cfg_active_before ? dut.u_cdc.request_hn : 1'b0;
    if (checking && late_arrival) begin
      window_faults++;
      note_fault(FAULT_WINDOW, $sformatf("cfg_active_hn changed %0.0f ps before an hn_clk edge",
                           ($realtime - cfg_active_change) * 1000.0));
    end
    #0.001;
    if (late_arrival && late_flop == LATE_ACKNOWLEDGE) begin
      force dut.u_cdc.acknowledge = late_acknowledge;
      release dut.u_cdc.acknowledge;
    end
    if (checking && (dut.u_cdc.acknowledge && !acknowledge) !== load) begin
      handshake_faults++;
      note_fault(FAULT_HANDSHAKE, load ? "snapshot loaded without a rise of the acknowledge"
                                       : "acknowledge rose without a snapshot load");
    end
  end

  // TAP STIMULUS
  // Each CompAck on entry 7, never allocated, raises rule 2 and leaves a record.
  task automatic send_violations(input int count);
    repeat (count) begin
      @(negedge hn_clk);
      tap_rsp_in_valid = 1'b1;
      tap_rsp_in_flit = '0;
      tap_rsp_in_flit[F_TXN_LSB +: TXN_W] = 12'd7;
      tap_rsp_in_flit[RSP_OPCODE_LSB +: RSP_OPCODE_W] = 5'h02;
    end
    @(negedge hn_clk);
    tap_rsp_in_valid = 1'b0;
    repeat (8)
      @(negedge hn_clk);
  endtask

  // AHB-LITE MASTER
  task automatic next_cycle();
    @(posedge cfg_clk);
    #(INPUT_HOLD);
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic drive_address(input logic [11:0] address, input logic write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
  endtask

  task automatic wait_ready(output bit stalled);
    int edges;
    edges = 0;
    @(posedge cfg_clk);
    while (ahb_hreadyout !== 1'b1 && edges < WAIT_LIMIT) begin
      edges++;
      @(posedge cfg_clk);
    end
    stalled = ahb_hreadyout !== 1'b1;
  endtask

  // Two transfers back to back, the second address phase held through the
  // first data phase. Called one input hold after an edge.
  task automatic ahb_pair(
    input  logic [11:0] first_address,
    input  logic        first_write,
    input  logic [31:0] write_data,
    input  logic [11:0] second_address,
    output logic [31:0] first_data,
    output logic [31:0] second_data,
    output real         first_end,
    output bit          stalled
  );
    drive_address(first_address, first_write);
    wait_ready(stalled);
    #(INPUT_HOLD);
    drive_address(second_address, 1'b0);
    ahb_hwdata = write_data;
    if (!stalled)
      wait_ready(stalled);
    first_end = $realtime;
    first_data = ahb_hrdata;
    #(INPUT_HOLD);
    drive_idle();
    if (!stalled)
      wait_ready(stalled);
    second_data = ahb_hrdata;
  endtask

  task automatic fail(input string trial, input string text);
    if (!trial_failed)
      note_fault(FAULT_TRIAL, {trial, ": ", text});
    trial_failed = 1'b1;
  endtask

  task automatic reference_read(input string trial, input logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] identity;
    real         first_end;
    bit          stalled;
    next_cycle();
    ahb_pair(A_STATUS, 1'b0, '0, A_ID, status, identity, first_end, stalled);
    if (stalled || status !== expected || identity !== ID_VALUE)
      fail(trial, $sformatf("read without reset gave STATUS %h and ID %h, expected %h and %h",
                            status, identity, expected, ID_VALUE));
  endtask

  task automatic close_trial(input int windows_before, input int handshakes_before);
    trials++;
    if (window_faults != windows_before || handshake_faults != handshakes_before)
      trial_failed = 1'b1;
    if (trial_failed)
      failed_trials++;
  endtask

  // HN_RST_N AGAINST A STATUS READ
  int worst_hn_edges = -100;
  int zero_reads = 0;

  task automatic hn_reset_trial(input late_flop_t mode, input int edge_index, input real lead);
    string       trial;
    string       late_name;
    logic [31:0] status;
    logic [31:0] identity;
    logic [31:0] expected;
    real         fall_time;
    real         first_end;
    int          completion;
    int          edges;
    bit          stalled;
    int          windows_before;
    int          handshakes_before;

    late_name = mode == LATE_READY ? "ahb_hreadyout" : "access_wait";
    trial = $sformatf("hn_rst_n %0.0f ps before edge %0d of the read, %s late", lead * 1000.0, edge_index, late_name);
    trial_failed = 1'b0;
    windows_before = window_faults;
    handshakes_before = handshake_faults;

    send_violations(3);
    reference_read(trial, STATUS_THREE);

    // Edge 0 ends the address phase.
    next_cycle();
    fall_time = $realtime - INPUT_HOLD + CFG_PERIOD * (edge_index + 1) - lead;
    late_flop = mode;
    fork
      begin
        #(fall_time - $realtime);
        hn_rst_n = 1'b0;
        #(RESET_LENGTH);
        hn_rst_n = 1'b1;
      end
      ahb_pair(A_STATUS, 1'b0, '0, A_ID, status, identity, first_end, stalled);
    join
    late_flop = LATE_NONE;

    completion = cfg_edge_number(first_end - CFG_PERIOD);
    edges = completion - cfg_edge_number(cfg_edge_after(fall_time));
    if (stalled) begin
      fail(trial, $sformatf("ahb_hreadyout still low %0d edges after the address phase", WAIT_LIMIT));
    end else begin
      if (edges > worst_hn_edges)
        worst_hn_edges = edges;
      if (edges > SEEN_EDGES)
        fail(trial, $sformatf("the read ended %0d edges after the first edge past the fall", edges));
      expected = active_at_edge[completion % 256] ? STATUS_THREE : 32'h0;
      if (expected == 32'h0)
        zero_reads++;
      if (status !== expected)
        fail(trial, $sformatf("STATUS read %h, expected %h", status, expected));
      if (identity !== ID_VALUE)
        fail(trial, $sformatf("ID read after it gave %h, expected %h", identity, ID_VALUE));
    end

    // A stalled segment is freed only by cfg_rst_n. The pulse falls midway
    // between hn_clk edges, so that it raises no fault of its own.
    if (stalled) begin
      drive_idle();
      #(hn_edge_after($realtime) + HN_PERIOD / 2.0 - $realtime);
      cfg_rst_n = 1'b0;
      #(RESET_LENGTH);
      cfg_rst_n = 1'b1;
    end

    // first read once the release is seen in cfg_clk
    repeat (8)
      @(posedge cfg_clk);
    reference_read(trial, 32'h0);
    close_trial(windows_before, handshakes_before);
  endtask

  // CFG_RST_N AGAINST A STATUS CLEAR
  int overflow_kept = 0;
  int overflow_cleared = 0;

  task automatic cfg_reset_trial(input int edge_index, input real lead);
    string       trial;
    logic [31:0] status;
    logic [31:0] identity;
    logic [31:0] unchanged;              // read data after a write
    real         fall_time;
    real         first_end;
    bit          stalled;
    int          windows_before;
    int          handshakes_before;

    trial = $sformatf("cfg_rst_n %0.0f ps before hn_clk edge %0d after the request", lead * 1000.0, edge_index + 1);
    trial_failed = 1'b0;
    windows_before = window_faults;
    handshakes_before = handshake_faults;

    // Two more records into the full log are dropped and set the overflow status.
    send_violations(2);
    reference_read(trial, STATUS_FULL);

    next_cycle();
    late_flop = LATE_ACKNOWLEDGE;
    fork
      begin
        @(posedge dut.u_cdc.request);
        fall_time = hn_edge_after($realtime) + HN_PERIOD * edge_index - lead;
        if (fall_time <= $realtime)
          fall_time = fall_time + HN_PERIOD;
        #(fall_time - $realtime);
        cfg_rst_n = 1'b0;
        #(RESET_LENGTH);
        cfg_rst_n = 1'b1;
      end
      ahb_pair(A_STATUS, 1'b1, 32'h0000_0100, A_ID, status, identity, first_end, stalled);
    join
    late_flop = LATE_NONE;

    if (stalled)
      fail(trial, "the write did not end");
    else if (cfg_edge_number(first_end - CFG_PERIOD) > cfg_edge_number(cfg_edge_after(fall_time)))
      fail(trial, "the write outlasted the first cfg_clk edge of the reset");

    // Address phase at the third edge with cfg_rst_n high
    repeat (2)
      @(posedge cfg_clk);
    #(INPUT_HOLD);
    ahb_pair(A_STATUS, 1'b0, '0, A_ID, status, identity, first_end, stalled);
    if (stalled)
      fail(trial, "first read after the release did not end");
    else if (status === STATUS_FULL)
      overflow_kept++;
    else if (status === STATUS_CLEARED)
      overflow_cleared++;
    else
      fail(trial, $sformatf("first STATUS read after the release gave %h", status));
    if (!stalled && identity !== ID_VALUE)
      fail(trial, $sformatf("ID read after it gave %h, expected %h", identity, ID_VALUE));

    // clear and read back
    next_cycle();
    ahb_pair(A_STATUS, 1'b1, 32'h0000_0100, A_STATUS, unchanged, status, first_end, stalled);
    if (stalled || status !== STATUS_CLEARED)
      fail(trial, $sformatf("STATUS after a clear read %h, expected %h", status, STATUS_CLEARED));
    close_trial(windows_before, handshakes_before);
  endtask

  // SEQUENCE
  real leads [5] = '{0.29, 0.15, 0.05, 0.01, -0.05};
  int  hn_trials;

  initial begin
    hn_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_rsp_in_valid = 1'b0;
    tap_rsp_in_flit = '0;
    ahb_hwdata = '0;
    drive_idle();
    #20.2;
    hn_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10)
      @(posedge cfg_clk);
    checking = 1'b1;
    trial_failed = 1'b0;
    reference_read("start", 32'h0);
    if (trial_failed)
      failed_trials++;

    for (int edge_index = 0; edge_index < 6; edge_index++)
      foreach (leads[i]) begin
        hn_reset_trial(LATE_READY, edge_index, leads[i]);
        hn_reset_trial(LATE_WAIT, edge_index, leads[i]);
      end
    $display("hn_rst_n against a STATUS read: %0d trials, %0d read zero, read ended at most %0d cfg_clk edges after the first edge past the fall",
             trials, zero_reads, worst_hn_edges);
    hn_trials = trials;

    send_violations(64);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      foreach (leads[i])
        cfg_reset_trial(edge_index, leads[i]);
    $display("cfg_rst_n against a STATUS clear: %0d trials, overflow status kept in %0d and cleared in %0d",
             trials - hn_trials, overflow_kept, overflow_cleared);

    if (failed_trials == 0 && window_faults == 0 && handshake_faults == 0)
      $display("CDC PASS");
    else
      $display("CDC FAIL: %0d of %0d trials, %0d changes within %0.0f ps of a reading edge, %0d handshake faults",
               failed_trials, trials, window_faults, WINDOW * 1000.0, handshake_faults);
    $finish(0);
  end

  initial begin
    #50000;
    $display("CDC FAIL: watchdog at %0.0f ns", $realtime);
    $finish(0);
  end

endmodule
