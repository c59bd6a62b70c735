# Scan-shift constraints

source /opt/signoff/sdc.tcl

# Clock
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Shift mode: every scan flop takes its scan input, so the chains are the
# only register-to-register paths that matter here.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on for the whole of scan test.
set_case_analysis 1 [get_ports test_mode]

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

# Interfaces: every port has 4.0 ns in shift
set outside [at_mean_arrival scan_clk]

set data_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_in
set_input_delay {*}$outside -min 0 $data_in

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
