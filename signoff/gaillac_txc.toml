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
