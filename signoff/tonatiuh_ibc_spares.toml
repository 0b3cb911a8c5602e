# tonatiuh_ibc release 1.3 sign-off configuration: spare clusters added by an ECO on revision 1.2's database
# The same locked limits and design as revision 1.2; only spare cells, their tie nets and fill differ.
include = ["signoff/tonatiuh_ibc.limits.toml", "signoff/bumps.toml"]
design = "build/eco_geometry/design.json"

# flat design of about 79,000 placed cells with 12 SRAM macros
patience = 4

# the two clocks come from one source, ctl_clk divided by two outside the block
related_clocks = [["core_clk", "ctl_clk"]]

# equiv compares the ECO's database with the synthesis of revision 1.2's patched RTL
[files]
synth = "build/tonatiuh_ibc_geometry/1_synth.v"
odb = "build/tonatiuh_ibc_spares/9_spares.odb"
gds = "build/tonatiuh_ibc_spares/9_spares.gds"

# revision 1.2's final database is the start; every cell of it stays, in place and with its connections
[frozen]
start = "build/tonatiuh_ibc_geometry/8_geometry.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 1.3 adds the spare clusters (spare_<cluster>_<kind>_<index>) and their tie nets (spare_<cluster>_tie_low) for later metal-only fixes; the spares' inputs are tied low and their outputs are open, so they change no function"

# the ECO's own targets: no cell of revision 1.2 moves, the plan's 92 clusters of 22 cells are added, and the
# routing stays within the first clean run's figure
# The first start of run 024 that signed off (commit 079d251 for its stages) routed 248 nets again (sign-off's
# [frozen]); the goal allows 5% more, rounded up.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 2024
max = 2024

[[goal]]
figure = "nets_rerouted"
max = 261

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
reason = "scan flops are swapped in before placement, stitched by location after it and regrouped by clock leaf after the tree"

[power]
workload = "test=workload"

# OKAY and SLVERR are the only responses, so bit 0 of each is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

# no register has a writable bit in these positions, so byte 1 and its strobe are never read
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
         "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
         "s_axil_wdata[31]", "s_axil_wstrb[1]"]
reason = "reserved register bits: FRAME_SIZE uses bits 6:0 and 24:16, FRAME_START 5:0 and MBIST_CTRL bit 0"

# revision 1.2's bench must catch the loss of the stale tag drop, the fix for the width 2, 1, 2 case
[[fault]]
name = "geometry_tag_drop_lost"
patch = "tests/cases/geometry_fault_tag_drop.patch"
fails = "bench"

# and a frame-start stall of the reconstruction port once the source stream has started the frame
[[fault]]
name = "geometry_start_stall"
patch = "tests/cases/geometry_fault_start_stall.patch"
fails = "bench"
