# Vulpecula-TAGE sign-off configuration
include = "signoff/tage.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/results/asap7/tage/base/1_2_yosys.v"
odb = "build/final/tage.odb"
gds = "build/final/tage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Bench model of the SRAM, whose writes replace the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the project's own placement stage"
