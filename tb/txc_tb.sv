`timescale 1ns/1ps
module txc_tb;
  import txc_pkg::*;
  import txc_tb_pkg::*;

  // CLOCKS
  localparam longint CFG_HALF_PS = 2000;
  localparam longint CFG_START_PS = 1371;

  logic   hn_clk;
  logic   cfg_clk;
  real    period_ns;
  longint hn_high_ps;
  longint hn_low_ps;
  longint now_ps;
  longint hn_last_ps;
  longint hn_next_ps;
  longint cfg_last_ps;
  longint cfg_next_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    hn_high_ps = longint'(period_ns * 500.0);
    hn_low_ps = longint'(period_ns * 1000.0) - hn_high_ps;
    hn_clk = 1'b0;
    cfg_clk = 1'b0;
    now_ps = 0;
    hn_last_ps = 0;
    cfg_last_ps = 0;
    hn_next_ps = hn_low_ps;
    cfg_next_ps = CFG_START_PS;
    forever begin
      // Never let edges of the two clocks coincide, so that no result
      // depends on the order in which the simulator takes them.
      if (cfg_next_ps == hn_next_ps)
        cfg_next_ps = cfg_next_ps + 1;
      if (hn_next_ps < cfg_next_ps) begin
        #(real'(hn_next_ps - now_ps) / 1000.0);
        now_ps = hn_next_ps;
        hn_clk = ~hn_clk;
        hn_last_ps = now_ps;
        hn_next_ps = now_ps + (hn_clk ? hn_high_ps : hn_low_ps);
      end else begin
        #(real'(cfg_next_ps - now_ps) / 1000.0);
        now_ps = cfg_next_ps;
        cfg_clk = ~cfg_clk;
        cfg_last_ps = now_ps;
        cfg_next_ps = now_ps + CFG_HALF_PS;
      end
    end
  end

  // PORTS
  logic                   hn_rst_n;
  logic                   cfg_rst_n;
  logic                   tap_req_in_valid;
  logic [REQ_W-1:0]       tap_req_in_flit;
  logic                   tap_snp_out_valid;
  logic [SNP_W-1:0]       tap_snp_out_flit;
  logic                   tap_rsp_in_valid;
  logic [RSP_W-1:0]       tap_rsp_in_flit;
  logic                   tap_rsp_out_valid;
  logic [RSP_W-1:0]       tap_rsp_out_flit;
  logic                   tap_dat_in_valid;
  logic [DAT_W-1:0]       tap_dat_in_flit;
  logic                   tap_dat_out_valid;
  logic [DAT_W-1:0]       tap_dat_out_flit;
  logic                   ras_ready;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [2:0]             ahb_hburst;
  logic [3:0]             ahb_hprot;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;

  logic                   ras_valid;
  logic                   ras_last;
  logic [63:0]            ras_data;
  logic                   irq;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   model_ras_valid;
  logic                   model_ras_last;
  logic [63:0]            model_ras_data;
  logic                   model_irq;
  logic [31:0]            model_ahb_hrdata;
  logic                   model_ahb_hreadyout;
  logic                   model_ahb_hresp;
  logic [SCAN_CHAINS-1:0] model_scan_out;

  // DESIGN AND MODEL
  // The block is the only slave on its AHB-Lite segment.
  assign ahb_hready = ahb_hreadyout;

  gaillac_txc dut (
    .hn_clk            (hn_clk),
    .hn_rst_n          (hn_rst_n),
    .tap_req_in_valid  (tap_req_in_valid),
    .tap_req_in_flit   (tap_req_in_flit),
    .tap_snp_out_valid (tap_snp_out_valid),
    .tap_snp_out_flit  (tap_snp_out_flit),
    .tap_rsp_in_valid  (tap_rsp_in_valid),
    .tap_rsp_in_flit   (tap_rsp_in_flit),
    .tap_rsp_out_valid (tap_rsp_out_valid),
    .tap_rsp_out_flit  (tap_rsp_out_flit),
    .tap_dat_in_valid  (tap_dat_in_valid),
    .tap_dat_in_flit   (tap_dat_in_flit),
    .tap_dat_out_valid (tap_dat_out_valid),
    .tap_dat_out_flit  (tap_dat_out_flit),
    .ras_valid         (ras_valid),
    .ras_ready         (ras_ready),
    .ras_last          (ras_last),
    .ras_data          (ras_data),
    .irq               (irq),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  txc_ref_model model (
    .hn_clk            (hn_clk),
    .hn_rst_n          (hn_rst_n),
    .tap_req_in_valid  (tap_req_in_valid),
    .tap_req_in_flit   (tap_req_in_flit),
    .tap_snp_out_valid (tap_snp_out_valid),
    .tap_snp_out_flit  (tap_snp_out_flit),
    .tap_rsp_in_valid  (tap_rsp_in_valid),
    .tap_rsp_in_flit   (tap_rsp_in_flit),
    .tap_rsp_out_valid (tap_rsp_out_valid),
    .tap_rsp_out_flit  (tap_rsp_out_flit),
    .tap_dat_in_valid  (tap_dat_in_valid),
    .tap_dat_in_flit   (tap_dat_in_flit),
    .tap_dat_out_valid (tap_dat_out_valid),
    .tap_dat_out_flit  (tap_dat_out_flit),
    .ras_valid         (model_ras_valid),
    .ras_ready         (ras_ready),
    .ras_last          (model_ras_last),
    .ras_data          (model_ras_data),
    .irq               (model_irq),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (model_ahb_hrdata),
    .ahb_hreadyout     (model_ahb_hreadyout),
    .ahb_hresp         (model_ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (model_scan_out)
  );

  // RANDOM NUMBERS
  // Each process draws from its own generator, so the stimulus does not
  // depend on the order of processes that wake at the same time.
  logic [63:0] rng_test;
  logic [63:0] rng_drive;
  logic [63:0] rng_ready;
  logic [63:0] rng_ahb;
  logic [63:0] rng_engine;





  // ERRORS
  string  test_name;
  int     errors;
  longint cycle;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0.3f ns hn cycle %0d: %s", $realtime, cycle, text);
    if (errors == 200) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // RESET TRACKING
  int hn_edges_released;
  int hn_edges_held;
  int cfg_edges_released;
  int cfg_edges_held;

  always @(posedge hn_clk) begin
    cycle = cycle + 1;
    if (hn_rst_n) begin
      hn_edges_released = hn_edges_released + 1;
      hn_edges_held = 0;
    end else begin
      hn_edges_released = 0;
      hn_edges_held = hn_edges_held + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      cfg_edges_released = cfg_edges_released + 1;
      cfg_edges_held = 0;
    end else begin
      cfg_edges_released = 0;
      cfg_edges_held = cfg_edges_held + 1;
    end
  end

  // The simulator truncates $realtime to whole ns when it is scaled in
  // place, so it is copied to a real first.
  function automatic bit near_edge();
    real    now_ns;
    longint t;
    now_ns = $realtime;
    t = longint'(now_ns * 1000.0);
    return (t - hn_last_ps < 80) || (hn_next_ps - t < 80) ||
           (t - cfg_last_ps < 80) || (cfg_next_ps - t < 80);
  endfunction

  // Reset inputs change well away from every clock edge, so that the DUT
  // and the model take a release at the same edge.
  task automatic settle();
    while (near_edge())
      #0.05;
  endtask

  task automatic drive_hn_reset(input logic value);
    settle();
    hn_rst_n = value;
  endtask

  task automatic drive_cfg_reset(input logic value);
    settle();
    cfg_rst_n = value;
  endtask

  // MODEL COMPARISON
  bit compare_on;
  int mismatches;

  task automatic mismatch(input string name, input logic [63:0] dut_value, input logic [63:0] model_value);
    mismatches = mismatches + 1;
    fail($sformatf("%s differs from the model: dut %h model %h", name, dut_value, model_value));
  endtask

  // scan_out is not compared. After scan insertion it carries the last flop
  // of a chain, which the model does not have.
  always @(negedge hn_clk) begin
    if (compare_on) begin
      if (ras_valid !== model_ras_valid)
        mismatch("ras_valid", 64'(ras_valid), 64'(model_ras_valid));
      if (ras_last !== model_ras_last)
        mismatch("ras_last", 64'(ras_last), 64'(model_ras_last));
      if (ras_data !== model_ras_data)
        mismatch("ras_data", ras_data, model_ras_data);
      if (irq !== model_irq)
        mismatch("irq", 64'(irq), 64'(model_irq));
    end
  end

  always @(negedge cfg_clk) begin
    if (compare_on) begin
      if (ahb_hrdata !== model_ahb_hrdata)
        mismatch("ahb_hrdata", 64'(ahb_hrdata), 64'(model_ahb_hrdata));
      if (ahb_hreadyout !== model_ahb_hreadyout)
        mismatch("ahb_hreadyout", 64'(ahb_hreadyout), 64'(model_ahb_hreadyout));
      if (ahb_hresp !== model_ahb_hresp)
        mismatch("ahb_hresp", 64'(ahb_hresp), 64'(model_ahb_hresp));
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if (!cfg_rst_n && cfg_edges_held >= 3 && ahb_hrdata !== '0)
        fail("ahb_hrdata is not zero during cfg_rst_n");
    end
  end

  // TAP DRIVE
  bit     stage_valid [TAPS];
  flit_t  stage_flit [TAPS];
  event   taps_driven;
  longint drive_cycle;
  longint exp_flits [TAPS];
  longint exp_violations [RULES];
  longint exp_unchecked;
  longint exp_drops;

  always @(posedge hn_clk) begin
    if (!hn_rst_n) begin
      for (int tap = 0; tap < TAPS; tap++)
        exp_flits[tap] = 0;
      for (int rule = 0; rule < RULES; rule++)
        exp_violations[rule] = 0;
      rule_q.delete();
      exp_unchecked = 0;
      exp_drops = 0;
    end
  end

  always @(negedge hn_clk) begin
    flit_t flit [TAPS];
    bit    accepted;
    accepted = hn_rst_n && hn_edges_released + 1 >= 3;
    for (int tap = 0; tap < TAPS; tap++) begin
      flit[tap] = stage_valid[tap] ? stage_flit[tap] : rand_flit(rng_drive);
      if (accepted && stage_valid[tap])
        exp_flits[tap] = exp_flits[tap] + 1;
    end
    tap_req_in_valid = stage_valid[TAP_REQ_IN];
    tap_req_in_flit = flit[TAP_REQ_IN][REQ_W-1:0];
    tap_snp_out_valid = stage_valid[TAP_SNP_OUT];
    tap_snp_out_flit = flit[TAP_SNP_OUT][SNP_W-1:0];
    tap_rsp_in_valid = stage_valid[TAP_RSP_IN];
    tap_rsp_in_flit = flit[TAP_RSP_IN][RSP_W-1:0];
    tap_rsp_out_valid = stage_valid[TAP_RSP_OUT];
    tap_rsp_out_flit = flit[TAP_RSP_OUT][RSP_W-1:0];
    tap_dat_in_valid = stage_valid[TAP_DAT_IN];
    tap_dat_in_flit = flit[TAP_DAT_IN][DAT_W-1:0];
    tap_dat_out_valid = stage_valid[TAP_DAT_OUT];
    tap_dat_out_flit = flit[TAP_DAT_OUT][DAT_W-1:0];
    for (int tap = 0; tap < TAPS; tap++)
      stage_valid[tap] = 1'b0;
    drive_cycle = cycle;
    -> taps_driven;
    if (engine_on)
      engine_cycle();
  end

  task automatic put(input int tap, input flit_t flit);
    stage_valid[tap] = 1'b1;
    stage_flit[tap] = flit;
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles)
      @(taps_driven);
  endtask

  task automatic send(input int tap, input flit_t flit);
    put(tap, flit);
    tick();
  endtask

  // RECORD STREAM
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  int          ready_mode;
  int          ready_percent;
  bit          stream_checks;
  bit          collect;
  int          irq_expect;          // 0 off, 1 on, 2 changing
  record_t     got_q [$];
  longint      got_cycle_q [$];
  bit          got_irq_q [$];
  longint      records_seen;
  logic [63:0] beat0_data;
  longint      beat0_cycle;
  bit          beat0_irq;
  bit          beat0_moved;
  bit          last_valid;
  bit          last_ready;
  bit          last_last;
  logic [63:0] last_data;

  always @(negedge hn_clk) begin
    bit settled;
    case (ready_mode)
      READY_LOW: ras_ready = 1'b0;
      READY_HIGH: ras_ready = 1'b1;
      default: ras_ready = chance(rng_ready, ready_percent);
    endcase
    settled = stream_checks && hn_rst_n && hn_edges_released >= 4;
    if (stream_checks && !hn_rst_n && hn_edges_held >= 3 && (ras_valid || irq))
      fail("ras_valid or irq high while hn_clk logic is in reset");
    if (settled) begin
      if (!ras_valid && (ras_last || ras_data != '0))
        fail("ras_last or ras_data not zero while ras_valid is low");
      if (last_valid && !last_ready && !(ras_valid && ras_last == last_last && ras_data == last_data))
        fail("stream beat changed before it moved");
      if (last_valid && last_ready && !last_last && !(ras_valid && ras_last))
        fail("beat 1 does not follow beat 0");
      if (ras_valid && ras_last && !beat0_moved)
        fail("beat 1 shown without beat 0");
      if (ras_valid && !ras_last && beat0_moved)
        fail("beat 0 shown after beat 0 of the same record moved");
      if (irq_expect == 1 && ras_valid && !irq)
        fail("irq low while a record is on the stream");
      if (irq_expect == 0 && irq)
        fail("irq high while the interrupt is disabled");
      if (ras_valid && ras_ready) begin
        if (!ras_last) begin
          beat0_data = ras_data;
          beat0_cycle = cycle;
          beat0_irq = irq;
          beat0_moved = 1'b1;
        end else begin
          records_seen = records_seen + 1;
          beat0_moved = 1'b0;
          if (collect) begin
            got_q.push_back({ras_data, beat0_data});
            got_cycle_q.push_back(beat0_cycle);
            got_irq_q.push_back(beat0_irq);
          end
        end
      end
    end else begin
      beat0_moved = 1'b0;
    end
    last_valid = settled && ras_valid;
    last_ready = ras_ready;
    last_last = ras_last;
    last_data = ras_data;
  end

  // AHB-LITE MASTER
  localparam int AHB_TRANSFER = 0;
  localparam int AHB_IDLE = 1;
  localparam int AHB_BUSY = 2;
  localparam int AHB_UNSELECTED = 3;

  typedef struct {
    int          kind;
    int          id;
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  ahb_command_t ahb_data_command;
  bit           ahb_data_busy;
  int           ahb_pushed;
  int           ahb_done;
  int           ahb_stall;
  int           ahb_longest_stall;
  logic [31:0]  ahb_result [int];
  bit           ahb_aborted [int];
  int           ahb_edge [int];      // cfg_clk edge after reset that samples the address

  task automatic ahb_drive(input ahb_command_t command);
    ahb_hsel = command.kind != AHB_UNSELECTED;
    ahb_haddr = {command.addr[11:2], rand32(rng_ahb)[1:0]};
    ahb_hwrite = command.write;
    ahb_hsize = rand32(rng_ahb)[2:0];
    ahb_hburst = rand32(rng_ahb)[2:0];
    ahb_hprot = rand32(rng_ahb)[3:0];
    case (command.kind)
      AHB_IDLE: ahb_htrans = 2'b00;
      AHB_BUSY: ahb_htrans = 2'b01;
      default: ahb_htrans = chance(rng_ahb, 20) ? 2'b11 : 2'b10;
    endcase
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = rand32(rng_ahb)[11:0];
    ahb_htrans = 2'b00;
    ahb_hwrite = rand32(rng_ahb)[0];
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
  endtask

  task automatic ahb_complete(input int id, input logic [31:0] data, input bit aborted);
    ahb_result[id] = data;
    ahb_aborted[id] = aborted;
    ahb_done = ahb_done + 1;
  endtask

  always @(negedge cfg_clk) begin
    ahb_command_t command;
    if (!cfg_rst_n) begin
      if (ahb_data_busy)
        ahb_complete(ahb_data_command.id, '0, 1'b1);
      ahb_data_busy = 1'b0;
      while (ahb_queue.size() != 0) begin
        command = ahb_queue.pop_front();
        ahb_complete(command.id, '0, 1'b1);
      end
      ahb_stall = 0;
      ahb_drive_idle();
    end else begin
      if (ahb_data_busy)
        ahb_hwdata = ahb_data_command.write ? ahb_data_command.wdata : rand32(rng_ahb);
      if (ahb_hreadyout) begin
        ahb_stall = 0;
        if (ahb_data_busy) begin
          ahb_complete(ahb_data_command.id, ahb_data_command.write ? '0 : ahb_hrdata, 1'b0);
          ahb_data_busy = 1'b0;
        end
        if (ahb_queue.size() != 0) begin
          command = ahb_queue.pop_front();
          ahb_drive(command);
          ahb_edge[command.id] = cfg_edges_released + 1;
          if (command.kind == AHB_TRANSFER) begin
            ahb_data_command = command;
            ahb_data_busy = 1'b1;
          end else begin
            ahb_complete(command.id, '0, 1'b0);
          end
        end else begin
          ahb_drive_idle();
        end
      end else begin
        ahb_stall = ahb_stall + 1;
        if (ahb_stall > ahb_longest_stall)
          ahb_longest_stall = ahb_stall;
        if (ahb_stall == 100) begin
          fail("ahb_hreadyout held low for 100 cfg_clk cycles");
          if (ahb_data_busy)
            ahb_complete(ahb_data_command.id, '0, 1'b1);
          ahb_data_busy = 1'b0;
        end
      end
    end
  end

  task automatic ahb_push(input int kind, input logic [11:0] addr, input bit write,
                          input logic [31:0] wdata, output int id);
    ahb_command_t command;
    command.kind = kind;
    command.id = ahb_pushed;
    command.addr = addr;
    command.write = write;
    command.wdata = wdata;
    id = ahb_pushed;
    ahb_pushed = ahb_pushed + 1;
    ahb_queue.push_back(command);
  endtask

  task automatic ahb_wait(input int id);
    while (ahb_done <= id)
      @(posedge cfg_clk);
  endtask

  // REGISTER ACCESS
  int          entries;
  logic [31:0] id_value;
  logic [13:0] rule_enable;

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    ahb_push(AHB_TRANSFER, addr, 1'b0, '0, id);
    ahb_wait(id);
    data = ahb_result[id];
    if (ahb_aborted[id])
      fail($sformatf("read of %03h was cut short", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    ahb_push(AHB_TRANSFER, addr, 1'b1, data, id);
    ahb_wait(id);
    if (ahb_aborted[id])
      fail($sformatf("write of %03h was cut short", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Static controls reach hn_clk through two-flop synchronizers.
  task automatic set_rule_enable(input logic [13:0] value);
    reg_write(A_RULE_ENABLE, 32'(value));
    rule_enable = value;
    tick(12);
  endtask

  task automatic set_irq_enable(input bit value);
    irq_expect = 2;
    reg_write(A_IRQ_ENABLE, 32'(value));
    tick(12);
    irq_expect = value;
  endtask

  // Long checks run in their own processes so that each is compiled once.
  event  counters_request;
  event  counters_done;
  string counters_label;

  task automatic check_counters(input string label);
    counters_label = label;
    -> counters_request;
    @(counters_done);
  endtask

  initial forever begin
    string label;
    @(counters_request);
    label = counters_label;
    tick(24);
    add_rules();
    for (int tap = 0; tap < TAPS; tap++)
      reg_expect(A_FLITS + 12'(4 * tap), exp_flits[tap][31:0], $sformatf("%s FLITS[%0d]", label, tap));
    for (int rule = 0; rule < RULES; rule++)
      reg_expect(A_VIOLATIONS + 12'(4 * rule), exp_violations[rule][31:0],
                 $sformatf("%s VIOLATIONS[%0d]", label, rule));
    reg_expect(A_UNCHECKED, exp_unchecked[31:0], {label, " UNCHECKED"});
    reg_expect(A_LOG_DROPS, exp_drops[31:0], {label, " LOG_DROPS"});
    -> counters_done;
  end

  // RECORD EXPECTATIONS
  record_t exp_q [$];
  longint  exp_cycle_q [$];
  bit      measure_latency;
  longint  worst_latency;
  int      latency_samples;

  logic [13:0] rule_q [$];

  task automatic count_rules(input logic [13:0] rules);
    rule_q.push_back(rules & rule_enable);
  endtask

  task automatic add_rules();
    while (rule_q.size() != 0) begin
      logic [13:0] rules;
      rules = rule_q.pop_front();
      for (int rule = 0; rule < RULES; rule++)
        if (rules[rule])
          exp_violations[rule] = exp_violations[rule] + 1;
    end
  endtask

  // Call right after the tick that drove the flit.
  task automatic expect_record(input int tap, input flit_t flit, input logic [13:0] rules,
                               input logic [5:0] taps, input logic [13:0] phase,
                               input logic [6:0] stored_src = '0, input logic [11:0] stored_txn = '0);
    exp_q.push_back(make_record(tap, flit, rules & rule_enable, taps, phase, stored_src, stored_txn));
    exp_cycle_q.push_back(drive_cycle);
    rule_q.push_back(rules & rule_enable);
  endtask

  task automatic compare_record(input string label, input record_t expected, input record_t got);
    string fields;
    fields = "";
    if (got[13:0] !== expected[13:0]) fields = {fields, " rules"};
    if (got[18:16] !== expected[18:16]) fields = {fields, " tap"};
    if (got[29:24] !== expected[29:24]) fields = {fields, " taps"};
    if (got[43:32] !== expected[43:32]) fields = {fields, " index"};
    if (got[50:44] !== expected[50:44]) fields = {fields, " opcode"};
    if (got[70:64] !== expected[70:64]) fields = {fields, " src_id"};
    if (got[77:71] !== expected[77:71]) fields = {fields, " tgt_id"};
    if (got[89:78] !== expected[89:78]) fields = {fields, " txn_id"};
    if (got[103:90] !== expected[103:90]) fields = {fields, " phase"};
    if (got[110:104] !== expected[110:104]) fields = {fields, " stored_src"};
    if (got[122:111] !== expected[122:111]) fields = {fields, " stored_txn"};
    if (got !== expected && fields == "") fields = " zero bits";
    if (fields != "")
      fail($sformatf("%s record differs in%s\n  expected %s\n  got      %s",
                     label, fields, record_text(expected), record_text(got)));
  endtask

  event  records_request;
  event  records_done;
  string records_label;

  task automatic check_records(input string label);
    records_label = label;
    -> records_request;
    @(records_done);
  endtask

  initial forever begin
    string label;
    int    waited;
    @(records_request);
    label = records_label;
    waited = 0;
    tick(10);
    while (got_q.size() < exp_q.size() && waited < 400) begin
      tick();
      waited = waited + 1;
    end
    tick(4);
    while (exp_q.size() != 0 || got_q.size() != 0) begin
      if (got_q.size() == 0) begin
        fail($sformatf("%s record missing: %s", label, record_text(exp_q[0])));
        void'(exp_q.pop_front());
        void'(exp_cycle_q.pop_front());
      end else if (exp_q.size() == 0) begin
        fail($sformatf("%s unexpected record: %s", label, record_text(got_q[0])));
        void'(got_q.pop_front());
        void'(got_cycle_q.pop_front());
        void'(got_irq_q.pop_front());
      end else begin
        compare_record(label, exp_q[0], got_q[0]);
        if (measure_latency) begin
          longint latency;
          latency = got_cycle_q[0] - exp_cycle_q[0];
          if (!got_irq_q[0])
            fail($sformatf("%s irq low with beat 0 on the stream", label));
          if (latency > worst_latency)
            worst_latency = latency;
          latency_samples = latency_samples + 1;
          if (latency > 6)
            fail($sformatf("%s flag latency %0d cycles, above six", label, latency));
        end
        void'(exp_q.pop_front());
        void'(exp_cycle_q.pop_front());
        void'(got_q.pop_front());
        void'(got_cycle_q.pop_front());
        void'(got_irq_q.pop_front());
      end
    end
    -> records_done;
  end



  // DIRECTED FLITS

  logic [6:0]  req_src [128];
  logic [11:0] req_txn [128];
  logic [41:0] req_line [128];
  logic        req_ns [128];


  function automatic flit_t f_alloc(input int entry, input logic [6:0] opcode, input logic [6:0] src,
                                    input logic [11:0] txn, input logic [41:0] line,
                                    input bit exp_ack, input bit ns = 1'b0);
    if (entry < 128) begin
      req_src[entry] = src;
      req_txn[entry] = txn;
      req_line[entry] = line;
      req_ns[entry] = ns;
    end
    return req_flit(12'(entry), opcode, src, txn, line, ns, exp_ack, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_snoop(input int entry, input logic [6:0] target);
    return snp_flit(12'(entry), chance(rng_test, 50) ? OP_SNP_SHARED : OP_SNP_UNIQUE, target,
                    req_line[entry], req_ns[entry], rand_flit(rng_test));
  endfunction

  function automatic flit_t f_snoop_at(input int entry, input logic [6:0] target,
                                       input logic [41:0] line, input bit ns);
    return snp_flit(12'(entry), OP_SNP_SHARED, target, line, ns, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_snp_resp(input int entry, input logic [6:0] src);
    return rsp_flit(OP_SNP_RESP, 12'(entry), rand32(rng_test)[11:0], src, HN_NODE, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_comp_ack(input int entry, input logic [6:0] src);
    return rsp_flit(OP_COMP_ACK, 12'(entry), rand32(rng_test)[11:0], src, HN_NODE, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_rsp_out(input logic [4:0] opcode, input int entry, input logic [6:0] tgt,
                                      input logic [11:0] txn);
    return rsp_flit(opcode, txn, 12'(entry), HN_NODE, tgt, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_comp(input int entry);
    return f_rsp_out(OP_COMP, entry, req_src[entry], req_txn[entry]);
  endfunction

  function automatic flit_t f_comp_dbid(input int entry);
    return f_rsp_out(OP_COMP_DBID_RESP, entry, req_src[entry], req_txn[entry]);
  endfunction

  function automatic flit_t f_dbid(input int entry);
    return f_rsp_out(OP_DBID_RESP, entry, req_src[entry], req_txn[entry]);
  endfunction

  function automatic flit_t f_wr_data(input int entry, input logic [6:0] src, input logic [1:0] data_id);
    return dat_flit(chance(rng_test, 50) ? OP_COPY_BACK_WR_DATA : OP_NON_COPY_BACK_WR_DATA, 12'(entry),
                    rand32(rng_test)[11:0], src, HN_NODE, data_id, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_snp_data(input int entry, input logic [6:0] src, input logic [1:0] data_id,
                                       input logic [3:0] opcode = OP_SNP_RESP_DATA);
    return dat_flit(opcode, 12'(entry), rand32(rng_test)[11:0], src, HN_NODE, data_id, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_comp_data_to(input int entry, input logic [1:0] data_id,
                                           input logic [6:0] tgt, input logic [11:0] txn);
    return dat_flit(OP_COMP_DATA, txn, 12'(entry), HN_NODE, tgt, data_id, rand_flit(rng_test));
  endfunction

  function automatic flit_t f_comp_data(input int entry, input logic [1:0] data_id);
    return f_comp_data_to(entry, data_id, req_src[entry], req_txn[entry]);
  endfunction

  // Complete a read whose snoops are answered, with CompAck beside the last beat.
  task automatic finish_read(input int entry, input bit exp_ack);
    send(TAP_DAT_OUT, f_comp_data(entry, 2'd0));
    put(TAP_DAT_OUT, f_comp_data(entry, 2'd2));
    if (exp_ack)
      put(TAP_RSP_IN, f_comp_ack(entry, req_src[entry]));
    tick();
  endtask

  // A CompAck on a retired entry raises NOT_LIVE alone.
  task automatic probe_retired(input int entry);
    flit_t flit;
    tick(2);
    flit = f_comp_ack(entry, req_src[entry]);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_RSP_IN), '0);
  endtask

  // TRAFFIC ENGINE
  localparam int CLASS_FREE = 0;
  localparam int CLASS_READ = 1;
  localparam int CLASS_DATALESS = 2;
  localparam int CLASS_WRITE = 3;

  int          eng_class [128];
  logic [13:0] eng_phase [128];
  logic [63:0] eng_vector [128];
  logic [6:0]  eng_src [128];
  logic [11:0] eng_txn [128];
  logic [41:0] eng_line [128];
  logic        eng_ns [128];
  int          eng_snoops [128];
  int          eng_sent [128];
  logic [6:0]  eng_target [128][2];
  int          eng_left [128][2];
  bit          eng_with_data [128][2];
  bit          eng_dbid_first [128];
  logic [11:0] eng_next_txn;
  longint      eng_flits;
  longint      eng_events;
  longint      eng_violations;
  int          valid_percent;
  int          violation_permille;
  int          hazard_percent;
  bit          fill_idle;
  bit          engine_on;

  function automatic int class_of(input logic [6:0] opcode);
    case (opcode)
      7'h01, 7'h02, 7'h03, 7'h04, 7'h07: return CLASS_READ;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D: return CLASS_DATALESS;
      7'h15, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D: return CLASS_WRITE;
      default: return CLASS_FREE;
    endcase
  endfunction

  function automatic event_t event_of(input int tap, input flit_t flit);
    logic [6:0] opcode;
    opcode = opcode_of(tap, flit);
    case (tap)
      TAP_REQ_IN: return class_of(opcode) != CLASS_FREE ? EV_ALLOC : EV_NONE;
      TAP_SNP_OUT: return opcode != 0 ? EV_SNOOP : EV_NONE;
      TAP_RSP_IN: return opcode == 1 ? EV_SNPRESP : opcode == 2 ? EV_COMPACK : EV_NONE;
      TAP_RSP_OUT: return opcode == 4 ? EV_COMP : opcode == 5 ? EV_COMPDBID : opcode == 6 ? EV_DBID : EV_NONE;
      TAP_DAT_IN: return (opcode == 1 || opcode == 5) ? EV_SNPDATA : (opcode == 2 || opcode == 3) ? EV_WRDATA : EV_NONE;
      default: return opcode == 4 ? EV_COMPDATA : EV_NONE;
    endcase
  endfunction

  task automatic engine_reset();
    for (int entry = 0; entry < 128; entry++) begin
      eng_class[entry] = CLASS_FREE;
      eng_phase[entry] = '0;
      eng_vector[entry] = '0;
      eng_snoops[entry] = 0;
      eng_sent[entry] = 0;
      for (int slot = 0; slot < 2; slot++) begin
        eng_left[entry][slot] = 0;
        eng_with_data[entry][slot] = 1'b0;
        eng_target[entry][slot] = '0;
      end
    end
  endtask

  function automatic int snp_of(input int entry);
    return int'(eng_phase[entry][PH_SNP_LSB +: PH_SNP_W]);
  endfunction

  function automatic int data_of(input int entry);
    return int'(eng_phase[entry][PH_DATA_LSB +: PH_DATA_W]);
  endfunction

  function automatic bit snoops_done(input int entry);
    return eng_sent[entry] == eng_snoops[entry] && eng_left[entry][0] == 0 && eng_left[entry][1] == 0;
  endfunction

  // Next state of the phase table for the flits of one cycle, in the fixed
  // order inbound before outbound.
  task automatic mirror_apply(input bit valid [TAPS], input flit_t flit [TAPS]);
    int          order [TAPS];
    event_t      kind [TAPS];
    int          index [TAPS];
    logic [13:0] pre [TAPS];
    order = '{TAP_RSP_IN, TAP_DAT_IN, TAP_REQ_IN, TAP_SNP_OUT, TAP_RSP_OUT, TAP_DAT_OUT};
    for (int tap = 0; tap < TAPS; tap++) begin
      kind[tap] = valid[tap] ? event_of(tap, flit[tap]) : EV_NONE;
      index[tap] = int'(index_of(tap, flit[tap]));
      pre[tap] = index[tap] < entries ? eng_phase[index[tap]] : '0;
    end
    for (int step = 0; step < TAPS; step++) begin
      int          tap;
      int          entry;
      int          snp;
      int          data;
      logic [13:0] phase;
      tap = order[step];
      entry = index[tap];
      if (kind[tap] == EV_NONE || entry >= entries)
        continue;
      phase = eng_phase[entry];
      snp = int'(phase[PH_SNP_LSB +: PH_SNP_W]);
      data = int'(phase[PH_DATA_LSB +: PH_DATA_W]);
      if (kind[tap] == EV_ALLOC) begin
        int request_class;
        request_class = class_of(opcode_of(tap, flit[tap]));
        phase = phase_of(1'b1, request_class == CLASS_WRITE, flit[tap][REQ_EXP_ACK_BIT], 1'b0, 1'b0, 0,
                         request_class == CLASS_DATALESS ? 0 : 2);
        eng_src[entry] = flit[tap][17:11];
        eng_txn[entry] = flit[tap][29:18];
        eng_line[entry] = flit[tap][99:58];
        eng_ns[entry] = flit[tap][REQ_NS_BIT];
      end else if (phase[PH_LIVE]) begin
        case (kind[tap])
          EV_COMPACK: phase[PH_EXP_ACK] = 1'b0;
          EV_SNPRESP: snp = snp < 2 ? 0 : snp - 2;
          EV_SNPDATA: snp = snp < 1 ? 0 : snp - 1;
          EV_WRDATA: data = data < 1 ? 0 : data - 1;
          EV_SNOOP: begin
            if (pre[tap][PH_SNP_LSB +: PH_SNP_W] == 0)
              eng_vector[entry] = 64'(1) << flit[tap][9:4];
            else
              eng_vector[entry] = eng_vector[entry] | (64'(1) << flit[tap][9:4]);
            snp = snp > 125 ? 127 : snp + 2;
          end
          EV_COMP: phase[PH_COMP_SENT] = 1'b1;
          EV_COMPDBID: begin
            phase[PH_COMP_SENT] = 1'b1;
            phase[PH_DBID_SENT] = 1'b1;
          end
          EV_DBID: phase[PH_DBID_SENT] = 1'b1;
          EV_COMPDATA: begin
            phase[PH_COMP_SENT] = 1'b1;
            data = data < 1 ? 0 : data - 1;
          end
          default: ;
        endcase
        phase[PH_SNP_LSB +: PH_SNP_W] = 7'(snp);
        phase[PH_DATA_LSB +: PH_DATA_W] = 2'(data);
      end
      eng_phase[entry] = phase;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      int entry;
      logic [13:0] phase;
      entry = index[tap];
      if (kind[tap] == EV_NONE || entry >= entries)
        continue;
      phase = eng_phase[entry];
      if (phase[PH_LIVE] && phase[PH_COMP_SENT] && !phase[PH_EXP_ACK] &&
          phase[PH_SNP_LSB +: PH_SNP_W] == 0 && phase[PH_DATA_LSB +: PH_DATA_W] == 0) begin
        eng_phase[entry] = '0;
        eng_class[entry] = CLASS_FREE;
      end
    end
  endtask

  function automatic logic [6:0] other_node(input logic [63:0] avoid);
    logic [6:0] node;
    node = rand32(rng_engine)[6:0];
    while (avoid[node[5:0]])
      node = rand32(rng_engine)[6:0];
    return node;
  endfunction

  function automatic logic [6:0] filler_opcode(input int tap);
    logic [6:0] opcode;
    opcode = rand32(rng_engine)[6:0];
    case (tap)
      TAP_REQ_IN: while (class_of(opcode) != CLASS_FREE) opcode = rand32(rng_engine)[6:0];
      TAP_SNP_OUT: opcode = 7'd0;
      TAP_RSP_IN: opcode = chance(rng_engine, 50) ? 7'd0 : 7'(OP_RETRY_ACK);
      TAP_RSP_OUT: opcode = chance(rng_engine, 50) ? 7'd3 : 7'd7;
      TAP_DAT_IN: opcode = chance(rng_engine, 50) ? 7'd0 : 7'd7;
      default: opcode = chance(rng_engine, 50) ? 7'd0 : 7'd11;
    endcase
    return opcode;
  endfunction



  function automatic logic [6:0] event_opcode(input int tap);
    case (tap)
      TAP_REQ_IN: return OP_READ_SHARED;
      TAP_SNP_OUT: return 7'(OP_SNP_SHARED);
      TAP_RSP_IN: return chance(rng_engine, 50) ? 7'(OP_SNP_RESP) : 7'(OP_COMP_ACK);
      TAP_RSP_OUT: return 7'(4 + rand_below(rng_engine, 3));
      TAP_DAT_IN: return 7'(1 + rand_below(rng_engine, 3));
      default: return 7'(OP_COMP_DATA);
    endcase
  endfunction

  task automatic engine_plan(input int entry);
    logic [63:0] used;
    int          pick;
    eng_src[entry] = rand32(rng_engine)[6:0];
    eng_txn[entry] = eng_next_txn;
    eng_next_txn = eng_next_txn + 12'd1;
    pick = rand_below(rng_engine, 100);
    if (pick < 50) begin
      eng_class[entry] = CLASS_READ;
      eng_txn[entry][11] = 1'b0;
    end else if (pick < 70) begin
      eng_class[entry] = CLASS_DATALESS;
    end else begin
      eng_class[entry] = CLASS_WRITE;
    end
    eng_line[entry] = {rand32(rng_engine)[9:0], rand32(rng_engine)};
    eng_ns[entry] = chance(rng_engine, 10);
    if (chance(rng_engine, hazard_percent)) begin
      int other;
      other = rand_below(rng_engine, entries);
      if (eng_phase[other][PH_LIVE]) begin
        eng_line[entry] = eng_line[other];
        eng_ns[entry] = eng_ns[other];
      end
    end
    pick = rand_below(rng_engine, 100);
    eng_snoops[entry] = pick < 50 ? 0 : pick < 80 ? 1 : 2;
    eng_sent[entry] = 0;
    used = 64'(1) << eng_src[entry][5:0];
    for (int slot = 0; slot < 2; slot++) begin
      eng_left[entry][slot] = 0;
      if (slot < eng_snoops[entry]) begin
        eng_target[entry][slot] = other_node(used);
        used = used | (64'(1) << eng_target[entry][slot][5:0]);
        eng_with_data[entry][slot] = chance(rng_engine, 40);
        eng_left[entry][slot] = eng_with_data[entry][slot] ? 2 : 1;
      end
    end
    eng_dbid_first[entry] = chance(rng_engine, 40);
  endtask

  function automatic logic [6:0] alloc_opcode(input int request_class);
    logic [6:0] reads [5];
    logic [6:0] dataless [6];
    logic [6:0] writes [8];
    reads = '{7'h01, 7'h02, 7'h03, 7'h04, 7'h07};
    dataless = '{7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D};
    writes = '{7'h15, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D};
    case (request_class)
      CLASS_READ: return reads[rand_below(rng_engine, 5)];
      CLASS_DATALESS: return dataless[rand_below(rng_engine, 6)];
      default: return writes[rand_below(rng_engine, 8)];
    endcase
  endfunction

  // One cycle of traffic, staged for the next tick.
  task automatic engine_cycle();
    bit    valid [TAPS];
    flit_t flit [TAPS];
    int    chosen [TAPS];
    int    slot_of [TAPS];
    int    count;
    int    alloc_entry;
    for (int tap = 0; tap < TAPS; tap++) begin
      valid[tap] = 1'b0;
      chosen[tap] = -1;
      slot_of[tap] = -1;
      flit[tap] = rand_flit(rng_engine);
    end
    alloc_entry = -1;

    // ALLOCATION
    if (chance(rng_engine, valid_percent)) begin
      count = 0;
      for (int entry = 0; entry < entries; entry++)
        if (!eng_phase[entry][PH_LIVE]) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0)
            alloc_entry = entry;
        end
      if (alloc_entry >= 0) begin
        bit exp_ack;
        engine_plan(alloc_entry);
        case (eng_class[alloc_entry])
          CLASS_READ: exp_ack = chance(rng_engine, 80);
          CLASS_DATALESS: exp_ack = chance(rng_engine, 60);
          default: exp_ack = chance(rng_engine, 30);
        endcase
        valid[TAP_REQ_IN] = 1'b1;
        chosen[TAP_REQ_IN] = alloc_entry;
        flit[TAP_REQ_IN] = req_flit(12'(alloc_entry), alloc_opcode(eng_class[alloc_entry]), eng_src[alloc_entry],
                                    eng_txn[alloc_entry], eng_line[alloc_entry], eng_ns[alloc_entry], exp_ack,
                                    rand_flit(rng_engine));
      end
    end

    // SNOOPS
    if (chance(rng_engine, valid_percent)) begin
      count = 0;
      for (int entry = 0; entry < entries; entry++)
        if (eng_phase[entry][PH_LIVE] && eng_class[entry] != CLASS_FREE && eng_sent[entry] < eng_snoops[entry]) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0)
            chosen[TAP_SNP_OUT] = entry;
        end
      if (chosen[TAP_SNP_OUT] >= 0) begin
        int entry;
        entry = chosen[TAP_SNP_OUT];
        valid[TAP_SNP_OUT] = 1'b1;
        slot_of[TAP_SNP_OUT] = eng_sent[entry];
        flit[TAP_SNP_OUT] = snp_flit(12'(entry), chance(rng_engine, 50) ? OP_SNP_SHARED : OP_SNP_UNIQUE,
                                     eng_target[entry][eng_sent[entry]], eng_line[entry], eng_ns[entry],
                                     rand_flit(rng_engine));
      end
    end

    // RSP IN
    if (chance(rng_engine, valid_percent)) begin
      count = 0;
      for (int entry = 0; entry < entries; entry++) begin
        if (!eng_phase[entry][PH_LIVE] || eng_class[entry] == CLASS_FREE)
          continue;
        for (int slot = 0; slot < 2; slot++)
          if (slot < eng_sent[entry] && eng_left[entry][slot] > 0 && !eng_with_data[entry][slot]) begin
            count = count + 1;
            if (rand_below(rng_engine, count) == 0) begin
              chosen[TAP_RSP_IN] = entry;
              slot_of[TAP_RSP_IN] = slot;
            end
          end
        if (eng_phase[entry][PH_EXP_ACK] && eng_phase[entry][PH_COMP_SENT] &&
            (eng_class[entry] != CLASS_READ || data_of(entry) <= 1)) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0) begin
            chosen[TAP_RSP_IN] = entry;
            slot_of[TAP_RSP_IN] = -1;
          end
        end
      end
      if (chosen[TAP_RSP_IN] >= 0) begin
        int entry;
        entry = chosen[TAP_RSP_IN];
        valid[TAP_RSP_IN] = 1'b1;
        if (slot_of[TAP_RSP_IN] >= 0)
          flit[TAP_RSP_IN] = rsp_flit(OP_SNP_RESP, 12'(entry), rand32(rng_engine)[11:0],
                                      eng_target[entry][slot_of[TAP_RSP_IN]], HN_NODE, rand_flit(rng_engine));
        else
          flit[TAP_RSP_IN] = rsp_flit(OP_COMP_ACK, 12'(entry), rand32(rng_engine)[11:0], eng_src[entry], HN_NODE,
                                      rand_flit(rng_engine));
      end
    end

    // RSP OUT
    if (chance(rng_engine, valid_percent)) begin
      logic [4:0] pick_opcode;
      count = 0;
      pick_opcode = '0;
      for (int entry = 0; entry < entries; entry++) begin
        logic [4:0] opcode;
        opcode = '0;
        if (!eng_phase[entry][PH_LIVE] || eng_class[entry] == CLASS_FREE || !snoops_done(entry) || snp_of(entry) != 0)
          continue;
        case (eng_class[entry])
          CLASS_DATALESS:
            if (!eng_phase[entry][PH_COMP_SENT]) opcode = OP_COMP;
          CLASS_WRITE:
            if (!eng_phase[entry][PH_DBID_SENT])
              opcode = (eng_dbid_first[entry] || eng_phase[entry][PH_COMP_SENT]) ? OP_DBID_RESP : OP_COMP_DBID_RESP;
            else if (!eng_phase[entry][PH_COMP_SENT])
              opcode = OP_COMP;
          default:
            if (!eng_phase[entry][PH_COMP_SENT] && data_of(entry) == 0) opcode = OP_COMP;
        endcase
        if (opcode != 0) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0) begin
            chosen[TAP_RSP_OUT] = entry;
            pick_opcode = opcode;
          end
        end
      end
      if (chosen[TAP_RSP_OUT] >= 0) begin
        int entry;
        entry = chosen[TAP_RSP_OUT];
        valid[TAP_RSP_OUT] = 1'b1;
        flit[TAP_RSP_OUT] = rsp_flit(pick_opcode, eng_txn[entry], 12'(entry), HN_NODE, eng_src[entry],
                                     rand_flit(rng_engine));
      end
    end

    // DAT IN
    if (chance(rng_engine, valid_percent)) begin
      count = 0;
      for (int entry = 0; entry < entries; entry++) begin
        if (!eng_phase[entry][PH_LIVE] || eng_class[entry] == CLASS_FREE)
          continue;
        // A SnpResp and a SnpRespData together need three beats outstanding.
        for (int slot = 0; slot < 2; slot++)
          if (slot < eng_sent[entry] && eng_left[entry][slot] > 0 && eng_with_data[entry][slot] &&
              (chosen[TAP_RSP_IN] != entry || slot_of[TAP_RSP_IN] < 0 || snp_of(entry) >= 3)) begin
            count = count + 1;
            if (rand_below(rng_engine, count) == 0) begin
              chosen[TAP_DAT_IN] = entry;
              slot_of[TAP_DAT_IN] = slot;
            end
          end
        if (eng_class[entry] == CLASS_WRITE && eng_phase[entry][PH_DBID_SENT] && data_of(entry) > 0) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0) begin
            chosen[TAP_DAT_IN] = entry;
            slot_of[TAP_DAT_IN] = -1;
          end
        end
      end
      if (chosen[TAP_DAT_IN] >= 0) begin
        int entry;
        entry = chosen[TAP_DAT_IN];
        valid[TAP_DAT_IN] = 1'b1;
        if (slot_of[TAP_DAT_IN] >= 0)
          flit[TAP_DAT_IN] = dat_flit(chance(rng_engine, 30) ? OP_SNP_RESP_DATA_PTL : OP_SNP_RESP_DATA,
                                      12'(entry), rand32(rng_engine)[11:0],
                                      eng_target[entry][slot_of[TAP_DAT_IN]], HN_NODE,
                                      eng_left[entry][slot_of[TAP_DAT_IN]] == 2 ? 2'd0 : 2'd2, rand_flit(rng_engine));
        else
          flit[TAP_DAT_IN] = dat_flit(chance(rng_engine, 50) ? OP_COPY_BACK_WR_DATA : OP_NON_COPY_BACK_WR_DATA,
                                      12'(entry), rand32(rng_engine)[11:0], eng_src[entry], HN_NODE,
                                      data_of(entry) == 2 ? 2'd0 : 2'd2, rand_flit(rng_engine));
      end
    end

    // DAT OUT
    if (chance(rng_engine, valid_percent)) begin
      count = 0;
      for (int entry = 0; entry < entries; entry++)
        if (eng_phase[entry][PH_LIVE] && eng_class[entry] == CLASS_READ && snoops_done(entry) &&
            snp_of(entry) == 0 && data_of(entry) > 0) begin
          count = count + 1;
          if (rand_below(rng_engine, count) == 0)
            chosen[TAP_DAT_OUT] = entry;
        end
      if (chosen[TAP_DAT_OUT] >= 0) begin
        int entry;
        entry = chosen[TAP_DAT_OUT];
        valid[TAP_DAT_OUT] = 1'b1;
        flit[TAP_DAT_OUT] = dat_flit(OP_COMP_DATA, eng_txn[entry], 12'(entry), HN_NODE, eng_src[entry],
                                     data_of(entry) == 2 ? 2'd0 : 2'd2, rand_flit(rng_engine));
      end
    end

    for (int tap = 0; tap < TAPS; tap++)
      if (valid[tap])
        eng_events = eng_events + 1;

    // VIOLATIONS
    // Only kinds that leave the phase table as the plan expects, or that the
    // plan follows from the phase, so the traffic stays mostly legal.
    for (int tap = 0; tap < TAPS; tap++) begin
      if (rand_below(rng_engine, 1000) >= violation_permille)
        continue;
      eng_violations = eng_violations + 1;
      if (valid[tap]) begin
        int entry;
        entry = chosen[tap];
        case (tap)
          TAP_SNP_OUT: flit[tap][79] = ~flit[tap][79];
          TAP_RSP_IN, TAP_DAT_IN:
            if (slot_of[tap] >= 0)
              flit[tap][17:11] = other_node(eng_vector[entry] | (64'(1) << eng_target[entry][slot_of[tap]][5:0]));
            else
              flit[tap][17:11] = flit[tap][17:11] ^ 7'h21;
          TAP_RSP_OUT, TAP_DAT_OUT:
            if (chance(rng_engine, 50))
              flit[tap][10:4] = flit[tap][10:4] ^ 7'h11;
            else
              flit[tap][29:18] = flit[tap][29:18] ^ 12'h801;
          default: ;
        endcase
      end else begin
        int pick;
        pick = rand_below(rng_engine, 4);
        valid[tap] = 1'b1;
        flit[tap] = with_opcode(tap, rand_flit(rng_engine), event_opcode(tap));
        if (pick == 0 || tap == TAP_REQ_IN) begin
          flit[tap] = with_index(tap, flit[tap], 12'(entries + rand_below(rng_engine, 4096 - entries)));
        end else begin
          int entry;
          entry = rand_below(rng_engine, entries);
          if (pick == 1 && tap == TAP_RSP_OUT && eng_phase[entry][PH_LIVE] && eng_phase[entry][PH_COMP_SENT])
            flit[tap] = rsp_flit(OP_COMP, eng_txn[entry], 12'(entry), HN_NODE, eng_src[entry], rand_flit(rng_engine));
          else if (pick == 2 && tap == TAP_RSP_IN && eng_phase[entry][PH_LIVE] && snp_of(entry) == 0 &&
                   chosen[TAP_DAT_IN] != entry)
            flit[tap] = rsp_flit(OP_SNP_RESP, 12'(entry), '0, rand32(rng_engine)[6:0], HN_NODE, rand_flit(rng_engine));
          else if (pick == 3 && tap == TAP_RSP_IN && eng_phase[entry][PH_LIVE] && !eng_phase[entry][PH_COMP_SENT])
            flit[tap] = rsp_flit(OP_COMP_ACK, 12'(entry), '0, eng_src[entry], HN_NODE, rand_flit(rng_engine));
          else if (!eng_phase[entry][PH_LIVE] && entry != alloc_entry)
            flit[tap] = with_index(tap, flit[tap], 12'(entry));
          else
            flit[tap] = with_index(tap, flit[tap], 12'(entries + rand_below(rng_engine, 4096 - entries)));
        end
      end
    end

    // FILLER
    for (int tap = 0; tap < TAPS; tap++)
      if (!valid[tap] && (fill_idle || chance(rng_engine, 15))) begin
        valid[tap] = 1'b1;
        flit[tap] = with_opcode(tap, rand_flit(rng_engine), filler_opcode(tap));
      end

    // PLAN PROGRESS
    if (chosen[TAP_SNP_OUT] >= 0)
      eng_sent[chosen[TAP_SNP_OUT]] = eng_sent[chosen[TAP_SNP_OUT]] + 1;
    if (chosen[TAP_RSP_IN] >= 0 && slot_of[TAP_RSP_IN] >= 0)
      eng_left[chosen[TAP_RSP_IN]][slot_of[TAP_RSP_IN]] = 0;
    if (chosen[TAP_DAT_IN] >= 0 && slot_of[TAP_DAT_IN] >= 0)
      eng_left[chosen[TAP_DAT_IN]][slot_of[TAP_DAT_IN]] = eng_left[chosen[TAP_DAT_IN]][slot_of[TAP_DAT_IN]] - 1;

    for (int tap = 0; tap < TAPS; tap++) begin
      if (valid[tap]) begin
        eng_flits = eng_flits + 1;
        put(tap, flit[tap]);
      end
    end
    mirror_apply(valid, flit);
  endtask

  // The driver stages each cycle of traffic right after it drives the last.
  task automatic engine_run(input int cycles);
    engine_on = 1'b1;
    tick(cycles);
    engine_on = 1'b0;
  endtask

  // RANDOM REGISTER TRAFFIC
  bit ahb_random_on;
  bit ahb_random_idle;

  task automatic ahb_random_traffic();
    logic [11:0] addresses [12];
    addresses = '{A_ID, A_RULE_ENABLE, A_IRQ_ENABLE, A_STATUS, A_LOG_DROPS, A_UNCHECKED,
                  12'h018, 12'h03C, 12'h078, A_FLITS + 12'(4 * rand_below(rng_test, 6)),
                  A_VIOLATIONS + 12'(4 * rand_below(rng_test, 14)), 12'hFFC};
    ahb_random_idle = 1'b0;
    while (ahb_random_on) begin
      int          pick;
      int          ids [4];
      logic [11:0] addr;
      logic [31:0] value;
      pick = rand_below(rng_test, 8);
      addr = addresses[rand_below(rng_test, 12)];
      case (pick)
        0: begin
          // write and read back to back
          value = {rand32(rng_test)[31:14], rule_enable};
          ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b1, value, ids[0]);
          ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b0, '0, ids[1]);
          ahb_wait(ids[1]);
          if (ahb_result[ids[1]][13:0] !== rule_enable)
            fail($sformatf("RULE_ENABLE read right after its write gives %h", ahb_result[ids[1]]));
        end
        1: begin
          ahb_push(AHB_TRANSFER, addr, 1'b0, '0, ids[0]);
          ahb_push(AHB_IDLE, addr, 1'b0, '0, ids[1]);
          ahb_push(AHB_TRANSFER, A_ID, 1'b0, '0, ids[2]);
          ahb_push(AHB_BUSY, addr, 1'b1, '0, ids[3]);
          ahb_wait(ids[3]);
          if (ahb_result[ids[2]] !== id_value)
            fail($sformatf("ID reads %h", ahb_result[ids[2]]));
        end
        2: begin
          ahb_push(AHB_TRANSFER, 12'h018, 1'b1, rand32(rng_test), ids[0]);
          ahb_push(AHB_TRANSFER, 12'h018, 1'b0, '0, ids[1]);
          ahb_push(AHB_UNSELECTED, A_RULE_ENABLE, 1'b1, 32'h0, ids[2]);
          ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b0, '0, ids[3]);
          ahb_wait(ids[3]);
          if (ahb_result[ids[1]] !== '0)
            fail($sformatf("unlisted address reads %h", ahb_result[ids[1]]));
          if (ahb_result[ids[3]][13:0] !== rule_enable)
            fail("a write without ahb_hsel changed RULE_ENABLE");
        end
        3: begin
          ahb_push(AHB_TRANSFER, A_FLITS + 12'(4 * rand_below(rng_test, 6)), 1'b0, '0, ids[0]);
          ahb_push(AHB_TRANSFER, A_VIOLATIONS + 12'(4 * rand_below(rng_test, 14)), 1'b0, '0, ids[1]);
          ahb_push(AHB_TRANSFER, A_STATUS, 1'b0, '0, ids[2]);
          ahb_wait(ids[2]);
        end
        4: begin
          ahb_push(AHB_TRANSFER, A_STATUS, 1'b1, 32'(rand32(rng_test)[0]) << 8, ids[0]);
          ahb_push(AHB_TRANSFER, A_ID, 1'b1, rand32(rng_test), ids[1]);
          ahb_push(AHB_TRANSFER, A_FLITS, 1'b1, rand32(rng_test), ids[2]);
          ahb_wait(ids[2]);
        end
        5: begin
          ahb_push(AHB_TRANSFER, A_IRQ_ENABLE, 1'b1, 32'd1, ids[0]);
          ahb_push(AHB_TRANSFER, A_IRQ_ENABLE, 1'b0, '0, ids[1]);
          ahb_wait(ids[1]);
          if (ahb_result[ids[1]][0] !== 1'b1)
            fail("IRQ_ENABLE read right after its write gives 0");
        end
        default: begin
          ahb_push(AHB_TRANSFER, addr, 1'b0, '0, ids[0]);
          ahb_wait(ids[0]);
        end
      endcase
      repeat (rand_below(rng_test, 4))
        @(posedge cfg_clk);
    end
    ahb_random_idle = 1'b1;
  endtask

  task automatic start_ahb_random();
    ahb_random_on = 1'b1;
    ahb_random_idle = 1'b0;
    fork
      ahb_random_traffic();
    join_none
  endtask

  task automatic stop_ahb_random();
    ahb_random_on = 1'b0;
    while (!ahb_random_idle)
      @(posedge cfg_clk);
  endtask

  // POWER-UP
  task automatic power_up(input real hold_ns);
    hn_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(hold_ns);
    compare_on = 1'b1;
    stream_checks = 1'b1;
    drive_hn_reset(1'b1);
    drive_cfg_reset(1'b1);
    repeat (4)
      @(posedge cfg_clk);
    tick(2);
    reg_read(A_ID, id_value);
    entries = int'(id_value[7:0]);
    if (entries == 0)
      entries = 256;
    if (id_value[31:8] !== {ID_REVISION, 8'(RULES), 8'(TAPS)})
      fail($sformatf("ID reads %h", id_value));
    if (entries < 96 || entries > 128) begin
      fail($sformatf("ID gives ENTRIES %0d, outside 96 to 128", entries));
      entries = 96;
    end
    $display("test %s: ENTRIES %0d", test_name, entries);
  endtask

  // WORKLOAD
  task automatic run_workload();
    localparam int WINDOW = 3000;
    logic [31:0] count;
    longint      total;
    set_irq_enable(1'b1);
    ready_mode = READY_HIGH;
    collect = 1'b1;
    valid_percent = 100;
    fill_idle = 1'b1;
    violation_permille = 0;
    hazard_percent = 0;
    eng_flits = 0;
    eng_events = 0;
    engine_run(WINDOW);
    total = 0;
    check_records("workload");
    tick(24);
    for (int tap = 0; tap < TAPS; tap++) begin
      reg_read(A_FLITS + 12'(4 * tap), count);
      if (count != WINDOW)
        fail($sformatf("FLITS[%0d] reads %0d after %0d cycles with every tap valid", tap, count, WINDOW));
      total = total + longint'(count);
    end
    for (int rule = 0; rule < RULES; rule++)
      reg_expect(A_VIOLATIONS + 12'(4 * rule), '0, $sformatf("workload VIOLATIONS[%0d]", rule));
    $display("workload: %0d flits in %0d cycles, %0d of them events", total, WINDOW, eng_events);
    $display("FIGURE flits_per_cycle %0.3f", real'(total) / real'(WINDOW));
  endtask

  // RULES
  task automatic run_rules();
    flit_t flit;
    flit_t flits [TAPS];
    int    oor;
    set_irq_enable(1'b1);
    ready_mode = READY_HIGH;
    collect = 1'b1;
    measure_latency = 1'b1;
    oor = entries;

    // ALLOC_LIVE
    send(TAP_REQ_IN, f_alloc(1, OP_READ_SHARED, RN_A, 12'h101, line_of(1), 1'b1));
    tick(2);
    flit = f_alloc(1, OP_READ_CLEAN, RN_B, 12'h102, line_of(1), 1'b0);
    send(TAP_REQ_IN, flit);
    expect_record(TAP_REQ_IN, flit, rule_bit(R_ALLOC_LIVE), tap_bit(TAP_REQ_IN), phase_of(1, 0, 1, 0, 0, 0, 2));
    check_records("ALLOC_LIVE");

    // INDEX_RANGE on every tap in one cycle, then alone
    flits[TAP_REQ_IN] = req_flit(12'(oor), OP_READ_SHARED, RN_A, 12'h111, line_of(2), 1'b0, 1'b1, rand_flit(rng_test));
    flits[TAP_SNP_OUT] = f_snoop_at(200, RN_B, line_of(2), 1'b0);
    flits[TAP_RSP_IN] = f_comp_ack(oor + 1, RN_A);
    flits[TAP_RSP_OUT] = f_rsp_out(OP_COMP, 4095, RN_A, 12'h111);
    flits[TAP_DAT_IN] = f_wr_data(oor, RN_A, 2'd0);
    flits[TAP_DAT_OUT] = f_comp_data_to(200, 2'd0, RN_A, 12'h111);
    for (int tap = 0; tap < TAPS; tap++)
      put(tap, flits[tap]);
    tick();
    expect_record(TAP_REQ_IN, flits[TAP_REQ_IN], rule_bit(R_INDEX_RANGE), 6'h3F, '0);
    for (int tap = 1; tap < TAPS; tap++)
      count_rules(rule_bit(R_INDEX_RANGE));
    tick(3);
    for (int tap = 0; tap < TAPS; tap++) begin
      send(tap, flits[tap]);
      expect_record(tap, flits[tap], rule_bit(R_INDEX_RANGE), tap_bit(tap), '0);
      tick(3);
    end
    check_records("INDEX_RANGE");

    // NOT_LIVE on every tap but REQ in
    flits[TAP_SNP_OUT] = f_snoop_at(2, RN_B, line_of(2), 1'b0);
    flits[TAP_RSP_IN] = f_comp_ack(2, RN_A);
    flits[TAP_RSP_OUT] = f_rsp_out(OP_COMP, 2, RN_A, 12'h111);
    flits[TAP_DAT_IN] = f_wr_data(3, RN_A, 2'd0);
    flits[TAP_DAT_OUT] = f_comp_data_to(3, 2'd0, RN_A, 12'h111);
    for (int tap = 1; tap < TAPS; tap++) begin
      send(tap, flits[tap]);
      expect_record(tap, flits[tap], rule_bit(R_NOT_LIVE), tap_bit(tap), '0);
      tick(3);
    end
    flit = f_snp_resp(3, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_RSP_IN), '0);
    check_records("NOT_LIVE");

    // SNOOP_ADDRESS
    send(TAP_REQ_IN, f_alloc(4, OP_READ_UNIQUE, RN_A, 12'h104, line_of(4), 1'b1));
    tick(2);
    flit = f_snoop_at(4, RN_B, line_of(4) ^ (42'(1) << 41), 1'b0);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_SNOOP_ADDRESS), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2));
    tick(3);
    flit = f_snoop_at(4, RN_C, line_of(4), 1'b1);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_SNOOP_ADDRESS), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 2, 2));
    tick(3);
    send(TAP_REQ_IN, f_alloc(5, OP_READ_SHARED, RN_A, 12'h105, line_of(5), 1'b1));
    send(TAP_SNP_OUT, f_snoop(5, RN_B));
    tick(3);
    send(TAP_REQ_IN, f_alloc(6, OP_READ_SHARED, RN_A, 12'h106, line_of(6), 1'b1));
    flit = f_snoop_at(6, RN_B, line_of(6) ^ 42'h100, 1'b0);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_SNOOP_ADDRESS), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2));
    check_records("SNOOP_ADDRESS");

    // SNOOP_RESPONSE
    send(TAP_REQ_IN, f_alloc(7, OP_READ_SHARED, RN_A, 12'h107, line_of(7), 1'b1));
    send(TAP_SNP_OUT, f_snoop(7, RN_B));
    send(TAP_RSP_IN, f_snp_resp(7, RN_B));
    tick(2);
    flit = f_snp_resp(7, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h107);
    tick(3);
    flit = f_snp_data(7, RN_B, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_DAT_IN), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h107);
    tick(3);
    send(TAP_REQ_IN, f_alloc(8, OP_READ_SHARED, RN_A, 12'h108, line_of(8), 1'b1));
    send(TAP_SNP_OUT, f_snoop(8, RN_B));
    tick(2);
    put(TAP_RSP_IN, f_snp_resp(8, RN_B));
    flit = f_snp_data(8, RN_B, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_DAT_IN), phase_of(1, 0, 1, 0, 0, 2, 2),
                  RN_A, 12'h108);
    tick(3);
    send(TAP_REQ_IN, f_alloc(9, OP_READ_SHARED, RN_A, 12'h109, line_of(9), 1'b1));
    send(TAP_SNP_OUT, f_snoop(9, RN_B));
    send(TAP_DAT_IN, f_snp_data(9, RN_B, 2'd0));
    tick(2);
    flit = f_snp_resp(9, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 1, 2),
                  RN_A, 12'h109);
    check_records("SNOOP_RESPONSE");

    // SNOOP_RESPONDER
    send(TAP_REQ_IN, f_alloc(10, OP_READ_SHARED, RN_A, 12'h10A, line_of(10), 1'b1));
    send(TAP_SNP_OUT, f_snoop(10, RN_B));
    send(TAP_SNP_OUT, f_snoop(10, RN_C));
    tick(2);
    flit = f_snp_resp(10, RN_D);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONDER), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 4, 2),
                  RN_A, 12'h10A);
    tick(3);
    flit = f_snp_data(10, RN_E, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SNOOP_RESPONDER), tap_bit(TAP_DAT_IN), phase_of(1, 0, 1, 0, 0, 2, 2),
                  RN_A, 12'h10A);
    check_records("SNOOP_RESPONDER");

    // COMPACK
    send(TAP_REQ_IN, f_alloc(11, OP_CLEAN_UNIQUE, RN_A, 12'h10B, line_of(11), 1'b1));
    tick(2);
    flit = f_comp_ack(11, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_COMPACK), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 0, 0),
                  RN_A, 12'h10B);
    tick(3);
    send(TAP_REQ_IN, f_alloc(12, OP_WRITE_BACK_FULL, RN_A, 12'h10C, line_of(12), 1'b0));
    send(TAP_RSP_OUT, f_comp_dbid(12));
    tick(2);
    flit = f_comp_ack(12, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_COMPACK), tap_bit(TAP_RSP_IN), phase_of(1, 1, 0, 1, 1, 0, 2),
                  RN_A, 12'h10C);
    check_records("COMPACK");

    // SOURCE
    send(TAP_REQ_IN, f_alloc(13, OP_CLEAN_UNIQUE, RN_A, 12'h10D, line_of(13), 1'b1));
    send(TAP_RSP_OUT, f_comp(13));
    tick(2);
    flit = f_comp_ack(13, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SOURCE), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 1, 0, 0, 0),
                  RN_A, 12'h10D);
    tick(3);
    send(TAP_REQ_IN, f_alloc(14, OP_WRITE_BACK_FULL, RN_A, 12'h10E, line_of(14), 1'b0));
    send(TAP_RSP_OUT, f_comp_dbid(14));
    tick(2);
    flit = f_wr_data(14, RN_B, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SOURCE), tap_bit(TAP_DAT_IN), phase_of(1, 1, 0, 1, 1, 0, 2),
                  RN_A, 12'h10E);
    check_records("SOURCE");

    // REPEATED
    send(TAP_REQ_IN, f_alloc(15, OP_CLEAN_UNIQUE, RN_A, 12'h10F, line_of(15), 1'b1));
    send(TAP_RSP_OUT, f_comp(15));
    tick(2);
    flit = f_comp(15);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 1, 0, 0, 0),
                  RN_A, 12'h10F);
    tick(3);
    send(TAP_REQ_IN, f_alloc(16, OP_WRITE_NO_SNP_FULL, RN_A, 12'h110, line_of(16), 1'b0));
    send(TAP_RSP_OUT, f_dbid(16));
    tick(2);
    flit = f_dbid(16);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED), tap_bit(TAP_RSP_OUT), phase_of(1, 1, 0, 0, 1, 0, 2),
                  RN_A, 12'h110);
    tick(3);
    flit = f_comp_dbid(16);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED), tap_bit(TAP_RSP_OUT), phase_of(1, 1, 0, 0, 1, 0, 2),
                  RN_A, 12'h110);
    check_records("REPEATED");

    // KIND
    send(TAP_REQ_IN, f_alloc(17, OP_WRITE_BACK_FULL, RN_A, 12'h111, line_of(17), 1'b0));
    tick(2);
    flit = f_comp(17);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 1, 0, 0, 0, 0, 2),
                  RN_A, 12'h111);
    tick(3);
    send(TAP_REQ_IN, f_alloc(18, OP_READ_SHARED, RN_A, 12'h112, line_of(18), 1'b1));
    tick(2);
    flit = f_comp(18);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h112);
    tick(3);
    send(TAP_REQ_IN, f_alloc(19, OP_READ_SHARED, RN_A, 12'h113, line_of(19), 1'b1));
    tick(2);
    flit = f_dbid(19);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h113);
    tick(3);
    send(TAP_REQ_IN, f_alloc(20, OP_READ_SHARED, RN_A, 12'h114, line_of(20), 1'b1));
    tick(2);
    flit = f_comp_dbid(20);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h114);
    tick(3);
    send(TAP_REQ_IN, f_alloc(21, OP_WRITE_BACK_FULL, RN_A, 12'h115, line_of(21), 1'b0));
    tick(2);
    flit = f_comp_data(21, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_DAT_OUT), phase_of(1, 1, 0, 0, 0, 0, 2),
                  RN_A, 12'h115);
    tick(3);
    send(TAP_REQ_IN, f_alloc(22, OP_CLEAN_SHARED, RN_A, 12'h116, line_of(22), 1'b0));
    tick(2);
    flit = f_comp_data(22, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 0, 0, 0, 0, 0),
                  RN_A, 12'h116);
    check_records("KIND");

    // EARLY_COMPLETION
    send(TAP_REQ_IN, f_alloc(23, OP_READ_SHARED, RN_A, 12'h117, line_of(23), 1'b1));
    send(TAP_SNP_OUT, f_snoop(23, RN_B));
    tick(2);
    flit = f_comp_data(23, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_DAT_OUT),
                  phase_of(1, 0, 1, 0, 0, 2, 2), RN_A, 12'h117);
    tick(3);
    send(TAP_REQ_IN, f_alloc(24, OP_CLEAN_UNIQUE, RN_A, 12'h118, line_of(24), 1'b1));
    send(TAP_SNP_OUT, f_snoop(24, RN_B));
    tick(2);
    flit = f_comp(24);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 0, 0, 2, 0), RN_A, 12'h118);
    tick(3);
    send(TAP_REQ_IN, f_alloc(25, OP_WRITE_UNIQUE_FULL, RN_A, 12'h119, line_of(25), 1'b1));
    send(TAP_SNP_OUT, f_snoop(25, RN_B));
    tick(2);
    flit = f_comp_dbid(25);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 1, 1, 0, 0, 2, 2), RN_A, 12'h119);
    check_records("EARLY_COMPLETION");

    // TARGET
    send(TAP_REQ_IN, f_alloc(26, OP_READ_SHARED, RN_A, 12'h11A, line_of(26), 1'b1));
    tick(2);
    flit = f_comp_data_to(26, 2'd0, RN_B, 12'h11A);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_TARGET), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h11A);
    tick(3);
    send(TAP_REQ_IN, f_alloc(27, OP_READ_SHARED, RN_A, 12'h11B, line_of(27), 1'b1));
    tick(2);
    flit = f_comp_data_to(27, 2'd0, RN_A, 12'h999);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_TARGET), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h11B);
    tick(3);
    send(TAP_REQ_IN, f_alloc(28, OP_WRITE_BACK_FULL, RN_A, 12'h11C, line_of(28), 1'b0));
    tick(2);
    flit = f_rsp_out(OP_DBID_RESP, 28, RN_C, 12'h11C);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_TARGET), tap_bit(TAP_RSP_OUT), phase_of(1, 1, 0, 0, 0, 0, 2),
                  RN_A, 12'h11C);
    check_records("TARGET");

    // WRITE_DATA
    send(TAP_REQ_IN, f_alloc(29, OP_WRITE_BACK_FULL, RN_A, 12'h11D, line_of(29), 1'b0));
    tick(2);
    flit = f_wr_data(29, RN_A, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_WRITE_DATA), tap_bit(TAP_DAT_IN), phase_of(1, 1, 0, 0, 0, 0, 2),
                  RN_A, 12'h11D);
    tick(3);
    send(TAP_REQ_IN, f_alloc(30, OP_READ_SHARED, RN_A, 12'h11E, line_of(30), 1'b0));
    tick(2);
    flit = f_wr_data(30, RN_A, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_WRITE_DATA), tap_bit(TAP_DAT_IN), phase_of(1, 0, 0, 0, 0, 0, 2),
                  RN_A, 12'h11E);
    tick(3);
    send(TAP_REQ_IN, f_alloc(31, OP_WRITE_NO_SNP_FULL, RN_A, 12'h11F, line_of(31), 1'b0));
    send(TAP_RSP_OUT, f_dbid(31));
    send(TAP_DAT_IN, f_wr_data(31, RN_A, 2'd0));
    send(TAP_DAT_IN, f_wr_data(31, RN_A, 2'd2));
    tick(2);
    flit = f_wr_data(31, RN_A, 2'd2);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_WRITE_DATA), tap_bit(TAP_DAT_IN), phase_of(1, 1, 0, 0, 1, 0, 0),
                  RN_A, 12'h11F);
    check_records("WRITE_DATA");

    // HAZARD
    send(TAP_REQ_IN, f_alloc(32, OP_READ_SHARED, RN_A, 12'h120, line_of(32), 1'b1));
    send(TAP_SNP_OUT, f_snoop(32, RN_B));
    send(TAP_REQ_IN, f_alloc(33, OP_READ_SHARED, RN_C, 12'h121, line_of(32), 1'b1));
    tick(2);
    flit = f_snoop(33, RN_D);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2));
    check_records("HAZARD");

    // SEVERAL RULES ON ONE FLIT
    send(TAP_REQ_IN, f_alloc(34, OP_CLEAN_UNIQUE, RN_A, 12'h122, line_of(34), 1'b1));
    send(TAP_RSP_OUT, f_comp(34));
    tick(2);
    flit = f_rsp_out(OP_COMP, 34, RN_B, 12'h122);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED) | rule_bit(R_TARGET), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 1, 0, 0, 0), RN_A, 12'h122);
    check_records("REPEATED and TARGET");

    // RULE ENABLE MASK
    set_rule_enable(14'h3FFF & ~rule_bit(R_TARGET));
    send(TAP_REQ_IN, f_alloc(35, OP_CLEAN_UNIQUE, RN_A, 12'h123, line_of(35), 1'b1));
    send(TAP_RSP_OUT, f_comp(35));
    tick(2);
    flit = f_rsp_out(OP_COMP, 35, RN_B, 12'h123);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED) | rule_bit(R_TARGET), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 1, 0, 0, 0), RN_A, 12'h123);
    check_records("TARGET disabled");
    set_rule_enable(14'h3FFF & ~rule_bit(R_NOT_LIVE));
    send(TAP_RSP_IN, f_comp_ack(36, RN_A));
    tick(3);
    flit = f_comp_ack(oor, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_RSP_IN), '0);
    check_records("NOT_LIVE disabled");
    set_rule_enable(14'h3FFF);
    reg_expect(A_RULE_ENABLE, 32'h3FFF, "RULE_ENABLE");

    check_counters("rules");
    reg_expect(A_STATUS, 32'h0, "STATUS");
    if (latency_samples == 0)
      fail("no flag latency was measured");
    $display("rules: flag latency measured on %0d records", latency_samples);
    $display("FIGURE flag_latency_cycles %0d", worst_latency);
  endtask

  // PROTOCOL
  task automatic run_protocol();
    flit_t flit;
    flit_t flits [TAPS];
    int    last;
    set_irq_enable(1'b1);
    ready_mode = READY_HIGH;
    collect = 1'b1;

    // read with two snoops, SnpResp and SnpRespData together, CompAck with the last beat
    send(TAP_REQ_IN, f_alloc(40, OP_READ_SHARED, RN_A, 12'h128, line_of(40), 1'b1));
    send(TAP_SNP_OUT, f_snoop(40, RN_B));
    send(TAP_SNP_OUT, f_snoop(40, RN_C));
    put(TAP_RSP_IN, f_snp_resp(40, RN_B));
    send(TAP_DAT_IN, f_snp_data(40, RN_C, 2'd0));
    send(TAP_DAT_IN, f_snp_data(40, RN_C, 2'd2));
    finish_read(40, 1'b1);
    probe_retired(40);
    check_records("read with snoops");

    // CompAck with the last write beat
    send(TAP_REQ_IN, f_alloc(41, OP_WRITE_UNIQUE_FULL, RN_A, 12'h129, line_of(41), 1'b1));
    send(TAP_RSP_OUT, f_comp_dbid(41));
    send(TAP_DAT_IN, f_wr_data(41, RN_A, 2'd0));
    put(TAP_RSP_IN, f_comp_ack(41, RN_A));
    send(TAP_DAT_IN, f_wr_data(41, RN_A, 2'd2));
    probe_retired(41);
    check_records("CompAck with the last write beat");

    // last write beat with a SnpResp
    send(TAP_REQ_IN, f_alloc(42, OP_WRITE_UNIQUE_FULL, RN_A, 12'h12A, line_of(42), 1'b0));
    send(TAP_SNP_OUT, f_snoop(42, RN_B));
    send(TAP_RSP_OUT, f_dbid(42));
    send(TAP_DAT_IN, f_wr_data(42, RN_A, 2'd0));
    put(TAP_RSP_IN, f_snp_resp(42, RN_B));
    send(TAP_DAT_IN, f_wr_data(42, RN_A, 2'd2));
    send(TAP_RSP_OUT, f_comp(42));
    probe_retired(42);
    check_records("last write beat with a SnpResp");

    // CompAck with a SnpRespData beat
    send(TAP_REQ_IN, f_alloc(43, OP_READ_SHARED, RN_A, 12'h12B, line_of(43), 1'b1));
    send(TAP_DAT_OUT, f_comp_data(43, 2'd0));
    send(TAP_DAT_OUT, f_comp_data(43, 2'd2));
    send(TAP_SNP_OUT, f_snoop(43, RN_B));
    put(TAP_RSP_IN, f_comp_ack(43, RN_A));
    send(TAP_DAT_IN, f_snp_data(43, RN_B, 2'd0));
    send(TAP_DAT_IN, f_snp_data(43, RN_B, 2'd2));
    probe_retired(43);
    check_records("CompAck with a SnpRespData beat");

    // six events on one entry in one cycle
    send(TAP_REQ_IN, f_alloc(53, OP_READ_SHARED, RN_A, 12'h135, line_of(53), 1'b1));
    send(TAP_SNP_OUT, f_snoop(53, RN_B));
    tick(2);
    flits[TAP_SNP_OUT] = f_snoop(53, RN_D);
    flits[TAP_RSP_IN] = f_snp_resp(53, RN_B);
    flits[TAP_RSP_OUT] = f_comp(53);
    flits[TAP_DAT_IN] = f_snp_data(53, RN_B, 2'd0);
    flits[TAP_DAT_OUT] = f_comp_data(53, 2'd0);
    flits[TAP_REQ_IN] = f_alloc(53, OP_READ_UNIQUE, RN_C, 12'h235, line_of(53), 1'b1);
    for (int tap = 0; tap < TAPS; tap++)
      put(tap, flits[tap]);
    tick();
    expect_record(TAP_REQ_IN, flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h39, phase_of(1, 0, 1, 0, 0, 2, 2));
    count_rules(rule_bit(R_KIND) | rule_bit(R_EARLY_COMPLETION));
    count_rules(rule_bit(R_SNOOP_RESPONSE));
    count_rules(rule_bit(R_EARLY_COMPLETION));
    tick(3);
    // a later SNOOP keeps the earlier targets, B stays a legal responder
    send(TAP_RSP_IN, f_snp_resp(53, RN_B));
    tick(3);
    flit = f_comp(53);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED) | rule_bit(R_KIND), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 1, 0, 0, 1), RN_C, 12'h235);
    tick(3);
    put(TAP_RSP_IN, f_comp_ack(53, RN_C));
    send(TAP_DAT_OUT, f_comp_data(53, 2'd2));
    probe_retired(53);
    check_records("six events on one entry");

    // lookups in the cycle of the ALLOC
    put(TAP_REQ_IN, f_alloc(44, OP_READ_SHARED, RN_A, 12'h12C, line_of(44), 1'b1));
    flits[TAP_RSP_IN] = f_comp_ack(44, RN_A);
    flits[TAP_DAT_OUT] = f_comp_data(44, 2'd0);
    put(TAP_RSP_IN, flits[TAP_RSP_IN]);
    put(TAP_DAT_OUT, flits[TAP_DAT_OUT]);
    tick();
    expect_record(TAP_RSP_IN, flits[TAP_RSP_IN], rule_bit(R_NOT_LIVE), 6'h24, '0);
    count_rules(rule_bit(R_NOT_LIVE));
    tick(3);
    flit = f_comp(44);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_REPEATED) | rule_bit(R_KIND), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 1, 0, 0, 1), RN_A, 12'h12C);
    tick(3);
    put(TAP_RSP_IN, f_comp_ack(44, RN_A));
    send(TAP_DAT_OUT, f_comp_data(44, 2'd2));
    probe_retired(44);
    check_records("lookup in the cycle of the ALLOC");

    // lookups in the cycle after the ALLOC
    send(TAP_REQ_IN, f_alloc(45, OP_READ_SHARED, RN_A, 12'h12D, line_of(45), 1'b1));
    finish_read(45, 1'b1);
    probe_retired(45);
    send(TAP_REQ_IN, f_alloc(46, OP_READ_SHARED, RN_A, 12'h12E, line_of(46), 1'b1));
    flit = f_comp_data_to(46, 2'd0, RN_B, 12'h12E);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_TARGET), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h12E);
    tick(3);
    send(TAP_REQ_IN, f_alloc(47, OP_CLEAN_UNIQUE, RN_D, 12'h12F, line_of(47), 1'b1));
    flit = f_comp_ack(47, RN_D);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_COMPACK), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 0, 0),
                  RN_D, 12'h12F);
    check_records("lookup in the cycle after the ALLOC");

    // snoop responses in the cycle after their SNOOP
    send(TAP_REQ_IN, f_alloc(48, OP_READ_SHARED, RN_A, 12'h130, line_of(48), 1'b1));
    send(TAP_SNP_OUT, f_snoop(48, RN_B));
    send(TAP_RSP_IN, f_snp_resp(48, RN_B));
    send(TAP_SNP_OUT, f_snoop(48, RN_C));
    flit = f_snp_resp(48, RN_D);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONDER), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 2, 2),
                  RN_A, 12'h130);
    tick(3);
    send(TAP_SNP_OUT, f_snoop(48, RN_E));
    send(TAP_DAT_IN, f_snp_data(48, RN_E, 2'd0));
    send(TAP_DAT_IN, f_snp_data(48, RN_E, 2'd2));
    finish_read(48, 1'b1);
    probe_retired(48);
    check_records("snoop response right after its SNOOP");

    // highest index in range, first indices out of range
    last = entries - 1;
    send(TAP_REQ_IN, f_alloc(last, OP_READ_NO_SNP, RN_A, 12'h1FF, line_of(last), 1'b0));
    tick(2);
    finish_read(last, 1'b0);
    tick(2);
    flit = f_comp_data(last, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_DAT_OUT), '0);
    tick(3);
    flit = req_flit(12'(entries), OP_READ_SHARED, RN_A, 12'h1FE, line_of(last), 1'b0, 1'b0, rand_flit(rng_test));
    send(TAP_REQ_IN, flit);
    expect_record(TAP_REQ_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_REQ_IN), '0);
    tick(3);
    flit = f_comp_data_to(entries, 2'd0, RN_A, 12'h1FE);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_DAT_OUT), '0);
    tick(3);
    flit = f_comp_ack(200, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_RSP_IN), '0);
    tick(3);
    flit = f_snoop_at(200, RN_B, line_of(last), 1'b0);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_SNP_OUT), '0);
    check_records("index range");

    // never-allocated entries
    flit = f_wr_data(60, RN_A, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_DAT_IN), '0);
    tick(3);
    flit = f_snp_data(61, RN_B, 2'd0);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_DAT_IN), '0);
    tick(3);
    flit = f_comp_data_to(62, 2'd0, RN_A, 12'h13E);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_DAT_OUT), '0);
    tick(3);
    flit = f_rsp_out(OP_COMP, 63, RN_A, 12'h13F);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_NOT_LIVE), tap_bit(TAP_RSP_OUT), '0);
    check_records("never-allocated entries");

    // reuse after a snoop with another target set
    send(TAP_REQ_IN, f_alloc(49, OP_READ_SHARED, RN_A, 12'h131, line_of(49), 1'b1));
    send(TAP_SNP_OUT, f_snoop(49, RN_B));
    send(TAP_RSP_IN, f_snp_resp(49, RN_B));
    finish_read(49, 1'b1);
    tick(2);
    send(TAP_REQ_IN, f_alloc(49, OP_READ_SHARED, RN_C, 12'h231, line_of(49), 1'b1));
    send(TAP_SNP_OUT, f_snoop(49, RN_D));
    send(TAP_SNP_OUT, f_snoop(49, RN_E));
    tick(2);
    flit = f_snp_resp(49, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONDER), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 4, 2),
                  RN_C, 12'h231);
    tick(3);
    send(TAP_RSP_IN, f_snp_resp(49, RN_D));
    finish_read(49, 1'b1);
    probe_retired(49);
    check_records("reuse after a snoop");

    // SNOOP and a snoop response together
    send(TAP_REQ_IN, f_alloc(50, OP_READ_SHARED, RN_A, 12'h132, line_of(50), 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(50, RN_B));
    flit = f_snp_resp(50, RN_B);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h132);
    tick(3);
    flit = f_comp_data(50, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_DAT_OUT),
                  phase_of(1, 0, 1, 0, 0, 2, 2), RN_A, 12'h132);
    tick(3);
    send(TAP_RSP_IN, f_snp_resp(50, RN_B));
    put(TAP_RSP_IN, f_comp_ack(50, RN_A));
    send(TAP_DAT_OUT, f_comp_data(50, 2'd2));
    probe_retired(50);
    check_records("SNOOP with its response");

    // CompAck and a completion together
    send(TAP_REQ_IN, f_alloc(51, OP_CLEAN_UNIQUE, RN_A, 12'h133, line_of(51), 1'b1));
    tick(2);
    put(TAP_RSP_OUT, f_comp(51));
    flit = f_comp_ack(51, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_COMPACK), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 0, 0, 0, 0),
                  RN_A, 12'h133);
    probe_retired(51);
    check_records("CompAck with a completion");

    // CompAck, DBID reissue and the new request together
    send(TAP_REQ_IN, f_alloc(52, OP_READ_SHARED, RN_A, 12'h134, line_of(52), 1'b1));
    send(TAP_DAT_OUT, f_comp_data(52, 2'd0));
    send(TAP_DAT_OUT, f_comp_data(52, 2'd2));
    tick(2);
    put(TAP_RSP_IN, f_comp_ack(52, RN_A));
    flits[TAP_REQ_IN] = f_alloc(52, OP_CLEAN_UNIQUE, RN_B, 12'h234, line_of(52), 1'b1);
    flits[TAP_RSP_OUT] = f_comp(52);
    put(TAP_REQ_IN, flits[TAP_REQ_IN]);
    put(TAP_RSP_OUT, flits[TAP_RSP_OUT]);
    tick();
    expect_record(TAP_REQ_IN, flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), 6'h09, phase_of(1, 0, 1, 1, 0, 0, 0));
    count_rules(rule_bit(R_REPEATED) | rule_bit(R_TARGET));
    tick(3);
    send(TAP_RSP_IN, f_comp_ack(52, RN_B));
    probe_retired(52);
    check_records("CompAck with a DBID reissue");

    // ALLOC with the last write beat
    send(TAP_REQ_IN, f_alloc(54, OP_WRITE_BACK_FULL, RN_A, 12'h136, line_of(54), 1'b0));
    send(TAP_RSP_OUT, f_comp_dbid(54));
    send(TAP_DAT_IN, f_wr_data(54, RN_A, 2'd0));
    tick(2);
    put(TAP_DAT_IN, f_wr_data(54, RN_A, 2'd2));
    flit = f_alloc(54, OP_READ_SHARED, RN_C, 12'h236, line_of(54), 1'b1);
    send(TAP_REQ_IN, flit);
    expect_record(TAP_REQ_IN, flit, rule_bit(R_ALLOC_LIVE), tap_bit(TAP_REQ_IN), phase_of(1, 1, 0, 1, 1, 0, 1));
    tick(3);
    flit = f_comp(54);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_C, 12'h236);
    tick(3);
    send(TAP_DAT_OUT, f_comp_data(54, 2'd0));
    put(TAP_RSP_IN, f_comp_ack(54, RN_C));
    send(TAP_DAT_OUT, f_comp_data(54, 2'd2));
    probe_retired(54);
    check_records("ALLOC with the last write beat");

    check_counters("protocol");
  endtask

  // HAZARD
  // Every entry is a hazard candidate for a served event on each of SNP out,
  // RSP out and DAT out, and is itself served on RSP out and DAT out, on a
  // line whose hash is all zeros or all ones.
  task automatic hash_sweep(input logic [41:0] line, input int first, input int last, input int base);
    flit_t flit;
    int    x_snoop;
    int    x_comp;
    int    x_data;
    int    holder;
    x_snoop = base;
    x_comp = base + 1;
    x_data = base + 2;
    holder = base + 3;
    send(TAP_REQ_IN, f_alloc(x_snoop, OP_READ_SHARED, RN_E, 12'h3F0, line, 1'b0));
    send(TAP_REQ_IN, f_alloc(holder, OP_READ_SHARED, RN_E, 12'h3F3, line, 1'b0));
    for (int entry = first; entry <= last; entry++) begin
      send(TAP_REQ_IN, f_alloc(entry, OP_READ_NO_SNP, RN_A, 12'(entry), line, 1'b0));
      put(TAP_SNP_OUT, f_snoop(entry, RN_B));
      send(TAP_REQ_IN, f_alloc(x_comp, OP_CLEAN_SHARED, RN_C, 12'h3F1, line, 1'b0));

      // entry in service as the only candidate
      flit = f_comp(x_comp);
      put(TAP_REQ_IN, f_alloc(x_data, OP_READ_NO_SNP, RN_D, 12'h3F2, line, 1'b0));
      send(TAP_RSP_OUT, flit);
      expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 0, 0, 0, 0, 0),
                    RN_C, 12'h3F1);
      flit = f_comp_data(x_data, 2'd0);
      send(TAP_DAT_OUT, flit);
      expect_record(TAP_DAT_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 0, 0, 0, 0, 2),
                    RN_D, 12'h3F2);
      flit = f_snoop(x_snoop, RN_C);
      put(TAP_DAT_OUT, f_comp_data(x_data, 2'd2));
      send(TAP_SNP_OUT, flit);
      expect_record(TAP_SNP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 0, 0, 0, 0, 2));
      put(TAP_RSP_IN, f_snp_resp(entry, RN_B));
      send(TAP_DAT_IN, f_snp_data(x_snoop, RN_C, 2'd0));
      send(TAP_DAT_IN, f_snp_data(x_snoop, RN_C, 2'd2));

      // entry served while the holder is in service
      send(TAP_SNP_OUT, f_snoop(holder, RN_B));
      flit = f_comp_data(entry, 2'd0);
      send(TAP_DAT_OUT, flit);
      expect_record(TAP_DAT_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 0, 0, 0, 0, 2),
                    RN_A, 12'(entry));
      send(TAP_DAT_OUT, f_comp_data(entry, 2'd2));
      send(TAP_REQ_IN, f_alloc(entry, OP_CLEAN_SHARED, RN_A, 12'(entry), line, 1'b0));
      flit = f_comp(entry);
      put(TAP_RSP_IN, f_snp_resp(holder, RN_B));
      send(TAP_RSP_OUT, flit);
      expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 0, 0, 0, 0, 0),
                    RN_A, 12'(entry));
    end
    finish_read(x_snoop, 1'b0);
    finish_read(holder, 1'b0);
  endtask

  task automatic run_hazard();
    flit_t       flit;
    flit_t       flits [TAPS];
    logic [41:0] alias_line;
    logic [41:0] zero_hash;
    set_irq_enable(1'b1);
    ready_mode = READY_HIGH;
    collect = 1'b1;

    // per-entry hashes and candidate trees
    zero_hash = {14'h2A5C, 14'h1F0F, 14'h2A5C ^ 14'h1F0F};
    hash_sweep(zero_hash, 0, entries - 5, entries - 4);
    check_records("hash sweep, zero hash");
    hash_sweep(zero_hash ^ 42'h3FFF, 4, entries - 1, 0);
    check_records("hash sweep, all-ones hash");

    // own entry excluded
    send(TAP_REQ_IN, f_alloc(60, OP_READ_SHARED, RN_A, 12'h13C, line_of(100), 1'b1));
    send(TAP_SNP_OUT, f_snoop(60, RN_B));
    send(TAP_SNP_OUT, f_snoop(60, RN_C));
    send(TAP_REQ_IN, f_alloc(61, OP_CLEAN_UNIQUE, RN_A, 12'h13D, line_of(101), 1'b1));
    send(TAP_SNP_OUT, f_snoop(61, RN_B));
    tick(2);
    flit = f_comp(61);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 0, 0, 2, 0), RN_A, 12'h13D);
    check_records("own entry excluded");

    // queued second request to one line
    send(TAP_REQ_IN, f_alloc(62, OP_READ_SHARED, RN_A, 12'h13E, line_of(102), 1'b1));
    send(TAP_SNP_OUT, f_snoop(62, RN_B));
    send(TAP_REQ_IN, f_alloc(63, OP_READ_SHARED, RN_C, 12'h13F, line_of(102), 1'b1));
    send(TAP_RSP_IN, f_snp_resp(62, RN_B));
    finish_read(62, 1'b1);
    finish_read(63, 1'b1);
    check_records("queued request to one line");

    // CompData without snoops while another entry awaits CompAck
    send(TAP_REQ_IN, f_alloc(64, OP_READ_SHARED, RN_A, 12'h140, line_of(103), 1'b1));
    send(TAP_DAT_OUT, f_comp_data(64, 2'd0));
    send(TAP_DAT_OUT, f_comp_data(64, 2'd2));
    send(TAP_REQ_IN, f_alloc(65, OP_READ_SHARED, RN_B, 12'h241, line_of(103), 1'b1));
    tick(2);
    flit = f_comp_data(65, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_B, 12'h241);
    tick(3);
    send(TAP_RSP_IN, f_comp_ack(64, RN_A));
    put(TAP_RSP_IN, f_comp_ack(65, RN_B));
    send(TAP_DAT_OUT, f_comp_data(65, 2'd2));
    send(TAP_REQ_IN, f_alloc(66, OP_READ_SHARED, RN_C, 12'h142, line_of(103), 1'b1));
    finish_read(66, 1'b1);
    check_records("CompData while another entry awaits CompAck");

    // two served events with candidates in one cycle
    send(TAP_REQ_IN, f_alloc(67, OP_READ_SHARED, RN_A, 12'h143, line_of(104), 1'b1));
    send(TAP_SNP_OUT, f_snoop(67, RN_B));
    send(TAP_REQ_IN, f_alloc(68, OP_CLEAN_UNIQUE, RN_A, 12'h144, line_of(105), 1'b1));
    send(TAP_SNP_OUT, f_snoop(68, RN_B));
    send(TAP_REQ_IN, f_alloc(69, OP_READ_SHARED, RN_C, 12'h145, line_of(104), 1'b1));
    send(TAP_REQ_IN, f_alloc(70, OP_CLEAN_UNIQUE, RN_C, 12'h146, line_of(105), 1'b1));
    tick(2);
    flits[TAP_SNP_OUT] = f_snoop(69, RN_D);
    put(TAP_SNP_OUT, flits[TAP_SNP_OUT]);
    send(TAP_RSP_OUT, f_comp(70));
    expect_record(TAP_SNP_OUT, flits[TAP_SNP_OUT], rule_bit(R_HAZARD), tap_bit(TAP_SNP_OUT),
                  phase_of(1, 0, 1, 0, 0, 0, 2));
    exp_unchecked = exp_unchecked + 1;
    tick(3);
    send(TAP_REQ_IN, f_alloc(72, OP_READ_SHARED, RN_A, 12'h148, line_of(106), 1'b1));
    send(TAP_SNP_OUT, f_snoop(72, RN_B));
    send(TAP_REQ_IN, f_alloc(74, OP_READ_SHARED, RN_A, 12'h14A, line_of(107), 1'b1));
    send(TAP_SNP_OUT, f_snoop(74, RN_B));
    send(TAP_REQ_IN, f_alloc(71, OP_CLEAN_UNIQUE, RN_C, 12'h147, line_of(106), 1'b1));
    send(TAP_REQ_IN, f_alloc(73, OP_READ_SHARED, RN_C, 12'h149, line_of(107), 1'b1));
    tick(2);
    flits[TAP_RSP_OUT] = f_comp(71);
    put(TAP_RSP_OUT, flits[TAP_RSP_OUT]);
    send(TAP_DAT_OUT, f_comp_data(73, 2'd0));
    expect_record(TAP_RSP_OUT, flits[TAP_RSP_OUT], rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 0, 0, 0, 0), RN_C, 12'h147);
    exp_unchecked = exp_unchecked + 1;
    check_records("two candidates in one cycle");

    // forced hash alias
    alias_line = line_of(108) ^ 42'h4001;
    if (hash_of(alias_line, 1'b0) != hash_of(line_of(108), 1'b0))
      fail("alias line does not share the hash");
    send(TAP_REQ_IN, f_alloc(75, OP_READ_SHARED, RN_A, 12'h14B, alias_line, 1'b1));
    send(TAP_SNP_OUT, f_snoop(75, RN_B));
    send(TAP_REQ_IN, f_alloc(76, OP_READ_SHARED, RN_A, 12'h14C, line_of(108), 1'b1));
    send(TAP_SNP_OUT, f_snoop(76, RN_B));
    send(TAP_REQ_IN, f_alloc(77, OP_READ_SHARED, RN_C, 12'h14D, line_of(108), 1'b1));
    send(TAP_SNP_OUT, f_snoop(77, RN_D));
    exp_unchecked = exp_unchecked + 1;
    tick(3);
    alias_line = line_of(109) ^ 42'h4001;
    send(TAP_REQ_IN, f_alloc(79, OP_READ_SHARED, RN_A, 12'h14F, line_of(109), 1'b1));
    send(TAP_SNP_OUT, f_snoop(79, RN_B));
    send(TAP_REQ_IN, f_alloc(80, OP_READ_SHARED, RN_A, 12'h150, alias_line, 1'b1));
    send(TAP_SNP_OUT, f_snoop(80, RN_B));
    send(TAP_REQ_IN, f_alloc(81, OP_READ_SHARED, RN_C, 12'h151, line_of(109), 1'b1));
    flit = f_snoop(81, RN_D);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2));
    exp_unchecked = exp_unchecked + 1;
    check_records("hash alias");
    reg_expect(A_UNCHECKED, exp_unchecked[31:0], "UNCHECKED after the alias cases");

    // REQ in and a served SNOOP on one line in one cycle
    send(TAP_REQ_IN, f_alloc(82, OP_READ_SHARED, RN_A, 12'h152, line_of(110), 1'b1));
    send(TAP_SNP_OUT, f_snoop(82, RN_B));
    send(TAP_REQ_IN, f_alloc(84, OP_READ_SHARED, RN_C, 12'h154, line_of(110), 1'b1));
    tick(2);
    put(TAP_REQ_IN, f_alloc(83, OP_READ_SHARED, RN_E, 12'h153, line_of(110), 1'b1));
    flit = f_snoop(84, RN_D);
    send(TAP_SNP_OUT, flit);
    expect_record(TAP_SNP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_SNP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2));
    tick(3);
    send(TAP_REQ_IN, f_alloc(85, OP_READ_SHARED, RN_A, 12'h155, line_of(111), 1'b1));
    send(TAP_SNP_OUT, f_snoop(85, RN_B));
    send(TAP_REQ_IN, f_alloc(86, OP_READ_SHARED, RN_C, 12'h156, line_of(111), 1'b1));
    tick(2);
    flits[TAP_REQ_IN] = f_alloc(85, OP_READ_SHARED, RN_E, 12'h255, line_of(111), 1'b1);
    put(TAP_REQ_IN, flits[TAP_REQ_IN]);
    send(TAP_SNP_OUT, f_snoop(86, RN_D));
    expect_record(TAP_REQ_IN, flits[TAP_REQ_IN], rule_bit(R_ALLOC_LIVE), tap_bit(TAP_REQ_IN),
                  phase_of(1, 0, 1, 0, 0, 2, 2));
    check_records("REQ in with a served SNOOP");

    // two entries enter service on one line in one cycle
    send(TAP_REQ_IN, f_alloc(87, OP_READ_SHARED, RN_A, 12'h157, line_of(112), 1'b1));
    send(TAP_REQ_IN, f_alloc(88, OP_CLEAN_UNIQUE, RN_C, 12'h158, line_of(112), 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(87, RN_B));
    flit = f_comp(88);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 0),
                  RN_C, 12'h158);
    tick(3);
    send(TAP_REQ_IN, f_alloc(89, OP_CLEAN_UNIQUE, RN_A, 12'h159, line_of(113), 1'b1));
    send(TAP_REQ_IN, f_alloc(90, OP_READ_SHARED, RN_C, 12'h15A, line_of(113), 1'b1));
    tick(2);
    put(TAP_RSP_OUT, f_comp(89));
    flit = f_comp_data(90, 2'd0);
    send(TAP_DAT_OUT, flit);
    expect_record(TAP_DAT_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_DAT_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_C, 12'h15A);
    tick(3);
    send(TAP_REQ_IN, f_alloc(91, OP_READ_SHARED, RN_A, 12'h15B, line_of(114), 1'b1, 1'b0));
    send(TAP_REQ_IN, f_alloc(92, OP_READ_SHARED, RN_C, 12'h15C, line_of(114), 1'b1, 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(91, RN_B));
    send(TAP_DAT_OUT, f_comp_data(92, 2'd0));
    check_records("two entries enter service together");

    // two served events on one entry in one cycle are no hazard
    send(TAP_REQ_IN, f_alloc(93, OP_CLEAN_UNIQUE, RN_A, 12'h15D, line_of(115), 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(93, RN_B));
    send(TAP_RSP_OUT, f_comp(93));
    send(TAP_REQ_IN, f_alloc(94, OP_READ_SHARED, RN_A, 12'h15E, line_of(116), 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(94, RN_B));
    send(TAP_DAT_OUT, f_comp_data(94, 2'd0));
    send(TAP_REQ_IN, f_alloc(95, OP_READ_SHARED, RN_A, 12'h15F, line_of(117), 1'b1));
    tick(2);
    flit = f_comp(95);
    put(TAP_RSP_OUT, flit);
    send(TAP_DAT_OUT, f_comp_data(95, 2'd0));
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h15F);
    check_records("two served events on one entry");

    // a later SNOOP of an entry in service is not served, so RSP out keeps the port
    alias_line = line_of(118) ^ 42'h4001;
    send(TAP_REQ_IN, f_alloc(20, OP_READ_SHARED, RN_A, 12'h160, line_of(118), 1'b1));
    send(TAP_SNP_OUT, f_snoop(20, RN_B));
    send(TAP_REQ_IN, f_alloc(21, OP_READ_SHARED, RN_C, 12'h161, alias_line, 1'b1));
    send(TAP_SNP_OUT, f_snoop(21, RN_B));
    send(TAP_REQ_IN, f_alloc(22, OP_CLEAN_UNIQUE, RN_E, 12'h162, line_of(118), 1'b1));
    tick(2);
    put(TAP_SNP_OUT, f_snoop(21, RN_D));
    flit = f_comp(22);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_HAZARD), tap_bit(TAP_RSP_OUT), phase_of(1, 0, 1, 0, 0, 0, 0),
                  RN_E, 12'h162);
    exp_unchecked = exp_unchecked + 1;
    check_records("later SNOOP leaves the port");

    check_counters("hazard");
  endtask

  // SNOOP BEATS
  longint run_base;

  // Hold the next flits until the tap cycle reaches run_base + offset.
  task automatic at(input int offset);
    while (drive_cycle + 1 < run_base + longint'(offset))
      tick();
  endtask

  task automatic snoop_sequence(input int entry, input int base, input bit early_data);
    flit_t flit;
    run_base = drive_cycle + 1 - longint'(base);
    at(118);
    send(TAP_REQ_IN, f_alloc(entry, OP_READ_SHARED, RN_A, 12'(entry), line_of(entry), 1'b1));
    at(120);
    send(TAP_SNP_OUT, f_snoop(entry, RN_B));
    send(TAP_SNP_OUT, f_snoop(entry, RN_C));
    send(TAP_SNP_OUT, f_snoop(entry, RN_D));
    at(125);
    send(TAP_RSP_IN, f_snp_resp(entry, RN_B));
    at(127);
    send(TAP_RSP_IN, f_snp_resp(entry, RN_C));
    at(131);
    send(TAP_DAT_IN, f_snp_data(entry, RN_D, 2'd0));
    if (early_data) begin
      flit = f_comp_data(entry, 2'd0);
      send(TAP_DAT_OUT, flit);
      expect_record(TAP_DAT_OUT, flit, rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_DAT_OUT),
                    phase_of(1, 0, 1, 0, 0, 1, 2), RN_A, 12'(entry));
    end
    at(133);
    send(TAP_DAT_IN, f_snp_data(entry, RN_D, 2'd2));
    at(135);
    if (!early_data)
      send(TAP_DAT_OUT, f_comp_data(entry, 2'd0));
    put(TAP_RSP_IN, f_comp_ack(entry, RN_A));
    send(TAP_DAT_OUT, f_comp_data(entry, 2'd2));
    probe_retired(entry);
  endtask

  // One snoop answered with two data beats of the given opcodes, then the
  // read completed, in consecutive cycles with the other taps idle.
  task automatic snoop_data_read(input int entry, input logic [3:0] first, input logic [3:0] second,
                                 input logic [41:0] line);
    send(TAP_REQ_IN, f_alloc(entry, OP_READ_UNIQUE, RN_F, 12'h123, line, 1'b1));
    send(TAP_SNP_OUT, snp_flit(12'(entry), OP_SNP_UNIQUE, RN_G, line, 1'b0, rand_flit(rng_test)));
    send(TAP_DAT_IN, f_snp_data(entry, RN_G, 2'd0, first));
    send(TAP_DAT_IN, f_snp_data(entry, RN_G, 2'd2, second));
    send(TAP_DAT_OUT, f_comp_data(entry, 2'd0));
    send(TAP_DAT_OUT, f_comp_data(entry, 2'd2));
    send(TAP_RSP_IN, f_comp_ack(entry, RN_F));
  endtask

  task automatic run_snoop_beats();
    flit_t flit;
    set_irq_enable(1'b1);
    ready_mode = READY_HIGH;
    collect = 1'b1;

    snoop_sequence(5, 110, 1'b0);
    check_records("three snoops, two SnpRespData beats");
    snoop_sequence(6, 110, 1'b1);
    check_records("CompData between SnpRespData beats");

    // 64 snoops saturate the count at 127 beats
    send(TAP_REQ_IN, f_alloc(7, OP_READ_SHARED, RN_A, 12'h107, line_of(7), 1'b1));
    for (int node = 0; node < 64; node++)
      send(TAP_SNP_OUT, f_snoop(7, 7'(node)));
    tick(2);
    flit = f_comp(7);
    send(TAP_RSP_OUT, flit);
    expect_record(TAP_RSP_OUT, flit, rule_bit(R_KIND) | rule_bit(R_EARLY_COMPLETION), tap_bit(TAP_RSP_OUT),
                  phase_of(1, 0, 1, 0, 0, 127, 2), RN_A, 12'h107);
    for (int node = 0; node < 63; node++)
      send(TAP_RSP_IN, f_snp_resp(7, 7'(node)));
    tick(2);
    flit = f_snp_resp(7, 7'd63);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_RSP_IN), phase_of(1, 0, 1, 1, 0, 1, 2),
                  RN_A, 12'h107);
    tick(3);
    finish_read(7, 1'b1);
    probe_retired(7);
    check_records("snoop count saturation");

    // SnpRespDataPtl beats, retirement at the end of the CompAck cycle
    snoop_data_read(7, OP_SNP_RESP_DATA_PTL, OP_SNP_RESP_DATA_PTL, line_of(20));
    send(TAP_REQ_IN, f_alloc(9, OP_CLEAN_SHARED, RN_B, 12'h124, line_of(20), 1'b0));
    send(TAP_RSP_OUT, f_comp(9));
    send(TAP_REQ_IN, f_alloc(7, OP_READ_NO_SNP, RN_C, 12'h125, line_of(21), 1'b0));
    finish_read(7, 1'b0);
    probe_retired(7);
    probe_retired(9);
    check_records("SnpRespDataPtl beats");

    // SnpRespData and SnpRespDataPtl from one responder
    snoop_data_read(10, OP_SNP_RESP_DATA, OP_SNP_RESP_DATA_PTL, line_of(22));
    probe_retired(10);
    snoop_data_read(11, OP_SNP_RESP_DATA_PTL, OP_SNP_RESP_DATA, line_of(23));
    probe_retired(11);
    check_records("SnpRespData with SnpRespDataPtl");

    // SnpRespDataPtl with no snoop outstanding, then from a requester not snooped
    send(TAP_REQ_IN, f_alloc(12, OP_READ_SHARED, RN_A, 12'h10C, line_of(24), 1'b1));
    tick(2);
    flit = f_snp_data(12, RN_B, 2'd0, OP_SNP_RESP_DATA_PTL);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SNOOP_RESPONSE), tap_bit(TAP_DAT_IN), phase_of(1, 0, 1, 0, 0, 0, 2),
                  RN_A, 12'h10C);
    tick(3);
    send(TAP_SNP_OUT, f_snoop(12, RN_B));
    tick(2);
    flit = f_snp_data(12, RN_C, 2'd0, OP_SNP_RESP_DATA_PTL);
    send(TAP_DAT_IN, flit);
    expect_record(TAP_DAT_IN, flit, rule_bit(R_SNOOP_RESPONDER), tap_bit(TAP_DAT_IN), phase_of(1, 0, 1, 0, 0, 2, 2),
                  RN_A, 12'h10C);
    tick(3);
    send(TAP_DAT_IN, f_snp_data(12, RN_B, 2'd2, OP_SNP_RESP_DATA_PTL));
    finish_read(12, 1'b1);
    probe_retired(12);
    check_records("SnpRespDataPtl rules");

    check_counters("snoop_beats");
  endtask

  // LOG FULL
  task automatic run_log_full();
    flit_t flit;
    set_irq_enable(1'b1);
    ready_mode = READY_LOW;
    collect = 1'b1;

    for (int number = 0; number < 70; number++) begin
      flit = f_comp_ack(entries + number, RN_A);
      send(TAP_RSP_IN, flit);
      if (number < 65)
        expect_record(TAP_RSP_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_RSP_IN), '0);
      else
        count_rules(rule_bit(R_INDEX_RANGE));
    end
    exp_drops = 5;
    tick(10);
    reg_expect(A_STATUS, 32'h340, "STATUS with the log full");
    reg_expect(A_LOG_DROPS, 32'd5, "LOG_DROPS");
    if (!irq)
      fail("irq low with the log full");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h340, "STATUS after writing 0");
    reg_write(A_STATUS, 32'h100);
    reg_expect(A_STATUS, 32'h240, "STATUS after clearing the overflow");

    // drops after the clear set the overflow again
    for (int number = 70; number < 73; number++) begin
      send(TAP_RSP_IN, f_comp_ack(entries + number, RN_A));
      count_rules(rule_bit(R_INDEX_RANGE));
    end
    exp_drops = 8;
    tick(10);
    reg_expect(A_STATUS, 32'h340, "STATUS after more drops");

    ready_mode = READY_HIGH;
    check_records("log drain");
    reg_expect(A_STATUS, 32'h100, "STATUS after the drain");
    if (!irq)
      fail("irq low with the overflow set");
    reg_write(A_STATUS, 32'h100);
    reg_expect(A_STATUS, 32'h0, "STATUS after the last clear");
    tick(4);
    if (irq)
      fail("irq high with an empty log and no overflow");
    check_counters("log_full");
  endtask

  // RANDOM READY
  task automatic run_ras_random();
    set_irq_enable(1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    collect = 1'b1;
    start_ahb_random();
    for (int number = 0; number < 1500; number++) begin
      if (chance(rng_test, 15)) begin
        flit_t       flits [TAPS];
        logic [5:0]  taps;
        logic [13:0] rules [TAPS];
        int          first;
        taps = rand32(rng_test)[5:0];
        if (taps == 0)
          taps = 6'h01;
        first = -1;
        for (int tap = 0; tap < TAPS; tap++) begin
          if (!taps[tap])
            continue;
          flits[tap] = with_opcode(tap, rand_flit(rng_test), event_opcode(tap));
          if (tap == TAP_REQ_IN || chance(rng_test, 50)) begin
            flits[tap] = with_index(tap, flits[tap], 12'(entries + rand_below(rng_test, 4096 - entries)));
            rules[tap] = rule_bit(R_INDEX_RANGE);
          end else begin
            flits[tap] = with_index(tap, flits[tap], 12'(rand_below(rng_test, entries)));
            rules[tap] = rule_bit(R_NOT_LIVE);
          end
          put(tap, flits[tap]);
          if (first < 0)
            first = tap;
        end
        tick();
        expect_record(first, flits[first], rules[first], taps, '0);
        for (int tap = first + 1; tap < TAPS; tap++)
          if (taps[tap])
            count_rules(rules[tap]);
      end else begin
        if (chance(rng_test, 30)) begin
          int tap;
          tap = rand_below(rng_test, TAPS);
          put(tap, with_opcode(tap, rand_flit(rng_test), filler_opcode(tap)));
        end
        tick();
      end
    end
    stop_ahb_random();
    ready_mode = READY_HIGH;
    check_records("random ready");
    check_counters("ras_random");
  endtask

  // RESETS
  // Read a counter while a reset cuts into the transfer a given number of
  // cfg_clk cycles after its address phase, then check the first read after
  // release.
  task automatic reset_during_read(input bit hn_side, input int delay);
    int          id;
    logic [31:0] count_before;
    logic [31:0] data;
    flit_t       flit;
    for (int number = 0; number < 3; number++) begin
      send(TAP_RSP_IN, f_comp_ack(entries + number, RN_A));
      count_rules(rule_bit(R_INDEX_RANGE));
    end
    tick(12);
    add_rules();
    count_before = exp_violations[R_INDEX_RANGE][31:0];
    ahb_push(AHB_TRANSFER, A_VIOLATIONS + 12'(4 * R_INDEX_RANGE), 1'b0, '0, id);
    while (ahb_pushed > ahb_done + 1 || (ahb_queue.size() != 0))
      @(negedge cfg_clk);
    repeat (delay)
      @(negedge cfg_clk);
    if (hn_side) begin
      drive_hn_reset(1'b0);
      #12;
      drive_hn_reset(1'b1);
    end else begin
      drive_cfg_reset(1'b0);
      irq_expect = 2;
      rule_enable = 14'h3FFF;
      #12;
      drive_cfg_reset(1'b1);
    end
    ahb_wait(id);
    data = ahb_result[id];
    if (hn_side && data !== count_before && data !== '0)
      fail($sformatf("read cut by hn_rst_n returns %h, neither the count %h nor zero", data, count_before));
    engine_reset();
    repeat (3)
      @(posedge cfg_clk);
    tick(3);
    for (int number = 0; number < 2; number++) begin
      flit = f_comp_ack(entries + 10 + number, RN_A);
      send(TAP_RSP_IN, flit);
      count_rules(rule_bit(R_INDEX_RANGE));
    end
    tick(12);
    add_rules();
    reg_expect(A_VIOLATIONS + 12'(4 * R_INDEX_RANGE), exp_violations[R_INDEX_RANGE][31:0],
               $sformatf("VIOLATIONS[1] after %s reset %0d cycles into a read", hn_side ? "hn" : "cfg", delay));
  endtask

  // Assert the chosen resets for their minimum length while legal traffic
  // runs, then show filler flits on every tap from the first edge after
  // release. Flits of the first two edges are ignored by the design, so the
  // traffic plan restarts only after them.
  task automatic reset_in_traffic(input bit hn_side, input bit cfg_side);
    real start;
    engine_run(20);
    settle();
    start = $realtime;
    if (hn_side)
      hn_rst_n = 1'b0;
    if (cfg_side) begin
      cfg_rst_n = 1'b0;
      irq_expect = 2;
      rule_enable = 14'h3FFF;
    end
    while ($realtime - start < 12.0)
      engine_run(1);
    settle();
    if (hn_side)
      hn_rst_n = 1'b1;
    if (cfg_side)
      cfg_rst_n = 1'b1;
    if (hn_side) begin
      for (int number = 0; number < 4; number++) begin
        for (int tap = 0; tap < TAPS; tap++)
          put(tap, with_opcode(tap, rand_flit(rng_test), filler_opcode(tap)));
        tick();
      end
      engine_reset();
    end
    engine_run(60);
  endtask

  // HN_RST_N NEAR A CFG_CLK EDGE
  // A transfer to an hn_clk register normally ends at the fourth cfg_clk edge
  // after its address phase: the request rises at the first, the acknowledge
  // comes back within three hn_clk cycles, and its two cfg_clk flops show it
  // to the transfer state at the fourth.
  localparam int     HN_ACCESS_EDGES = 4;
  localparam longint CFG_PERIOD_PS = 2 * CFG_HALF_PS;

  // Two records in the log and one in the output stage
  localparam logic [31:0] STATUS_HELD = 32'h202;

  bit ready_after [int];              // ahb_hreadyout after each cfg_clk edge
  bit ready_log;

  always @(negedge cfg_clk)
    if (ready_log)
      ready_after[cfg_edges_released] = ahb_hreadyout;

  function automatic int ready_edge(input int start_edge);
    for (int number = 0; number < 16; number++)
      if (ready_after.exists(start_edge + number) && ready_after[start_edge + number])
        return number;
    return -1;
  endfunction

  // Read STATUS with hn_rst_n falling 25 to 45 ps before cfg_clk edge
  // `offset` of the transfer (0 ends the address phase), and ID after it.
  // The reset seen through the synchronizer and its two further flops
  // reaches the transfer state at edge offset + 2, which ends a waiting
  // access with zero unless the acknowledge ended it at an earlier edge.
  task automatic reset_near_edge(input int offset);
    int          status_read;
    int          id_read;
    int          start_edge;
    int          seen_edge;
    int          expected_edge;
    logic [31:0] expected;
    real         edge_ns;
    real         fall_ns;
    real         next_hn_ns;

    ready_mode = READY_LOW;
    for (int number = 0; number < 3; number++)
      send(TAP_RSP_IN, f_comp_ack(entries + number, RN_A));
    tick(12);

    ready_log = 1'b1;
    @(posedge cfg_clk);
    #1;
    start_edge = cfg_edges_released + 1;
    edge_ns = real'(cfg_last_ps + CFG_PERIOD_PS * longint'(offset + 1)) / 1000.0;
    ahb_push(AHB_TRANSFER, A_STATUS, 1'b0, '0, status_read);
    ahb_push(AHB_TRANSFER, A_ID, 1'b0, '0, id_read);

    // Keep the fall clear of an hn_clk edge, so that the design and the
    // model see the same order of events.
    #(edge_ns - 0.060 - $realtime);
    fall_ns = edge_ns - 0.035;
    next_hn_ns = real'(hn_next_ps) / 1000.0;
    if (next_hn_ns > fall_ns - 0.006 && next_hn_ns < fall_ns + 0.006)
      fall_ns = next_hn_ns > fall_ns ? fall_ns - 0.010 : fall_ns + 0.010;
    #(fall_ns - $realtime);
    hn_rst_n = 1'b0;
    fall_ns = $realtime;

    ahb_wait(id_read);
    if ($realtime < fall_ns + 12.0)
      #(fall_ns + 12.0 - $realtime);
    drive_hn_reset(1'b1);
    ready_log = 1'b0;

    seen_edge = offset + 2;
    expected_edge = seen_edge < HN_ACCESS_EDGES ? seen_edge : HN_ACCESS_EDGES;
    expected = seen_edge > HN_ACCESS_EDGES ? STATUS_HELD : '0;
    if (ahb_edge[status_read] != start_edge)
      fail($sformatf("STATUS address phase at edge %0d, planned %0d", ahb_edge[status_read], start_edge));
    if (ready_edge(start_edge) != expected_edge)
      fail($sformatf("STATUS read with hn_rst_n %0.3f ns before its edge %0d ends at edge %0d, expected %0d",
                     edge_ns - fall_ns, offset, ready_edge(start_edge), expected_edge));
    if (ahb_result[status_read] !== expected)
      fail($sformatf("STATUS read with hn_rst_n before its edge %0d gives %h, expected %h",
                     offset, ahb_result[status_read], expected));
    if (ahb_result[id_read] !== id_value)
      fail($sformatf("ID read after hn_rst_n before edge %0d gives %h", offset, ahb_result[id_read]));
    ready_after.delete();
    engine_reset();
  endtask

  // Of the cfg_clk edges at which the released hn_rst_n is high, the reset
  // synchronizer output rises at the second and its two further flops at the
  // fourth, so an address phase at the fifth is the first to wait.
  task automatic first_access_after_release();
    int ids [3];
    int start_edge;

    drive_hn_reset(1'b0);
    #12;
    drive_hn_reset(1'b1);
    ready_log = 1'b1;
    repeat (2)
      @(posedge cfg_clk);
    #1;
    start_edge = cfg_edges_released + 1;
    for (int number = 0; number < 3; number++)
      ahb_push(AHB_TRANSFER, A_STATUS, 1'b0, '0, ids[number]);
    ahb_wait(ids[2]);
    ready_log = 1'b0;
    for (int number = 0; number < 3; number++) begin
      int expected_edge;
      expected_edge = number < 2 ? 0 : HN_ACCESS_EDGES;
      if (ahb_edge[ids[number]] != start_edge + number)
        fail($sformatf("STATUS address phase at edge %0d, planned %0d", ahb_edge[ids[number]], start_edge + number));
      if (ready_edge(start_edge + number) != expected_edge)
        fail($sformatf("STATUS read at edge %0d after hn_rst_n release ends at edge %0d, expected %0d",
                       number + 3, ready_edge(start_edge + number), expected_edge));
      if (ahb_result[ids[number]] !== '0)
        fail($sformatf("STATUS read at edge %0d after hn_rst_n release gives %h", number + 3, ahb_result[ids[number]]));
    end
    ready_after.delete();
    engine_reset();
  endtask

  task automatic run_resets();
    int    id;
    flit_t flit;
    collect = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    valid_percent = 70;
    fill_idle = 1'b0;
    violation_permille = 0;
    hazard_percent = 0;
    set_irq_enable(1'b1);
    set_rule_enable(14'h3FFF & ~rule_bit(R_NOT_LIVE));
    engine_run(200);

    // hn_rst_n alone, with a register read at the first cfg_clk edge after it
    fork
      reset_in_traffic(1'b1, 1'b0);
      begin
        @(posedge hn_rst_n);
        ahb_push(AHB_TRANSFER, A_FLITS, 1'b0, '0, id);
        ahb_wait(id);
        if (ahb_aborted[id])
          fail("read right after hn_rst_n was cut short");
      end
    join
    check_counters("after hn_rst_n");
    reg_expect(A_RULE_ENABLE, 32'(14'h3FFF & ~rule_bit(R_NOT_LIVE)), "RULE_ENABLE kept through hn_rst_n");
    reg_expect(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through hn_rst_n");

    // cfg_rst_n alone, with address phases at the first three edges after it
    set_rule_enable(14'h3FFF & ~rule_bit(R_SNOOP_ADDRESS));
    fork
      reset_in_traffic(1'b0, 1'b1);
      begin
        @(posedge cfg_rst_n);
        if (cfg_clk)
          ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b1, 32'h0001, id);
        ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b1, 32'h0002, id);
        ahb_push(AHB_TRANSFER, A_RULE_ENABLE, 1'b0, '0, id);
        ahb_wait(id);
        if (ahb_edge[id] != 3)
          fail($sformatf("RULE_ENABLE read taken at edge %0d after cfg_rst_n", ahb_edge[id]));
        if (ahb_result[id] !== 32'h3FFF)
          fail($sformatf("RULE_ENABLE reads %h at the third edge after cfg_rst_n", ahb_result[id]));
      end
    join
    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
    tick(4);
    irq_expect = 0;
    check_counters("after cfg_rst_n");

    // both together
    set_irq_enable(1'b1);
    set_rule_enable(14'h3FFF & ~rule_bit(R_SOURCE));
    reset_in_traffic(1'b1, 1'b1);
    irq_expect = 0;
    tick(20);
    reg_expect(A_RULE_ENABLE, 32'h3FFF, "RULE_ENABLE after both resets");
    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    check_counters("after both resets");
    reg_expect(A_STATUS, 32'h0, "STATUS after both resets");

    // accesses to hn_clk registers during hn_rst_n complete at once
    drive_hn_reset(1'b0);
    repeat (4)
      @(posedge cfg_clk);
    ahb_stall = 0;
    ahb_longest_stall = 0;
    reg_write(A_STATUS, 32'h100);
    reg_expect(A_UNCHECKED, 32'h0, "UNCHECKED during hn_rst_n");
    reg_expect(A_STATUS, 32'h0, "STATUS during hn_rst_n");
    if (ahb_longest_stall != 0)
      fail($sformatf("access during hn_rst_n waited %0d cycles", ahb_longest_stall));
    tick(12);
    drive_hn_reset(1'b1);
    engine_reset();

    // a rule disabled by software stays disabled through hn_rst_n
    collect = 1'b1;
    ready_mode = READY_HIGH;
    set_irq_enable(1'b1);
    set_rule_enable(14'h3FFF & ~rule_bit(R_NOT_LIVE));
    tick(40);
    drive_hn_reset(1'b0);
    #12;
    drive_hn_reset(1'b1);
    engine_reset();
    tick(2);
    send(TAP_RSP_IN, f_comp_ack(3, RN_A));
    flit = f_comp_ack(entries, RN_A);
    send(TAP_RSP_IN, flit);
    expect_record(TAP_RSP_IN, flit, rule_bit(R_INDEX_RANGE), tap_bit(TAP_RSP_IN), '0);
    check_records("rule kept disabled through hn_rst_n");
    set_rule_enable(14'h3FFF);

    // each reset in each cycle of a transfer to an hn_clk register
    collect = 1'b0;
    for (int delay = 0; delay < 8; delay++) begin
      reset_during_read(1'b0, delay);
      set_irq_enable(1'b1);
      reset_during_read(1'b1, delay);
    end

    // hn_rst_n tens of ps before each edge of a STATUS read
    for (int offset = 0; offset <= HN_ACCESS_EDGES; offset++) begin
      reset_near_edge(offset);
      tick(8);
    end
    first_access_after_release();
    ready_mode = READY_RANDOM;
    tick(8);
    check_counters("resets");
  endtask

  // RANDOM
  task automatic run_random(input int seed);
    collect = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 40 + rand_below(rng_test, 60);
    valid_percent = 50 + rand_below(rng_test, 45);
    fill_idle = 1'b0;
    violation_permille = 5 + rand_below(rng_test, 20);
    hazard_percent = 2 + rand_below(rng_test, 6);
    set_irq_enable(1'b1);
    irq_expect = 2;
    start_ahb_random();
    for (int block = 0; block < 6; block++) begin
      engine_run(400);
      if (chance(rng_test, 50)) begin
        logic [13:0] value;
        value = chance(rng_test, 50) ? 14'h3FFF : rand32(rng_test)[13:0];
        stop_ahb_random();
        set_rule_enable(value);
        start_ahb_random();
      end
    end
    stop_ahb_random();
    ready_mode = READY_HIGH;
    tick(40);
    for (int tap = 0; tap < TAPS; tap++)
      reg_expect(A_FLITS + 12'(4 * tap), exp_flits[tap][31:0], $sformatf("random FLITS[%0d]", tap));
    $display("random seed %0d: %0d flits, %0d events, %0d violations planted, %0d records",
             seed, eng_flits, eng_events, eng_violations, records_seen);
  endtask

  // RUN DISPATCH
  // Each run is its own process, which keeps every compiled function small.
  event run_start;
  event run_done;

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "rules") begin
      run_rules();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "protocol") begin
      run_protocol();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "hazard") begin
      run_hazard();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "snoop_beats") begin
      run_snoop_beats();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "log_full") begin
      run_log_full();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ras_random") begin
      run_ras_random();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      run_resets();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "random") begin
      run_random(run_seed);
      -> run_done;
    end
  end

  // MAIN
  int run_seed;

  initial begin
    int seed;
    errors = 0;
    mismatches = 0;
    cycle = 0;
    drive_cycle = 0;
    compare_on = 1'b0;
    stream_checks = 1'b0;
    collect = 1'b0;
    irq_expect = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    measure_latency = 1'b0;
    worst_latency = 0;
    latency_samples = 0;
    records_seen = 0;
    beat0_data = '0;
    beat0_cycle = 0;
    beat0_irq = 1'b0;
    beat0_moved = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_last = 1'b0;
    last_data = '0;
    hn_edges_released = 0;
    hn_edges_held = 0;
    cfg_edges_released = 0;
    cfg_edges_held = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      stage_valid[tap] = 1'b0;
      stage_flit[tap] = '0;
      exp_flits[tap] = 0;
    end
    for (int rule = 0; rule < RULES; rule++)
      exp_violations[rule] = 0;
    exp_unchecked = 0;
    exp_drops = 0;
    for (int entry = 0; entry < 128; entry++) begin
      req_src[entry] = '0;
      req_txn[entry] = '0;
      req_line[entry] = '0;
      req_ns[entry] = 1'b0;
    end
    ahb_data_busy = 1'b0;
    ahb_pushed = 0;
    ahb_done = 0;
    ahb_stall = 0;
    ahb_longest_stall = 0;
    ahb_random_on = 1'b0;
    ahb_random_idle = 1'b1;
    ready_log = 1'b0;
    rule_enable = 14'h3FFF;
    entries = 96;
    id_value = '0;
    run_base = 0;
    eng_next_txn = '0;
    eng_flits = 0;
    eng_events = 0;
    eng_violations = 0;
    valid_percent = 0;
    violation_permille = 0;
    hazard_percent = 0;
    fill_idle = 1'b0;
    engine_on = 1'b0;
    engine_reset();

    tap_req_in_valid = 1'b0;
    tap_req_in_flit = '0;
    tap_snp_out_valid = 1'b0;
    tap_snp_out_flit = '0;
    tap_rsp_in_valid = 1'b0;
    tap_rsp_in_flit = '0;
    tap_rsp_out_valid = 1'b0;
    tap_rsp_out_flit = '0;
    tap_dat_in_valid = 1'b0;
    tap_dat_in_flit = '0;
    tap_dat_out_valid = 1'b0;
    tap_dat_out_flit = '0;
    ras_ready = 1'b1;
    ahb_hwdata = '0;
    ahb_drive_idle();
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    rng_test = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    rng_drive = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
    rng_ready = 64'hA076_1D64_78BD_642F ^ (64'(seed) << 29);
    rng_ahb = 64'hE703_7ED1_A0B4_28DB ^ (64'(seed) << 41);
    rng_engine = 64'h8EBC_6AF0_9C88_C6E3 ^ (64'(seed) << 7);

    power_up(test_name == "resets" ? 12.0 : 20.0);
    case (test_name)
      "workload", "rules", "protocol", "hazard", "snoop_beats", "log_full", "ras_random", "resets", "random": begin
        -> run_start;
        @(run_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    $display("test %s: %0d hn_clk cycles, %0d records, %0d model mismatches, longest AHB wait %0d cycles",
             test_name, cycle, records_seen, mismatches, ahb_longest_stall);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
