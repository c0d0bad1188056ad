# Lobaye-MSD build
PROJECT   := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
# Placement results depend on the thread count, so every run uses the same
NUM_CORES := 4
WORK      := $(PROJECT)/build/flow
TILE_OUT  := $(WORK)/results/asap7/msd_tile/base
TOP_OUT   := $(WORK)/results/asap7/msd_top/base

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) OPENROAD_THREADS=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# Inputs of each level, hashed by scripts/stage_inputs.sh. The top's flow
# reads the tile's views, so the tile's inputs count for the top as well.
TILE_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv flow/common/* flow/msd_tile/* constraints/msd_tile.*))
TOP_INPUTS  := $(TILE_INPUTS) $(sort $(wildcard rtl/top/*.sv flow/msd_top/* constraints/msd_top.*))

# Every target drives the same flow folders, so two must never run at once
.NOTPARALLEL:

.PHONY: ci design-checks tile-synth tile-place tile-abstract top-synth top-place top-route-trial top-cts top-route top-final top-views views top-signoff top-flat-timing early floorplan-check floorplan-bad clean

ci: design-checks tile-place early floorplan-check floorplan-bad

# Sources and benches
design-checks:
	signoff run signoff/msd_tile.toml -j $(NUM_CORES) --only lock,design,bench,mutants
	signoff run signoff/msd_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants

# Tile
tile-synth:
	scripts/stage_inputs.sh msd_tile $(WORK) $(TILE_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk synth

tile-place:
	scripts/stage_inputs.sh msd_tile $(WORK) $(TILE_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk place

# One session a corner, because with both corners loaded the fast view
# gets the slow clock-to-output and hides hold misses at the top
tile-abstract: tile-place
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk MSD_VIEW_SOURCE=3_place CORNERS=slow \
	  RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk MSD_VIEW_SOURCE=3_place CORNERS=fast \
	  RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast run
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk MSD_VIEW_SOURCE=3_place CORNERS=typical \
	  RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical run

# Top
top-synth:
	scripts/stage_inputs.sh msd_top $(WORK) $(TOP_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk $(TOP_OUT)/1_2_yosys.v

top-place: tile-abstract
	scripts/stage_inputs.sh msd_top $(WORK) $(TOP_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk place

# Global route of the placed top, before the clock tree, with pictures of
# placement density and routing congestion. The heat maps come from the
# GUI, which runs on Qt's offscreen platform where there is no display.
TRIAL  := $(WORK)/reports/asap7/msd_top/base/route_trial
PYTHON ?= $(or $(PYTHON_EXE),python3)
top-route-trial: top-place
	mkdir -p $(TRIAL)
	MSD_ODB=$(TOP_OUT)/3_place.odb MSD_OUT=$(TRIAL) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -threads $(NUM_CORES) -log $(TRIAL)/global_route.log scripts/top_global_route.tcl
	$(PYTHON) scripts/draw_top.py $(TRIAL) doc/images/msd_top_place.png doc/images/msd_top_congestion.png

# Top from the clock tree to GDS. The clock report and the views take one
# corner a session, because with both loaded the pin properties and the
# fast view get the slow corner's figures.
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk
TOP_CLOCK_REPORT = $(TOP) RUN_SCRIPT=$(PROJECT)/scripts/top_clock_tree.tcl
VIEWS := build/views/msd_top

top-cts: top-place
	$(TOP) cts
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=4_cts CORNERS=slow RUN_LOG_NAME_STEM=clock_tree_cts_slow run
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=4_cts CORNERS=fast RUN_LOG_NAME_STEM=clock_tree_cts_fast run

top-route: top-cts
	$(TOP) route

top-final: top-route
	$(TOP) finish
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=6_final CORNERS=slow RUN_LOG_NAME_STEM=clock_tree_final_slow run
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=6_final CORNERS=fast RUN_LOG_NAME_STEM=clock_tree_final_fast run

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
top-views: top-final
	$(TOP) CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_slow run
	$(TOP) CORNERS=fast RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(TOP) CORNERS=typical RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_typical run
	mkdir -p $(VIEWS)
	cp $(TOP_OUT)/6_final.gds $(VIEWS)/msd_top.gds
	cp $(TOP_OUT)/msd_top.lef $(TOP_OUT)/msd_top_slow.lib $(TOP_OUT)/msd_top_fast.lib $(TOP_OUT)/msd_top_typical.lib $(VIEWS)/
	cp $(TOP_OUT)/6_final.v $(VIEWS)/msd_top.v
	cp $(TOP_OUT)/6_final.spef $(VIEWS)/msd_top.spef
	cp $(TOP_OUT)/6_final.sdc $(VIEWS)/msd_top.sdc

views: top-views

top-signoff: top-views
	signoff run signoff/msd_top.toml -j $(NUM_CORES) --out build/signoff/msd_top

# Both levels flat, from each level's sign-off netlist and parasitics
top-flat-timing: top-signoff
	FLOW_HOME=$(FLOW_HOME) MSD_MODE=func sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl > $(WORK)/flat_timing_func.log
	FLOW_HOME=$(FLOW_HOME) MSD_MODE=shift sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl > $(WORK)/flat_timing_shift.log

# Constraints at each level before routing. The tile's views let the top's
# run judge the paths into and out of the tiles.
early: tile-abstract top-synth
	signoff run signoff/msd_tile.toml -j $(NUM_CORES) --early $(TILE_OUT)/3_place.odb --out build/signoff/msd_tile.early
	signoff run signoff/msd_top.toml -j $(NUM_CORES) --early $(TOP_OUT)/1_2_yosys.v --out build/signoff/msd_top.early

# Floorplan and scan targets
floorplan-check: tile-place
	MSD_ODB=$(TILE_OUT)/3_place.odb MSD_CONFIG=flow/msd_tile/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must reject a settings file with a wrong routing layer and a
# core that does not match the placed tile
floorplan-bad: tile-place
	! MSD_ODB=$(TILE_OUT)/3_place.odb MSD_CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/floorplan_bad.log 2>&1
	grep "^FAIL MAX_ROUTING_LAYER is M7" $(WORK)/floorplan_bad.log
	grep "^FAIL core is" $(WORK)/floorplan_bad.log

clean:
	rm -rf $(WORK)
