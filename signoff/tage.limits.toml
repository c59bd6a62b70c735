# Vulpecula-TAGE: limits from the specification

kind = "block"
kit = "asap7"

# Planned size from the requirements: about 48,000 cells
cells = 48000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, both on port clk
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Fetch unit interfaces, functional mode
[[timing.port]]
name = ["redir_*"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Update rate under full lookup load, cycles per retired block
[[goal]]
figure = "bench_update_interval_cycles"
max = 3.0

# Request to response, in cycles, over every bench run
[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 6

# Outline fixed at RTL freeze: die 231.120 x 153.360 um at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 35444.5
max = 35444.6
