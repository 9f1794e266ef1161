include = "signoff/pdaf_corr.limits.toml"
design = "designs/pdaf_corr.json"

[files]
synth = "build/pdaf_corr/results/asap7/pdaf_corr/base/1_2_yosys.v"
odb = "build/pdaf_corr/results/asap7/pdaf_corr/base/6_final.odb"
gds = "build/pdaf_corr/results/asap7/pdaf_corr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdaf_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdaf_corr.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
