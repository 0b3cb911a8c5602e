# tonatiuh_ibc revision 1.2 sign-off configuration: the frame geometry ECO on the release 1.1 database
# The same locked limits as release 1.1; the design is the patched copy that make eco-source writes.
include = ["signoff/tonatiuh_ibc.limits.toml", "signoff/bumps.toml"]
design = "build/eco_geometry/design.json"

# flat design of about 80,000 placed cells with 12 SRAM macros
patience = 4

# the two clocks come from one source, ctl_clk divided by two outside the block
related_clocks = [["core_clk", "ctl_clk"]]

# equiv compares the ECO's database with the synthesis of the patched RTL
[files]
synth = "build/tonatiuh_ibc_geometry/1_synth.v"
odb = "build/tonatiuh_ibc_geometry/8_geometry.odb"
gds = "build/tonatiuh_ibc_geometry/8_geometry.gds"

# the released database is the start; only the added registers join the clock tree
[frozen]
start = "build/tonatiuh_ibc/7_1_hold.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_src_ingress.start_row*", "u_src_ingress.frame_ahead*", "u_rec_ingress.start_wait*"]
reason = "revision 1.2 adds these eight registers, scan flops on the clock leaf nets of released registers of their units"

# the ECO's own targets: no released cell moves, and the change stays within the first clean run's figures
# Run 12 (commit 40f0380 for its route and repair stages) measured 532 cells added and 1,160 nets routed again
# (sign-off's [frozen]); the goals allow 5% more, rounded up.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 559

[[goal]]
figure = "nets_rerouted"
max = 1218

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
