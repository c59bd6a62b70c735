# Functional-mode constraints

source /opt/signoff/sdc.tcl

# Clock
set period 1176
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Functional mode: scan shift is off. scan_en also drives the SE pin of every
# clock gate, so holding it at 0 lets the gates pass the clock on their
# functional enables only.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test-mode input is held inactive outside scan test.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so it gets a wider derate at every
# corner: on its delay arcs (-cell_delay) and on its setup and hold checks
# (-cell_check), which make 50 ps of library setup or hold 55 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Port drivers and loads (every port, the clock included)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Interfaces: budgets from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Fetch unit, request and update channels.
set fetch_in [get_ports {req_* upd_*} -filter "direction == input"]
set_input_delay {*}$outside -max 410 $fetch_in
set_input_delay {*}$outside -min 0 $fetch_in

# Fetch unit, redirect channel.
set redir_in [get_ports {redir_*}]
set_input_delay {*}$outside -max 590 $redir_in
set_input_delay {*}$outside -min 0 $redir_in

# Reset and scan inputs.
set other_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 410 $other_in
set_input_delay {*}$outside -min 0 $other_in

# Every output: responses, the update handshake and the scan outputs.
set_output_delay {*}$outside -max 530 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
