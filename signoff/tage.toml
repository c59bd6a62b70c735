# Vulpecula-TAGE sign-off configuration
include = ["signoff/tage.limits.toml", "signoff/tage.bumps.toml"]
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the project's own placement stage"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["rsp_pred[9]", "rsp_pred[21]", "rsp_pred[33]", "rsp_pred[45]"]
reason = "bit 3 of each slot's alternate table number; with 8 tables the alternate lies below the provider and never exceeds 7"

[[allow]]
what = "unread_input"
names = ["req_addr[23]", "req_addr[24]", "req_addr[25]", "req_addr[26]", "req_addr[27]", "req_addr[28]", "req_addr[29]", "req_addr[30]", "req_addr[31]", "req_addr[32]", "req_addr[33]", "req_addr[34]", "req_addr[35]", "req_addr[36]", "req_addr[37]", "req_addr[38]", "req_addr[39]", "upd_data[24]", "upd_data[25]", "upd_data[26]", "upd_data[27]", "upd_data[28]", "upd_data[29]", "upd_data[30]", "upd_data[31]", "upd_data[32]", "upd_data[33]", "upd_data[34]", "upd_data[35]", "upd_data[36]", "upd_data[37]", "upd_data[38]", "upd_data[39]", "upd_data[40]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]"]
reason = "the specification's index and tag hash reads block-address bits 22 to 0 only, and packet bits 71 to 66 are reserved"
