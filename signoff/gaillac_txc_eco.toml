include = ["signoff/gaillac_txc.limits.toml", "signoff/power_sources.toml"]
name = "gaillac_txc-eco"
design = "build/eco/design.json"
patience = 4

# The ECO revision's RTL, model and bench are the patched copy that make
# eco-src writes. Equivalence compares the final netlist with the patched
# RTL's own synthesis (make eco-synth). The layout is the final database of
# the flow's ECO variant, made from the base revision's database by the
# database ECO.
[vars]
results = "build/flow/results/asap7/gaillac_txc/eco"
layout = "6_final"

[files]
synth = "build/eco/flow/results/asap7/gaillac_txc/eco/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/$layout.gds"

# FROZEN
# Clock tree, power grid, macros and pins stay as the base revision left
# them. The exceptions are the new flops, which hang on existing hn_clk
# leaves and join existing scan chains (the reissue's condition, class and
# carried line in the rule engine), and the base gates that fed only the old
# next state of the registers that the patch changes, which it removes (run
# record of revision 2). The EARLY_DBID register and its two synchronizer
# stages are spare flops of the base, which keep their places, leaves and
# scan hops. M8, M9 and the vias onto them carry only the power grid.
[frozen]
start = "build/flow/results/asap7/gaillac_txc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_datapath.look_reissue*", "u_datapath.look_alloc_write*", "u_datapath.look_alloc_data*",
  "u_datapath.look_req_address_n*",
  "_77214_", "_77215_", "_77216_", "_81137_", "_81441_", "_81446_", "_81451_", "_81456_", "_81457_", "_81458_",
  "_81545_", "_81549_",
  "_50081_",
]
reason = "the ECO adds the reissue's registers in hn_clk on existing clock leaves and scan chains, and removes the base gates that fed only the old next state of the registers it changes (interface specification, Revision 2: early DBID release); the repair on the extracted route resizes _50081_ (OR5x1 to OR5x2), which legalization moves by one site"

# ECO TARGETS
# Up to 300 cells may be added or moved, and the rule engine's LOOK path,
# which the early release lengthens, must still meet hn_clk at the slow
# corner.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

