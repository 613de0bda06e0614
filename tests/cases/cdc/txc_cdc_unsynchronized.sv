// Unsynchronized variant of txc_cdc, kept as the bad input of the CDC testbench (git show 15374a1^:rtl/txc_cdc.sv).
// Reset synchronizers, static controls and the register handshake between cfg_clk and hn_clk.
module txc_cdc
  import txc_pkg::*;
(
  input  logic             hn_clk,
  input  logic             hn_rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,

  // SYNCHRONIZED RESETS
  output logic             hn_rst_sync_n,   // hn_clk logic
  output logic             cfg_rst_sync_n,  // cfg_clk logic
  output logic             hn_active_cfg,   // hn_rst_n released, seen in cfg_clk

  // STATIC CONTROLS
  input  logic [RULES-1:0] rule_enable_cfg,
  input  logic             irq_enable_cfg,
  output logic [RULES-1:0] rule_enable_hn,
  output logic             irq_enable_hn,

  // CFG_CLK END
  input  logic             access_wait,
  input  logic [4:0]       access_index,
  input  logic             access_clear,
  output logic             access_done,
  output logic [31:0]      access_data,

  // HN_CLK END
  output logic [4:0]       read_index,
  input  logic [31:0]      read_value,
  output logic             overflow_clear
);

  // RESET SYNCHRONIZERS
  logic cfg_active_hn;

  txc_reset_sync u_hn_reset_hn (
    .clk        (hn_clk),
    .rst_n      (hn_rst_n),
    .rst_sync_n (hn_rst_sync_n)
  );

  txc_reset_sync u_hn_reset_cfg (
    .clk        (cfg_clk),
    .rst_n      (hn_rst_n),
    .rst_sync_n (hn_active_cfg)
  );

  txc_reset_sync u_cfg_reset_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  txc_reset_sync u_cfg_reset_hn (
    .clk        (hn_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_active_hn)
  );

  // STATIC CONTROLS
  txc_sync #(.WIDTH(RULES + 1)) u_static_sync (
    .clk      (hn_clk),
    .data_in  ({irq_enable_cfg, rule_enable_cfg}),
    .data_out ({irq_enable_hn, rule_enable_hn})
  );

  // HANDSHAKE RESETS
  // Either reset clears both ends, so that no acknowledge or request of an
  // aborted transfer survives into the next one.
  logic cfg_end_rst_n;
  logic hn_end_rst_n;

  assign cfg_end_rst_n = cfg_rst_sync_n & hn_active_cfg;
  assign hn_end_rst_n = hn_rst_sync_n & cfg_active_hn;

  // HANDSHAKE
  logic        request;
  logic        request_clear;
  logic        acknowledge_cfg;
  logic        request_hn;
  logic        acknowledge;
  logic        load;
  logic [31:0] snapshot;

  // CFG_CLK END
  // A new request waits for the acknowledge of the last one to fall.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_end_rst_n) begin
      request <= 1'b0;
    end else if (access_wait && !request && !acknowledge_cfg) begin
      request <= 1'b1;
    end else if (request && acknowledge_cfg) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (access_wait && !request && !acknowledge_cfg) begin
      read_index <= access_index;
      request_clear <= access_clear;
    end
  end

  assign access_done = request & acknowledge_cfg;

  txc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_cfg)
  );

  // HN_CLK END
  txc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (hn_clk),
    .data_in  (request),
    .data_out (request_hn)
  );

  assign load = hn_end_rst_n & request_hn & !acknowledge;

  always_ff @(posedge hn_clk) begin
    if (!hn_end_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_hn;
    end
  end

  // The snapshot has no reset and is read in cfg_clk only while the
  // acknowledge holds it.
  always_ff @(posedge hn_clk) begin
    if (load) begin
      snapshot <= read_value;
    end
  end

  assign overflow_clear = load & request_clear;
  assign access_data = snapshot;

endmodule
