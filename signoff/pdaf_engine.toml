include = "signoff/pdaf_engine.limits.toml"
design = "designs/pdaf_engine.json"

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
lef = "build/pdaf_engine/abstract/pdaf_corr.lef"
gds = "build/pdaf_corr/results/asap7/pdaf_corr/base/6_final.gds"
lib = { slow = "build/pdaf_engine/abstract/pdaf_corr_WC.lib", typical = "build/pdaf_engine/abstract/pdaf_corr_TC.lib", fast = "build/pdaf_engine/abstract/pdaf_corr_BC.lib" }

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