# A top that times the block flat reads hold inside it up to 6 ps worse than
# the block alone (integration notes, hold margin), so the block keeps that
# margin at every corner and mode.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gaillac_txc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaillac_txc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# SCAN PORT BUDGETS
# The specification's limits give none for the scan ports; these are the
# interface specification's (Ports), which the SDC meets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# CROSSINGS
# hn_clk and cfg_clk are asynchronous (interface specification, Register
# access and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["early_dbid_cfg", "irq_enable_cfg", "rule_enable_cfg", "u_cdc.acknowledge", "u_cdc.request"]
reason = "static rule, early DBID release and interrupt enables, and the four-phase request and acknowledge of a register access, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hn_rst_n"]
to = ["hn_rst_sync_n", "u_cdc.hn_released_cfg", "u_cdc.u_hn_reset_cfg.first_stage", "u_cdc.u_hn_reset_hn.first_stage"]
reason = "hn_rst_n is asserted asynchronously and released through its reset synchronizers in both clocks; where it reaches cfg_clk logic that cfg_rst_n clears, two more cfg_clk flops follow the synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_rst_sync_n", "u_cdc.cfg_released_hn", "u_cdc.u_cfg_reset_cfg.first_stage", "u_cdc.u_cfg_reset_hn.first_stage"]
reason = "cfg_rst_n is asserted asynchronously and released through its reset synchronizers in both clocks; where it reaches hn_clk logic that hn_rst_n clears, two more hn_clk flops follow the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_index", "u_cdc.request_clear"]
reason = "register index and overflow clear are held in cfg_clk from before the request rises until the acknowledge is seen, and hn_clk takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_data"]
reason = "the snapshot of an hn_clk register is loaded before the acknowledge rises, and cfg_clk reads it only after the synchronized acknowledge"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power/power_sources.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "tap_req_in_flit[0]", "tap_req_in_flit[1]", "tap_req_in_flit[2]",
  "tap_req_in_flit[3]", "tap_req_in_flit[52]", "tap_req_in_flit[53]",
  "tap_req_in_flit[54]", "tap_req_in_flit[55]", "tap_req_in_flit[56]",
  "tap_req_in_flit[57]", "tap_req_in_flit[109]", "tap_req_in_flit[110]",
  "tap_req_in_flit[111]", "tap_req_in_flit[112]", "tap_req_in_flit[113]",
  "tap_req_in_flit[114]", "tap_req_in_flit[115]", "tap_req_in_flit[116]",
  "tap_req_in_flit[117]", "tap_req_in_flit[118]", "tap_req_in_flit[119]",
  "tap_req_in_flit[120]", "tap_req_in_flit[121]", "tap_req_in_flit[122]",
  "tap_req_in_flit[123]", "tap_req_in_flit[124]", "tap_req_in_flit[125]",
  "tap_req_in_flit[126]", "tap_req_in_flit[127]", "tap_snp_out_flit[0]",
  "tap_snp_out_flit[1]", "tap_snp_out_flit[2]", "tap_snp_out_flit[3]",
  "tap_snp_out_flit[35]", "tap_snp_out_flit[36]", "tap_snp_out_flit[37]",
  "tap_snp_out_flit[81]", "tap_snp_out_flit[82]", "tap_snp_out_flit[83]",
  "tap_snp_out_flit[84]", "tap_snp_out_flit[85]", "tap_snp_out_flit[86]",
  "tap_snp_out_flit[87]", "tap_snp_out_flit[88]", "tap_snp_out_flit[89]",
  "tap_snp_out_flit[90]", "tap_snp_out_flit[91]", "tap_snp_out_flit[92]",
  "tap_snp_out_flit[93]", "tap_snp_out_flit[94]", "tap_snp_out_flit[95]",
  "tap_rsp_in_flit[0]", "tap_rsp_in_flit[1]", "tap_rsp_in_flit[2]",
  "tap_rsp_in_flit[3]", "tap_rsp_in_flit[35]", "tap_rsp_in_flit[36]",
  "tap_rsp_in_flit[37]", "tap_rsp_in_flit[38]", "tap_rsp_in_flit[39]",
  "tap_rsp_in_flit[40]", "tap_rsp_in_flit[41]", "tap_rsp_in_flit[42]",
  "tap_rsp_in_flit[43]", "tap_rsp_in_flit[44]", "tap_rsp_in_flit[45]",
  "tap_rsp_in_flit[46]", "tap_rsp_in_flit[47]", "tap_rsp_in_flit[48]",
  "tap_rsp_in_flit[49]", "tap_rsp_in_flit[50]", "tap_rsp_in_flit[51]",
  "tap_rsp_in_flit[52]", "tap_rsp_in_flit[53]", "tap_rsp_in_flit[54]",
  "tap_rsp_in_flit[55]", "tap_rsp_in_flit[56]", "tap_rsp_in_flit[57]",
  "tap_rsp_in_flit[58]", "tap_rsp_in_flit[59]", "tap_rsp_in_flit[60]",
  "tap_rsp_in_flit[61]", "tap_rsp_in_flit[62]", "tap_rsp_in_flit[63]",
  "tap_rsp_out_flit[0]", "tap_rsp_out_flit[1]", "tap_rsp_out_flit[2]",
  "tap_rsp_out_flit[3]", "tap_rsp_out_flit[35]", "tap_rsp_out_flit[36]",
  "tap_rsp_out_flit[37]", "tap_rsp_out_flit[38]", "tap_rsp_out_flit[39]",
  "tap_rsp_out_flit[52]", "tap_rsp_out_flit[53]", "tap_rsp_out_flit[54]",
  "tap_rsp_out_flit[55]", "tap_rsp_out_flit[56]", "tap_rsp_out_flit[57]",
  "tap_rsp_out_flit[58]", "tap_rsp_out_flit[59]", "tap_rsp_out_flit[60]",
  "tap_rsp_out_flit[61]", "tap_rsp_out_flit[62]", "tap_rsp_out_flit[63]",
  "tap_dat_in_flit[0]", "tap_dat_in_flit[1]", "tap_dat_in_flit[2]",
  "tap_dat_in_flit[3]", "tap_dat_in_flit[34]", "tap_dat_in_flit[35]",
  "tap_dat_in_flit[36]", "tap_dat_in_flit[37]", "tap_dat_in_flit[38]",
  "tap_dat_in_flit[39]", "tap_dat_in_flit[40]", "tap_dat_in_flit[41]",
  "tap_dat_in_flit[42]", "tap_dat_in_flit[43]", "tap_dat_in_flit[44]",
  "tap_dat_in_flit[45]", "tap_dat_in_flit[46]", "tap_dat_in_flit[47]",
  "tap_dat_in_flit[48]", "tap_dat_in_flit[49]", "tap_dat_in_flit[50]",
  "tap_dat_in_flit[51]", "tap_dat_in_flit[52]", "tap_dat_in_flit[53]",
  "tap_dat_in_flit[54]", "tap_dat_in_flit[55]", "tap_dat_in_flit[56]",
  "tap_dat_in_flit[57]", "tap_dat_in_flit[58]", "tap_dat_in_flit[59]",
  "tap_dat_in_flit[60]", "tap_dat_in_flit[61]", "tap_dat_in_flit[62]",
  "tap_dat_in_flit[63]", "tap_dat_in_flit[64]", "tap_dat_in_flit[65]",
  "tap_dat_in_flit[66]", "tap_dat_in_flit[67]", "tap_dat_in_flit[68]",
  "tap_dat_in_flit[69]", "tap_dat_in_flit[70]", "tap_dat_in_flit[71]",
  "tap_dat_in_flit[72]", "tap_dat_in_flit[73]", "tap_dat_in_flit[74]",
  "tap_dat_in_flit[75]", "tap_dat_in_flit[76]", "tap_dat_in_flit[77]",
  "tap_dat_in_flit[78]", "tap_dat_in_flit[79]", "tap_dat_out_flit[0]",
  "tap_dat_out_flit[1]", "tap_dat_out_flit[2]", "tap_dat_out_flit[3]",
  "tap_dat_out_flit[34]", "tap_dat_out_flit[35]", "tap_dat_out_flit[36]",
  "tap_dat_out_flit[37]", "tap_dat_out_flit[38]", "tap_dat_out_flit[39]",
  "tap_dat_out_flit[40]", "tap_dat_out_flit[53]", "tap_dat_out_flit[54]",
  "tap_dat_out_flit[55]", "tap_dat_out_flit[56]", "tap_dat_out_flit[57]",
  "tap_dat_out_flit[58]", "tap_dat_out_flit[59]", "tap_dat_out_flit[60]",
  "tap_dat_out_flit[61]", "tap_dat_out_flit[62]", "tap_dat_out_flit[63]",
  "tap_dat_out_flit[64]", "tap_dat_out_flit[65]", "tap_dat_out_flit[66]",
  "tap_dat_out_flit[67]", "tap_dat_out_flit[68]", "tap_dat_out_flit[69]",
  "tap_dat_out_flit[70]", "tap_dat_out_flit[71]", "tap_dat_out_flit[72]",
  "tap_dat_out_flit[73]", "tap_dat_out_flit[74]", "tap_dat_out_flit[75]",
  "tap_dat_out_flit[76]", "tap_dat_out_flit[77]", "tap_dat_out_flit[78]",
  "tap_dat_out_flit[79]",
]
reason = "flit header fields that no rule reads, QoS among them (interface specification, Flit field maps: unlisted bits are reserved and ignored)"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hsize",
  "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "every AHB access is taken as a word access, so the byte lane, size, burst and protection fields are ignored, HTRANS[1] alone tells an access from IDLE or BUSY, and no register holds bits above 13 but RULE_ENABLE[16] (interface specification, Register map and Revision 2: early DBID release)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every AHB response is OKAY (interface specification, Register map)"
