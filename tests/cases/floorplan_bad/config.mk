# Deliberately wrong tile settings: routing up to M7, which the check must reject
export PLATFORM        = asap7
export DESIGN_NAME     = msd_tile
export DESIGN_NICKNAME = msd_tile
MSD_FLOW = $(PROJECT)/flow

# Sources
export VERILOG_FILES      = $(PROJECT)/rtl/common/msd_cgate.sv $(PROJECT)/rtl/tile/msd_tile_pkg.sv $(filter-out %/msd_tile_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/tile/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT)/constraints/msd_tile.func.sdc
export MSD_SCAN_FREE      = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis
export SYNTH_SCRIPT   = $(MSD_FLOW)/common/synth.tcl
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export MSD_CLOCKGATE ?= 0
export CORNER         = WC
# RVT is loaded only for the ICGx1_ASAP7_75t_R that msd_cgate names; every
# other RVT cell is in DONT_USE_CELLS
export ASAP7_USE_VT   = LVT SLVT RVT

# Corners for repair
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Floorplan
# Core 89.1 x 65.07 um (330 rows): the row of twelve tiles with 8 um
# channels fits the 1,170 um outline, and the area is the synthesized
# cell area over 0.60.
export DIE_AREA   = 0 0 89.964 65.88
export CORE_AREA  = 0.432 0.405 89.532 65.475
export IO_CONSTRAINTS = $(MSD_FLOW)/msd_tile/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.096 -min_distance_in_tracks
export PDN_TCL    = $(MSD_FLOW)/msd_tile/pdn.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(MSD_FLOW)/common/post_cts.tcl
export MSD_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M3
