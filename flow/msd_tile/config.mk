# msd_tile: interpolation and SAD tile, hardened once, placed twelve times
export PLATFORM        = asap7
export DESIGN_NAME     = msd_tile
export DESIGN_NICKNAME = msd_tile
MSD_FLOW = $(PROJECT)/flow

# Sources
export VERILOG_FILES      = $(PROJECT)/rtl/common/msd_cgate.sv $(PROJECT)/rtl/tile/msd_tile_pkg.sv $(filter-out %/msd_tile_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/tile/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT)/constraints/msd_tile.func.sdc
export MSD_SDC            = $(SDC_FILE)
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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# The core keeps the 89.1 um width that puts twelve tiles and their 8 um
# channels in the top's row. Its height holds the synthesized tile after
# scan replacement (5,670 um2, plus 530 um2 for the scan flops) at 60%,
# which is 429 rows of 0.27 um.
export DIE_AREA   = 0 0 89.964 116.91
export CORE_AREA  = 0.432 0.54 89.532 116.37
export IO_CONSTRAINTS  = $(MSD_FLOW)/msd_tile/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL    = $(MSD_FLOW)/msd_tile/pdn.tcl
export POST_PDN_TCL = $(MSD_FLOW)/common/check_supply.tcl
export POST_FLOORPLAN_TCL = $(MSD_FLOW)/common/check_constraints.tcl

# Placement
export PLACE_DENSITY = 0.68
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(MSD_FLOW)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M3
