# Sign-off configuration of the flat block; the limits come from the specification
include = "signoff/lacebark_cce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lacebark_cce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lacebark_cce/base/6_final.odb"
gds = "build/flow/results/asap7/lacebark_cce/base/6_final.gds"

# project-written models, since the platform ships only a stub for the banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lacebark_cce.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lacebark_cce.sdc"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
