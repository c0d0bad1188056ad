# msd_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# Scan enable held low. The flow reads this file with MSD_SCAN_FREE set and
# leaves scan_en free, so that shift paths get hold repair as well.
if {![info exists ::env(MSD_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Transition limit
# The tiles' input pins carry no limit of their own, and without one repair
# left an 800 um net from one driver to six tiles unbuffered.
set_max_transition 250 [current_design]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reference and source load ports (north)
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {ref_valid ref_data* src_valid src_data*}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid ref_data* src_valid src_data*}]
set_output_delay {*}$core -max 400 [get_ports {ref_ready src_ready}]
set_output_delay {*}$core -min 0 [get_ports {ref_ready src_ready}]

# Candidate port (south)
set_input_delay {*}$core -max 450 [get_ports {cand_valid cand_data*}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core -max 450 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# Decision port (south)
set_input_delay {*}$core -max 500 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 500 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data*}]

# Register port (west)
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports (west)
# The ports keep the tester's budget of the shift mode.
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Until the flow has stitched the chains, scan_in drives nothing and
# scan_out is tied low, so the cuts below would match no path. They are
# set once a scan flop exists.
if {![info exists ::env(MSD_SCAN_FREE)]
    && [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]] > 0} {
  # Each scan input reaches only a tile's scan input, whose view keeps its
  # check because the tile's view is written with scan_en free. With
  # scan_en low no tile flop takes the bit, so the path is false here and
  # is timed in the shift mode.
  set_false_path -from [get_ports scan_in*]
  # Each scan output carries a functional flop of the top, which nothing
  # outside reads in this mode. The path is timed in the shift mode.
  set_false_path -to [get_ports scan_out*]
}

# The flow leaves scan_en free, so that the shift paths get hold repair.
# scan_en and the chain ends switch only in shift, at 100 MHz, so the flow
# gives them the shift budget across ten core cycles. Sign-off holds
# scan_en low and never reads this block.
if {[info exists ::env(MSD_SCAN_FREE)]} {
  set_input_delay {*}$core -max 2000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # One shift cycle from the tester's edge, hold at that edge
  set_multicycle_path 10 -setup -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en scan_in*}]
  # One shift cycle to the tester's edge, hold at the launching edge
  set_multicycle_path 10 -setup -to [get_ports scan_out*]
  set_multicycle_path 9 -hold -to [get_ports scan_out*]
  # scan_en also reaches the register clock's flops and gates. The tester
  # pulses both shift clocks from one edge, so these paths get the same
  # shift cycle in place of the crossing bound set below, which would
  # otherwise give them 1 ns against a 2 ns input delay. The hold side is
  # cut with the crossing.
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Asynchronous resets
# Both reset pins are asynchronous and reach only the reset synchronisers.
# The bound of one core period keeps assertion inside a cycle everywhere,
# and the hold side is cut because release is synchronised.
# Each pin is referred to the clock of its own synchroniser, so that the
# bound has a start, and not to the mean clock arrival, which after the tree
# would put the whole insertion delay ahead of the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Core to register clock crossing
# The request and acknowledge cross through two-flop synchronisers and the
# address, data and read data are held stable for the whole four-phase
# handshake. The bound of one core period keeps the bits of a held word
# within a cycle of each other at the capturing synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
