# msd_tile, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable held high: every flop shifts and every gate passes the clock
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Shift runs at 100 MHz with the tester's 2.0 ns on every port, carried
# through the top unchanged.
set outside [at_mean_arrival clk]
set ports_in [get_ports {rst_n cmd_* lane_* start_* abort_* scan_in*} -filter "direction == input"]
set_input_delay {*}$outside -max 2000 $ports_in
set_input_delay {*}$outside -min 0 $ports_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
