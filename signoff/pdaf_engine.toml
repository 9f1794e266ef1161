include = "signoff/pdaf_engine.limits.toml"
design = "designs/pdaf_engine.json"

# Views of the finished partition; the early check reads the placed one's
[vars]
partition_views = "build/pdaf_engine/abstract"

[files]
synth = "build/pdaf_engine/results/asap7/pdaf_engine/base/1_2_yosys.v"
odb = "build/pdaf_engine/results/asap7/pdaf_engine/base/6_final.odb"
gds = "build/pdaf_engine/results/asap7/pdaf_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdaf_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdaf_engine.shift.sdc"]

[[macro]]
name = "pdaf_corr"
lef = "$partition_views/pdaf_corr.lef"
gds = "build/pdaf_corr/results/asap7/pdaf_corr/base/6_final.gds"
lib = { slow = "$partition_views/pdaf_corr_WC.lib", typical = "$partition_views/pdaf_corr_TC.lib", fast = "$partition_views/pdaf_corr_BC.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[coverage.exclude]]
module = "pdaf_window_acc"
text = ["end else if (head_next.valid) begin"]
reason = "window 0 of a last line queues its row, and only the row's own last window can retire it, so a later window of that line always finds the row in the head or the tail"

[[coverage.exclude]]
module = "pdaf_fusion"
text = ["24'hffffff"]
reason = "a window cost is at most 2,048 pairs of 1,023 (2,095,104, below 2^21), and the fused cost is at most the larger curve, so min_cost never reaches 2^24"

[[coverage.exclude]]
module = "pdaf_ring_node"
text = ["end else if (!ack_sync) begin"]
reason = "load_ack falls within three clk cycles of the request, which is low in IDLE and DRAIN, and a commit ends DRAIN at least five ring_clk cycles after RELEASE saw the acknowledge low or a ring reset cleared the request, so ack_sync is always low there"
