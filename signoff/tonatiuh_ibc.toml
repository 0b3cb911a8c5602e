# tonatiuh_ibc sign-off configuration
# the bump feed points are generated from the power grid by scripts/bumps.tcl
include = ["signoff/tonatiuh_ibc.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# flat design of about 50,000 cells with 12 macros
patience = 4

# the two clocks come from one source, ctl_clk divided by two outside the block
related_clocks = [["core_clk", "ctl_clk"]]

# the final database; -D stage=5_1_cts judges an earlier one while the design is not routed
[vars]
stage = "6_final"

[files]
synth = "build/tonatiuh_ibc/1_synth.v"
odb = "build/tonatiuh_ibc/$stage.odb"
gds = "build/tonatiuh_ibc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the kit's models OR a write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

[power]
workload = "test=workload"
