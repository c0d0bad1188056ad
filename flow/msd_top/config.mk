# msd_top: intake, dispatch, cost, 14 SRAMs and twelve hardened tiles
export PLATFORM        = asap7
export DESIGN_NAME     = msd_top
export DESIGN_NICKNAME = msd_top
MSD_FLOW = $(PROJECT)/flow
TILE_RESULTS = $(WORK_HOME)/results/asap7/msd_tile/base

# Sources, the tile as a black box
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) $(PROJECT)/rtl/tile/msd_tile_pkg.sv $(filter-out %/msd_tile_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))) $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = msd_tile
export SDC_FILE           = $(PROJECT)/constraints/msd_top.func.sdc
export MSD_SDC            = $(SDC_FILE)
export MSD_SCAN_FREE      = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis
export SYNTH_SCRIPT   = $(MSD_FLOW)/common/synth.tcl
export SYNTH_ARGS     = -noabc
# Yosys's own ABC script maps the trunk's multiplexers and the control to
# wide and-or cells: 66,290 cells against 80,471 with the flow's area script,
# and placed 260 ps better (runs/2026-12-23-top-regions.rst)
export ABC_AREA       = 1
export MSD_ABC_SCRIPT = yosys
export ADDER_MAP_FILE =
export MSD_CLOCKGATE ?= 0
export CORNER         = WC
# RVT is loaded only for the ICGx1_ASAP7_75t_R that msd_cgate names; every
# other RVT cell is in DONT_USE_CELLS
export ASAP7_USE_VT   = LVT SLVT RVT

# Macros: SRAM from the kit, tile from its placed abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_RESULTS)/msd_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_RESULTS)/msd_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_RESULTS)/msd_tile_fast.lib

# Floorplan
# The width holds twelve tiles of 108.972 um with 8 um channels. The height
# stacks the tile row (108 um tall, 10.8 um above the south edge), a central
# strip of 45 um and the 84 um SRAM band: 912 rows between 2.16 um margins.
# With a 30 um strip the first global route overflowed by 206,255, with 45 um
# by 51,539 (runs/2026-12-23-top-placement.rst). The die is 1,415.988 x
# 250.56 um, 5.65:1.
export DIE_AREA   = 0 0 1415.988 250.56
export CORE_AREA  = 2.16 2.16 1413.828 248.4
export MACRO_PLACEMENT_TCL = $(MSD_FLOW)/msd_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export IO_CONSTRAINTS = $(MSD_FLOW)/msd_top/pins.tcl
export PDN_TCL    = $(MSD_FLOW)/msd_top/pdn.tcl
# Scan flops after the floorplan, chains after global placement. The
# placement without pins is no guide, because global placement starts
# again from the centre.
export POST_FLOORPLAN_TCL = $(MSD_FLOW)/msd_top/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(MSD_FLOW)/msd_top/scan_chains.tcl
export POST_PDN_TCL = $(MSD_FLOW)/common/check_supply.tcl

# Placement
# Timing-driven placement left every repair buffer outside the regions and
# placed 1.2 ns worse than placement by wirelength with buffers removed first
# and repaired afterwards (runs/2026-12-23-top-placement.rst).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(MSD_FLOW)/msd_top/place_setup.tcl
export PRE_RESIZE_TCL = $(MSD_FLOW)/msd_top/wire_rc.tcl
export POST_RESIZE_TCL = $(MSD_FLOW)/msd_top/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(MSD_FLOW)/msd_top/place_repair.tcl
# The legaliser reads its bound in microns. Repair leaves buffers over the
# SRAMs and tiles, up to 56 um from a free row, and the candidate and
# decision ports crowd the 5 um strip under the tile row, so the bound is
# the die's width along a row and 100 um across. With one tile width and
# 27 um (108 x 27 um) 185 repair buffers found no site (DPL-0036).
export MSD_MAX_DISPLACEMENT = 1416 100
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(MSD_MAX_DISPLACEMENT)}

# Clock tree and repair
# The tree's nets get no non-default rule, because timing repair after the
# tree stops with ODB-0445 on nets that carry one
export PRE_CTS_TCL    = $(MSD_FLOW)/msd_top/cts.tcl
export CTS_ARGS       = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -distance_between_buffers 100 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(MSD_FLOW)/msd_top/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
# Insertion delay of a tile's own tree, by which its gate is clocked early
# while the tile's view comes from placement. The placed view's clock tree
# path (0 to 3,571 ps) is the bare clock net, not a tree.
export MSD_TILE_INSERTION = 300
# Launch registers of the trunk's lanes clocked this far (ps) ahead of the
# registers' mean (cts_post.tcl). From one placement, 100 ps with the tiles
# balanced to the mean read -322.2 ps on the global route, against -376.6
# ps with the tiles clocked later for their inputs and -364.8 ps with
# neither (runs/2026-12-27-lane-clocks.rst).
export MSD_LANE_EARLY = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(MSD_FLOW)/msd_top/global_route.tcl
# The tile's current abstract, whose obstructions the master takes on
# before routing (tile_master.tcl)
export MSD_TILE_LEF = $(TILE_RESULTS)/msd_tile.lef
# The platform has no antenna diode, so the repair after global routing
# can insert nothing. With overflow left it dropped every route, and the
# stage then stopped at its parasitics estimate (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# Detailed route: 33 passes (0 to 32). On twelve threads the route reached
# 3 violations at pass 32; passes 33 to 42 left the same 3, and pass 43
# alone ran longer than those together (runs/2026-12-28-top-route.rst).
# The passes repeat exactly at a fixed thread count (TOP_ROUTE_CORES).
export DETAILED_ROUTE_END_ITERATION = 33
# Layer assignment by resistance, and the most critical nets first: the
# trunk lanes, estimated on M4 for placement, reached slews of 0.7 to 1.1 ns
# between their repeaters on the plain global route (setup -831.7 ps). With
# the launch registers in the pin channels, 30% of the nets first in place
# of 10% gave 1,374 overflow and -264.5 ps against 1,639 and -307.1 ps on
# a three-iteration route of the placed top (runs/2026-12-26-launch-channels.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -critical_nets_percentage 30 -resistance_aware -verbose
# The flow's repair on global-route parasitics went through 11,000 of
# about 100,000 nets in eight minutes. Timing is repaired after the tree
# and again on the routed database (flow/eco/routed.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# Finish
export PRE_FINAL_REPORT_TCL  = $(MSD_FLOW)/msd_top/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(MSD_FLOW)/msd_top/final_timing.tcl
export ADDITIONAL_GDS        = $(TILE_RESULTS)/6_final.gds
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_RESULTS)/msd_tile_typical.lib
