# msd_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The kit's fakeram_256x128 has a typical view only, so its arcs get 10%
# in place of the 5% on other cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Tied tile outputs
# A patch is 9 or 11 rows, so the tile drives fetch_rows[0] and [3] high
# and fetch_rows[2] low from tie cells. Its timing model has no arc for a
# tied pin, which would leave the fetch registers behind these bits as
# unconstrained endpoints, so the constants are stated here.
set_case_analysis 1 [get_pins {u_tile_*/fetch_rows[0] u_tile_*/fetch_rows[3]}]
set_case_analysis 0 [get_pins {u_tile_*/fetch_rows[2]}]

# Scan enable held high: every flop shifts and every gate passes the clock
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core ports and scan chains
set core [at_mean_arrival clk]
set core_in [get_ports {ref_valid ref_data* src_valid src_data* cand_valid cand_data* dec_ready scan_in*}]
set core_out [get_ports {ref_ready src_ready cand_ready dec_valid dec_data* scan_out*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Asynchronous resets
# Both reset pins are asynchronous and reach only the reset synchronisers.
# The hold side is cut because release is synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Core to register clock crossing
# The tester pulses both shift clocks on one edge, but each has its own
# tree, so the handshake keeps its functional bound. The one scan chain
# that runs through the register clock's flops goes over and back through
# lockup latches, which take up to half a cycle of skew between the trees,
# and this bound covers those two links as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
