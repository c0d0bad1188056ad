# msd_tile, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable held low. The flow reads this file with MSD_SCAN_FREE set and
# leaves scan_en free, so that shift paths get hold repair as well.
if {![info exists ::env(MSD_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(MSD_VIEW)]} {
  # scan_en changes only between shift and capture, which the tester paces
  # with the 10 ns shift clock, so the flow gives its paths ten cycles
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  # with the hold check back at the launching edge
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Port electrical
# The tile's timing views are written without the driving cell, because
# the model would count its delay into every arc and the top drives these
# pins with its own cells.
if {![info exists ::env(MSD_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Tile budgets
# Every tile input is launched by a top register (command bus, lane tap,
# start and abort broadcast, reset copy) and reaches the tile after about
# 45 ps of clock to Q, up to 600 um of repeated row wiring (about 420 ps)
# and the tap's lane select (about 60 ps). We round that to 600 ps outside,
# which leaves the tile 370 ps after uncertainty from pin to register.
# Every output is a flip-flop whose fan-out at the top (cost capture,
# fetch scheduler, gate enable register) lies as far away, so outputs get
# the same 600 ps. The shortest top path (clock to Q at FF plus the tap)
# is above 20 ps, which is the hold side.
set outside [at_mean_arrival clk]

# The flow repairs hold for both modes from this file, so there every input
# gets the shift mode's minimum of 0 ps
set input_min 20
if {[info exists ::env(MSD_SCAN_FREE)] && ![info exists ::env(MSD_VIEW)]} {
  set input_min 0
}

set data_inputs [get_ports {rst_n cmd_valid cmd_tag* cmd_pred* cmd_six_tap cmd_l0_* cmd_l1_* cmd_src* lane_* start_* abort_*}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set data_outputs [get_ports {cmd_ready fetch_* sad_* tag_busy* busy}]
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
# Scan enable and the chain ends are driven by the top's own scan pins and
# registers, so they get the same budget as functional ports.
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
