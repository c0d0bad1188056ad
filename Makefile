# Lobaye-MSD build
PROJECT   := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK      := $(PROJECT)/build/flow
TILE_OUT  := $(WORK)/results/asap7/msd_tile/base
TOP_OUT   := $(WORK)/results/asap7/msd_top/base

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) OPENROAD_THREADS=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: ci design-checks tile-synth tile-place tile-abstract top-synth top-place early floorplan-check floorplan-bad clean

ci: design-checks tile-place early floorplan-check floorplan-bad

# Sources and benches
design-checks:
	signoff run signoff/msd_tile.toml --only lock,design,bench
	signoff run signoff/msd_top.toml --only lock,design,bench

# Tile
tile-synth:
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk synth

tile-place:
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk place

tile-abstract: tile-place
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk ABSTRACT_SOURCE=3_place CORNERS=slow generate_abstract
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk ABSTRACT_SOURCE=3_place CORNERS=fast generate_abstract

# Top
top-synth:
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk $(TOP_OUT)/1_2_yosys.v

top-place: tile-abstract
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk place

# Constraints at each level before routing
early: tile-place top-synth
	signoff run signoff/msd_tile.toml --early $(TILE_OUT)/3_place.odb
	signoff run signoff/msd_top.toml --early $(TOP_OUT)/1_2_yosys.v

# Floorplan and scan targets
floorplan-check: tile-place
	MSD_ODB=$(TILE_OUT)/3_place.odb MSD_CONFIG=flow/msd_tile/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The check must reject a deliberately wrong settings file
floorplan-bad: tile-place
	! MSD_ODB=$(TILE_OUT)/3_place.odb MSD_CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK)
