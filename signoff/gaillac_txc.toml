include = ["signoff/gaillac_txc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout is the flow's final database; another stage can be judged with
# -D layout=4_cts, for instance.
[vars]
results = "build/flow/results/asap7/gaillac_txc/base"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/$layout.gds"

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

# CROSSINGS
# hn_clk and cfg_clk are asynchronous (interface specification, Register
# access and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["irq_enable_cfg", "rule_enable_cfg", "u_cdc.acknowledge", "u_cdc.request"]
reason = "static rule and interrupt enables, and the four-phase request and acknowledge of a register access, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hn_rst_n"]
to = ["hn_active_cfg", "hn_rst_sync_n", "u_cdc.u_hn_reset_cfg.first_stage", "u_cdc.u_hn_reset_hn.first_stage"]
reason = "hn_rst_n is asserted asynchronously and released through its reset synchronizers in both clocks"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_rst_sync_n", "u_cdc.cfg_active_hn", "u_cdc.u_cfg_reset_cfg.first_stage", "u_cdc.u_cfg_reset_hn.first_stage"]
reason = "cfg_rst_n is asserted asynchronously and released through its reset synchronizers in both clocks"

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
