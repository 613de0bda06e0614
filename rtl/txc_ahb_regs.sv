// AHB-Lite slave and configuration registers on cfg_clk.
module txc_ahb_regs
  import txc_pkg::*;
#(
  parameter int ENTRIES = ENTRIES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hn_active,    // hn_clk logic out of reset, seen in cfg_clk

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,

  // STATIC CONTROLS
  output logic [RULES-1:0] rule_enable,
  output logic        irq_enable,

  // HN_CLK REGISTER ACCESS
  output logic        access_wait,
  output logic [4:0]  access_index,
  output logic        access_clear,
  input  logic        access_done,
  input  logic [31:0] access_data
);

  // ID
  logic [7:0]  revision;
  logic [31:0] id_value;

  txc_revision #(.REVISION(ID_REVISION)) u_revision (
    .revision (revision)
  );

  assign id_value = {revision, 8'(RULES), 8'(TAPS), 8'(ENTRIES)};

  logic        access_write;
  logic        rule_write_pending;
  logic        irq_write_pending;

  // ADDRESS DECODE
  // The address-phase inputs are used as they arrive, without a boundary
  // register, so that the transfer is taken in its own cycle.
  logic       address_phase;
  logic [9:0] word;
  logic       select_id;
  logic       select_rule;
  logic       select_irq;
  logic       select_hn;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];

  assign select_id = word == A_ID[11:2];
  assign select_rule = word == A_RULE_ENABLE[11:2];
  assign select_irq = word == A_IRQ_ENABLE[11:2];
  assign select_hn = word == A_STATUS[11:2]
                   || word == A_LOG_DROPS[11:2]
                   || word == A_UNCHECKED[11:2]
                   || (word >= A_FLITS[11:2] && word < A_FLITS[11:2] + 10'(TAPS))
                   || (word >= A_VIOLATIONS[11:2] && word < A_VIOLATIONS[11:2] + 10'(RULES));

  // CFG_CLK READ VALUE
  // A write ending its data phase at this edge is forwarded to a read of the
  // same register whose address phase ends here.
  logic [RULES-1:0] rule_value;
  logic             irq_value;
  logic [31:0]      read_value;

  assign rule_value = rule_write_pending ? ahb_hwdata[RULES-1:0] : rule_enable;
  assign irq_value = irq_write_pending ? ahb_hwdata[0] : irq_enable;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = id_value;
    end
    if (select_rule) begin
      read_value = 32'(rule_value);
    end
    if (select_irq) begin
      read_value = 32'(irq_value);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_enable <= '1;
      irq_enable <= 1'b0;
      rule_write_pending <= 1'b0;
      irq_write_pending <= 1'b0;
    end else if (ahb_hready) begin
      if (rule_write_pending) begin
        rule_enable <= ahb_hwdata[RULES-1:0];
      end
      if (irq_write_pending) begin
        irq_enable <= ahb_hwdata[0];
      end
      rule_write_pending <= address_phase & ahb_hwrite & select_rule;
      irq_write_pending <= address_phase & ahb_hwrite & select_irq;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hrdata <= '0;
    end else if (access_wait) begin
      if (!hn_active) begin
        access_wait <= 1'b0;
        ahb_hreadyout <= 1'b1;
        if (!access_write) begin
          ahb_hrdata <= '0;
        end
      end else if (access_done) begin
        access_wait <= 1'b0;
        ahb_hreadyout <= 1'b1;
        if (!access_write) begin
          ahb_hrdata <= access_data;
        end
      end
    end else if (address_phase) begin
      if (select_hn && hn_active) begin
        access_wait <= 1'b1;
        ahb_hreadyout <= 1'b0;
      end else if (!ahb_hwrite) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase && !access_wait) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[6:2];
    end
  end

  // Ignored address, transfer and data bits
  logic unused_bits;

  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:RULES]};

  // Only a write of 1 to STATUS[8] changes an hn_clk register.
  assign access_clear = access_write & (access_index == A_STATUS[6:2]) & ahb_hwdata[8];

endmodule
