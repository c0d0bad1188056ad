# Lobaye-MSD build
PROJECT   := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
# Placement results depend on the thread count, so every run uses the same.
# Routing runs on eight threads at the tile and twelve at the top, fixed
# like the rest, because detailed routing is most of each level's run time.
NUM_CORES   := 4
ROUTE_CORES := 8
TOP_ROUTE_CORES := 12
WORK      := $(PROJECT)/build/flow
TILE_OUT  := $(WORK)/results/asap7/msd_tile/base
TOP_OUT   := $(WORK)/results/asap7/msd_top/base
PYTHON    ?= $(or $(PYTHON_EXE),python3)

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) OPENROAD_THREADS=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# Inputs of each level, hashed by scripts/stage_inputs.sh. The top's flow
# reads the tile's views, so the tile's inputs count for the top as well.
TILE_INPUTS := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv flow/common/* flow/msd_tile/* constraints/msd_tile.*))
TOP_INPUTS  := $(TILE_INPUTS) $(sort $(wildcard rtl/top/*.sv flow/msd_top/* constraints/msd_top.*))

# The tile's scan flops appear after synthesis, and from then on repair may
# size them
TILE = $(MAKE) -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) OPENROAD_THREADS=$(NUM_CORES) DONT_USE_CELLS="$(filter-out SDF*,$(DONT_USE))" \
       DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk

# Every target drives the same flow folders, so two must never run at once
.NOTPARALLEL:

.PHONY: ci design-checks tile-lanes-bench tile-rate-bench tile-synth tile-place tile-cts tile-route tile-eco tile-final tile-abstract tile-views tile-scan top-scan tile-signoff top-synth top-place top-route-trial top-picture top-cts top-route top-eco top-final top-views views top-signoff top-flat-timing signoff early floorplan-check floorplan-bad top-floorplan-check top-floorplan-bad clean \
        metal-space-cases tile-metal-space top-metal-space top-route-metal-space

# CI stops at placement, so its early run reads tile views of the placed tile
ci: design-checks metal-space-cases tile-place floorplan-check floorplan-bad
	$(MAKE) early TILE_VIEWS_FROM=3_place

# Sources and benches
design-checks: tile-lanes-bench tile-rate-bench
	signoff run signoff/msd_tile.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage
	signoff run signoff/msd_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage

# The tile at two filter lanes, where a complete patch waits longest in
# its capture slot, through the planned sequences of its bench. Sign-off's
# mutant runs simulate the tile as Yosys elaborates it, at the shipped three
# lanes, so this build runs here rather than as a sign-off bench.
LANES2   := $(WORK)/tile_lanes2
TILE_RTL := rtl/common/msd_cgate.sv rtl/tile/msd_tile_pkg.sv $(filter-out %/msd_tile_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
tile-lanes-bench:
	rm -rf $(LANES2) && mkdir -p $(LANES2)
	verilator --binary -j $(NUM_CORES) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTILE_LANES=2 \
	  --x-initial unique --x-assign unique --Mdir $(LANES2)/obj --top-module msd_tile_tb -o bench \
	  $(TILE_RTL) rtl/top/msd_lane_tap.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/tile/msd_tile_tb.sv > $(LANES2)/build.log 2>&1
	for case in abort_slot abort_sweep; do \
	  $(LANES2)/obj/bench +verilator+seed+1 +test=plan +case=$$case +period_ns=1 > $(LANES2)/$$case.log 2>&1; \
	  grep -q "^BENCH PASS" $(LANES2)/$$case.log || { tail -5 $(LANES2)/$$case.log; exit 1; }; \
	done

# The tile at three and four filter lanes with commands back to back and
# rows 6 to 8 cycles after each request, held to the plan's rates for both
# filter lengths
RATE := $(WORK)/tile_rate
tile-rate-bench:
	rm -rf $(RATE) && mkdir -p $(RATE)
	for lanes in 3 4; do \
	  verilator --binary -j $(NUM_CORES) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTILE_LANES=$$lanes \
	    --x-initial unique --x-assign unique --Mdir $(RATE)/obj$$lanes --top-module msd_tile_tb -o bench \
	    $(TILE_RTL) rtl/top/msd_lane_tap.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/tile/msd_tile_tb.sv > $(RATE)/build$$lanes.log 2>&1 || exit 1; \
	done
	failed=0; \
	for lanes in 3 4; do \
	  for taps in 8 6; do \
	    for latency in 6 7 8; do \
	      log=$(RATE)/rate_$${lanes}_$${taps}_$$latency.log; \
	      $(RATE)/obj$$lanes/bench +verilator+seed+1 +test=rate +taps=$$taps +latency=$$latency +period_ns=1 > $$log 2>&1; \
	      grep "^rate: SAD" $$log || tail -5 $$log; \
	      grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || failed=1; \
	    done; \
	  done; \
	done; \
	test $$failed = 0

# Tile
tile-synth:
	scripts/stage_inputs.sh msd_tile $(WORK) $(TILE_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_tile/config.mk synth

tile-place: tile-synth
	scripts/stage_inputs.sh msd_tile $(WORK) $(TILE_INPUTS)
	$(TILE) place

tile-cts: tile-place
	$(TILE) cts
	$(TILE) MSD_TREE_SOURCE=4_cts RUN_SCRIPT=$(PROJECT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_cts run

tile-route: tile-cts
	$(TILE) NUM_CORES=$(ROUTE_CORES) OPENROAD_THREADS=$(ROUTE_CORES) route

# Setup is repaired by threshold voltage alone, since an LVT cell and its
# SLVT twin share their layout and every wire stays. The routed database
# before it is kept beside it. The repair route of the violations that the
# router left (flow/eco/route_repair.tcl) is off (limit 0): on the routed
# tile its first pass found 396 to 3,079 violations however few nets it
# cleared (3 or 247), and it was still at 1,571 after six passes, where the
# router had left 3 (runs/2026-12-24-lane-slot-route.rst).
ECO_SETUP_MARGIN := 10
ECO_REPAIR_LIMIT ?= 0
ECO = MSD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MSD_REPAIR_ROUTE_PASSES=10 MSD_REPAIR_ROUTE_LIMIT=$(ECO_REPAIR_LIMIT) NUM_CORES=$(ROUTE_CORES) \
      OPENROAD_THREADS=$(ROUTE_CORES) RUN_SCRIPT=$(PROJECT)/flow/eco/routed.tcl RUN_LOG_NAME_STEM=eco run
#
# A violation that the router leaves between a supply via stack and a
# signal wire goes with the stack (flow/eco/supply_via.tcl), since each
# rail meets its straps at 36 stacks. The stage stops on any other kind
# of violation. The router's checker must find each violation before the
# removal and, in a session of its own, nothing there after it; the same
# check on the database before the removal must fail.
SUPPLY_VIA  = openroad -exit -no_init -threads $(ROUTE_CORES) flow/eco/supply_via.tcl
SUPPLY_LOG  = $(WORK)/logs/asap7/msd_tile/base/5_4_supply_via.log
tile-eco: tile-route
	test -f $(TILE_OUT)/5_2_route_pre_eco.odb || { \
	  $(TILE) $(ECO) && \
	  cp $(TILE_OUT)/5_2_route.odb $(TILE_OUT)/5_2_route_pre_eco.odb && \
	  cp $(TILE_OUT)/5_2_route_eco.odb $(TILE_OUT)/5_2_route.odb && \
	  MSD_ODB_IN=$(TILE_OUT)/5_2_route_eco.odb MSD_ODB_OUT=$(TILE_OUT)/5_2_route_supply.odb \
	    MSD_DRC_REPORT=$(WORK)/reports/asap7/msd_tile/base/5_route_drc.rpt $(SUPPLY_VIA) > $(SUPPLY_LOG) 2>&1 && \
	  MSD_ODB_OUT=$(TILE_OUT)/5_2_route_supply.odb MSD_CHECK=1 $(SUPPLY_VIA) >> $(SUPPLY_LOG) 2>&1 && \
	  cp $(TILE_OUT)/5_2_route_supply.stacks $(TILE_OUT)/5_2_route_eco.stacks && \
	  { ! test -s $(TILE_OUT)/5_2_route_eco.stacks || \
	    { ! MSD_ODB_OUT=$(TILE_OUT)/5_2_route_eco.odb MSD_CHECK=1 $(SUPPLY_VIA) > $(SUPPLY_LOG).bad 2>&1 && \
	      grep -q "violations remain" $(SUPPLY_LOG).bad; }; } && \
	  cp $(TILE_OUT)/5_2_route_supply.odb $(TILE_OUT)/5_2_route.odb; }

tile-final: tile-eco
	$(TILE) finish
	$(TILE) MSD_TREE_SOURCE=6_final RUN_SCRIPT=$(PROJECT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_final run
	MSD_ODB=$(TILE_OUT)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/vt_mix.tcl

# One session a corner, because with both corners loaded the fast view
# gets the slow clock-to-output and hides hold misses at the top
TILE_VIEWS_FROM ?= 6_final
tile-abstract: $(if $(filter 3_place,$(TILE_VIEWS_FROM)),tile-place,$(if $(filter 4_cts,$(TILE_VIEWS_FROM)),tile-cts,tile-final))
	$(TILE) MSD_VIEW_SOURCE=$(TILE_VIEWS_FROM) CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run
	$(TILE) MSD_VIEW_SOURCE=$(TILE_VIEWS_FROM) CORNERS=fast RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast run
	$(TILE) MSD_VIEW_SOURCE=$(TILE_VIEWS_FROM) CORNERS=typical RUN_SCRIPT=$(PROJECT)/flow/msd_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical run

# Scan shift through every chain of the final netlist, and once through a
# copy with one chain cut, which must fail
tile-scan: tile-final
	$(PYTHON) tb/scan/scan_shift.py $(TILE_OUT)/6_final.v $(TILE_OUT)/scan_chains.txt $(WORK)/scan
	! $(PYTHON) tb/scan/scan_shift.py --cut 2 $(TILE_OUT)/6_final.v $(TILE_OUT)/scan_chains.txt $(WORK)/scan_cut
	grep -q "^chain 2: .* [1-9][0-9]* wrong" $(WORK)/scan_cut/scan.log

# The same through the top's eight chains, with the tiles' own netlists
top-scan: top-final
	$(PYTHON) tb/scan/top_scan_shift.py $(TOP_OUT)/6_final.v $(TOP_OUT)/scan_chains.txt \
	  $(TILE_OUT)/6_final.v $(TILE_OUT)/scan_chains.txt $(WORK)/top_scan
	! $(PYTHON) tb/scan/top_scan_shift.py --cut 5 $(TOP_OUT)/6_final.v $(TOP_OUT)/scan_chains.txt \
	  $(TILE_OUT)/6_final.v $(TILE_OUT)/scan_chains.txt $(WORK)/top_scan_cut
	grep -q "^chain 5: .* [1-9][0-9]* wrong" $(WORK)/top_scan_cut/scan.log

tile-signoff: tile-abstract tile-scan tile-metal-space
	signoff run signoff/msd_tile.toml -j $(NUM_CORES) --out build/signoff/msd_tile

# Top
top-synth:
	scripts/stage_inputs.sh msd_top $(WORK) $(TOP_INPUTS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk $(TOP_OUT)/1_2_yosys.v

# As in the tile, the scan flops appear after synthesis, and from then on
# repair may size them. With them barred, repair could not size the trunk's
# launch registers and put 2.5 times the buffers behind them.
TOP = $(MAKE) -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) WORK_HOME=$(WORK) \
      NUM_CORES=$(NUM_CORES) OPENROAD_THREADS=$(NUM_CORES) DONT_USE_CELLS="$(filter-out SDF*,$(DONT_USE))" \
      DESIGN_CONFIG=$(PROJECT)/flow/msd_top/config.mk

top-place: tile-abstract top-synth
	scripts/stage_inputs.sh msd_top $(WORK) $(TOP_INPUTS)
	$(TOP) place

# Global route of the placed top, before the clock tree, with pictures of
# placement density and routing congestion. The heat maps come from the
# GUI, which runs on Qt's offscreen platform where there is no display.
TRIAL  := $(WORK)/reports/asap7/msd_top/base/route_trial
top-route-trial: top-place
	mkdir -p $(TRIAL)
	MSD_ODB=$(TOP_OUT)/3_place.odb MSD_OUT=$(TRIAL) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -threads $(NUM_CORES) -log $(TRIAL)/global_route.log scripts/top_global_route.tcl
	$(PYTHON) scripts/draw_top.py $(TRIAL) doc/images/msd_top_place.png doc/images/msd_top_congestion.png

# Placement density of the top after its clock tree
PICTURE := $(WORK)/reports/asap7/msd_top/base/picture_cts
top-picture:
	MSD_ODB=$(TOP_OUT)/4_cts.odb MSD_OUT=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -threads $(NUM_CORES) -log $(PICTURE).log scripts/top_place_picture.tcl
	$(PYTHON) scripts/draw_top.py $(PICTURE) doc/images/msd_top_cts_place.png

# Top from the clock tree to GDS. The clock report and the views take one
# corner a session, because with both loaded the pin properties and the
# fast view get the slow corner's figures.
TOP_CLOCK_REPORT = $(TOP) RUN_SCRIPT=$(PROJECT)/scripts/top_clock_tree.tcl
VIEWS := build/views/msd_top

top-cts: top-place
	$(TOP) cts
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=4_cts CORNERS=slow RUN_LOG_NAME_STEM=clock_tree_cts_slow run
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=4_cts CORNERS=fast RUN_LOG_NAME_STEM=clock_tree_cts_fast run

top-route: top-cts
	$(TOP) NUM_CORES=$(TOP_ROUTE_CORES) OPENROAD_THREADS=$(TOP_ROUTE_CORES) route

# The trunk's, the scan enable's and the port buffers are named like their
# nets, and the SPEF reader then takes a net's nodes for the instance's pins
# (1,491 drivers unannotated on the routed top), so the names are made
# unique before the ECO extracts
top-eco: top-route
	test -f $(TOP_OUT)/5_2_route_pre_eco.odb || { \
	  MSD_ODB=$(TOP_OUT)/5_2_route.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/unique_names.tcl && \
	  $(TOP) $(ECO) && \
	  cp $(TOP_OUT)/5_2_route.odb $(TOP_OUT)/5_2_route_pre_eco.odb && \
	  cp $(TOP_OUT)/5_2_route_eco.odb $(TOP_OUT)/5_2_route.odb; }

top-final: top-eco
	$(TOP) finish
	MSD_ODB=$(TOP_OUT)/6_final.odb MSD_NETLIST=$(TOP_OUT)/6_final.v openroad -exit -no_init -threads $(NUM_CORES) scripts/unique_names.tcl
	MSD_ODB=$(TOP_OUT)/6_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/supply_connect.tcl
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=6_final CORNERS=slow RUN_LOG_NAME_STEM=clock_tree_final_slow run
	$(TOP_CLOCK_REPORT) MSD_TREE_SOURCE=6_final CORNERS=fast RUN_LOG_NAME_STEM=clock_tree_final_fast run

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, and the
# constraints of each mode as sign-off reads them (scripts/handoff_sdc.tcl)
top-views: top-final
	$(TOP) CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_slow run
	$(TOP) CORNERS=fast RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(TOP) CORNERS=typical RUN_SCRIPT=$(PROJECT)/flow/msd_top/views.tcl RUN_LOG_NAME_STEM=views_typical run
	mkdir -p $(VIEWS)
	cp $(TOP_OUT)/6_final.gds $(VIEWS)/msd_top.gds
	cp $(TOP_OUT)/msd_top.lef $(TOP_OUT)/msd_top_slow.lib $(TOP_OUT)/msd_top_fast.lib $(TOP_OUT)/msd_top_typical.lib $(VIEWS)/
	cp $(TOP_OUT)/6_final.v $(VIEWS)/msd_top.v
	cp $(TOP_OUT)/6_final.spef $(VIEWS)/msd_top.spef
	for mode in func shift; do \
	  $(TOP) CORNERS=slow MSD_HANDOFF_SDC=$(PROJECT)/constraints/msd_top.$$mode.sdc MSD_HANDOFF_OUT=$(PROJECT)/$(VIEWS)/msd_top.$$mode.sdc \
	    RUN_SCRIPT=$(PROJECT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
	done

# The tile's hand-off views, from the final database and its views per corner
TILE_VIEWS := build/views/msd_tile
tile-views: tile-abstract
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_OUT)/6_final.gds $(TILE_VIEWS)/msd_tile.gds
	cp $(TILE_OUT)/msd_tile.lef $(TILE_OUT)/msd_tile_slow.lib $(TILE_OUT)/msd_tile_fast.lib $(TILE_OUT)/msd_tile_typical.lib $(TILE_VIEWS)/
	cp $(TILE_OUT)/6_final.v $(TILE_VIEWS)/msd_tile.v
	cp $(TILE_OUT)/6_final.spef $(TILE_VIEWS)/msd_tile.spef
	for mode in func shift; do \
	  $(TILE) CORNERS=slow MSD_HANDOFF_SDC=$(PROJECT)/constraints/msd_tile.$$mode.sdc MSD_HANDOFF_OUT=$(PROJECT)/$(TILE_VIEWS)/msd_tile.$$mode.sdc \
	    RUN_SCRIPT=$(PROJECT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
	done

views: tile-views top-views

top-signoff: top-views top-scan top-metal-space
	signoff run signoff/msd_top.toml -j $(NUM_CORES) --out build/signoff/msd_top

# Both levels flat, from each level's sign-off netlist and parasitics, one
# mode and one corner a session (scripts/flat_timing.tcl says why)
FLAT = FLOW_HOME=$(FLOW_HOME) sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl
top-flat-timing: top-signoff
	MSD_MODE=func MSD_CORNER=SS $(FLAT) > $(WORK)/flat_timing_func_SS.log
	MSD_MODE=func MSD_CORNER=FF $(FLAT) > $(WORK)/flat_timing_func_FF.log
	MSD_MODE=shift MSD_CORNER=SS $(FLAT) > $(WORK)/flat_timing_shift_SS.log
	MSD_MODE=shift MSD_CORNER=FF $(FLAT) > $(WORK)/flat_timing_shift_FF.log

# Every level from its sources: the tile and the top to GDS with their
# views, both sign-off runs, flat timing and the own checks on the final
# databases
FINAL_CHECKS = CHECK_STAGE=final CHECK_TILE_ODB=$(TILE_OUT)/6_final.odb CHECK_TOP_ODB=$(TOP_OUT)/6_final.odb \
               CHECK_TILE_SPEF=$(TILE_OUT)/6_final.spef CHECK_TOP_SPEF=$(TOP_OUT)/6_final.spef \
               CHECK_TILE_SYNTH=$(TILE_OUT)/6_final.v CHECK_TOP_SYNTH=$(TOP_OUT)/6_final.v
signoff: tile-signoff tile-views top-scan top-flat-timing top-floorplan-check top-floorplan-bad
	$(MAKE) own-checks $(FINAL_CHECKS)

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

# The same on the placed top, which must reject settings with a wrong
# routing layer and a wider macro halo than the one placed, and a band with
# a moved source bank and an unmirrored reference bank
top-floorplan-check: top-place
	MSD_ODB=$(TOP_OUT)/3_place.odb MSD_CONFIG=flow/msd_top/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

top-floorplan-bad: top-place
	! MSD_ODB=$(TOP_OUT)/3_place.odb MSD_CONFIG=tests/cases/floorplan_bad/top_config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/top_floorplan_bad.log 2>&1
	grep "^FAIL MAX_ROUTING_LAYER is M8" $(WORK)/top_floorplan_bad.log
	grep "^FAIL macro .* halo, under 5" $(WORK)/top_floorplan_bad.log
	MSD_ODB=$(TOP_OUT)/3_place.odb MSD_ODB_OUT=$(WORK)/top_band_bad.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/floorplan_bad/top_band.tcl
	! MSD_ODB=$(WORK)/top_band_bad.odb MSD_CONFIG=flow/msd_top/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(WORK)/top_band_bad.log 2>&1
	grep "^FAIL gap of 210.* not 200 um" $(WORK)/top_band_bad.log
	grep "^FAIL SRAM u_ref_bank_0.u_ram (0 from the west) is R0, not MY" $(WORK)/top_band_bad.log

clean:
	rm -rf $(WORK)

# M2 and M3 gaps under the kit's 18 nm at every edge, and facing M2 and M3
# wire ends under its 31 nm, over the whole die
# (scripts/checks/metal_space.drc); the flow's deck leaves out both where
# the edges are short. The cases hold one gap of each kind, the same
# shapes at 18 nm and their wire ends at 31 nm, and a layout without M3,
# which the check must refuse.
METAL_SPACE := $(PROJECT)/build/checks/metal_space
metal-space-cases:
	rm -rf $(METAL_SPACE)/cases && mkdir -p $(METAL_SPACE)
	klayout -b -r tests/cases/metal_space/make_cases.py -rd out=$(METAL_SPACE)/cases
	python3 scripts/checks/metal_space.py --gds $(METAL_SPACE)/cases/good.gds --top metal_space_good \
	  --out $(METAL_SPACE)/cases/good
	! python3 scripts/checks/metal_space.py --gds $(METAL_SPACE)/cases/bad.gds --top metal_space_bad \
	  --out $(METAL_SPACE)/cases/bad > $(METAL_SPACE)/cases/bad.log
	cat $(METAL_SPACE)/cases/bad.log
	grep -q "^FAIL metal space: 11 markers: M2.S.1 3, M3.S.1 3, M2.S.4-5 3, M3.S.4-5 2 " $(METAL_SPACE)/cases/bad.log
	for place in "M2.S.1 at (0.509, 0.026) um, 16.0 nm" "M2.S.1 at (6.000, 0.026) um, 16.0 nm" \
	    "M2.S.1 at (10.150, 0.200) um, 16.0 nm" "M3.S.1 at (15.505, 0.023) um, 14.1 nm" \
	    "M3.S.1 at (20.508, 0.009) um, 16.0 nm" "M2.S.4-5 at (25.512, 0.009) um, 25.0 nm" \
	    "M2.S.4-5 at (30.510, 0.009) um, 20.0 nm" "M2.S.4-5 at (40.515, 0.012) um, 30.0 nm" \
	    "M3.S.4-5 at (20.508, 0.009) um, 16.0 nm" "M3.S.4-5 at (35.513, 0.009) um, 25.0 nm"; do \
	  grep -qF "  $$place" $(METAL_SPACE)/cases/bad.log || { echo "missing: $$place"; exit 1; }; \
	done
	! python3 scripts/checks/metal_space.py --gds $(METAL_SPACE)/cases/no_m3.gds --top metal_space_no_m3 \
	  --out $(METAL_SPACE)/cases/no_m3 > $(METAL_SPACE)/cases/no_m3.log
	grep "^FAIL metal space: metal_space_no_m3 has no M3 shapes" $(METAL_SPACE)/cases/no_m3.log

tile-metal-space: tile-final
	python3 scripts/checks/metal_space.py --gds $(TILE_OUT)/6_final.gds --top msd_tile \
	  --out $(METAL_SPACE)/msd_tile --threads $(ROUTE_CORES)

top-metal-space: top-final
	python3 scripts/checks/metal_space.py --gds $(TOP_OUT)/6_final.gds --top msd_top \
	  --out $(METAL_SPACE)/msd_top --threads $(TOP_ROUTE_CORES)

# The same check on a GDS streamed from the routed top before its ECO and
# final stage, which add or move no M2 or M3 shape (the ECO swaps threshold
# voltage twins, which share their layout). It gives the route's count
# before the final GDS exists; it does not replace top-metal-space. The
# DEF goes next to the results, because the layer file finds its LEFs from
# the DEF's folder.
ROUTE_GDS := $(METAL_SPACE)/msd_top_route
TOP_GDS_IN = $(shell MAKEFLAGS= $(TOP) -s --no-print-directory --eval='gds-in: ; @echo $$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)' gds-in)
top-route-metal-space:
	test -f $(TOP_OUT)/5_route.odb
	mkdir -p $(ROUTE_GDS)
	MSD_ODB=$(TOP_OUT)/5_route.odb MSD_DEF=$(TOP_OUT)/5_route_stream.def \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/write_def.tcl
	$(TOP) do-klayout_tech do-klayout
	klayout -zz -rd design_name=msd_top -rd in_def=$(TOP_OUT)/5_route_stream.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(ROUTE_GDS)/5_route.gds -rd tech_file=$(WORK)/objects/asap7/msd_top/base/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py
	python3 scripts/checks/metal_space.py --gds $(ROUTE_GDS)/5_route.gds --top msd_top \
	  --out $(ROUTE_GDS)/check --threads $(TOP_ROUTE_CORES)

# Own target checks, for the targets that the sign-off command does not
# measure. They read the placed databases by default; point the CHECK_
# variables at the final ones (CHECK_STAGE=final) once they exist.
CHECKS           := $(PROJECT)/build/checks
CHECK_STAGE      ?= place
CHECK_TILE_ODB   ?= $(TILE_OUT)/3_place.odb
CHECK_TOP_ODB    ?= $(TOP_OUT)/3_place.odb
CHECK_TILE_SPEF  ?=
CHECK_TOP_SPEF   ?=
CHECK_TILE_SYNTH ?= $(TILE_OUT)/1_2_yosys.v
CHECK_TOP_SYNTH  ?= $(TOP_OUT)/1_2_yosys.v
CHECK_NETLISTS   := $(CHECKS)/netlists
CHECK_BENCH      := $(CHECKS)/bench/obj/bench
BENCH_SOURCES    := designs/msd_top.json $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.sv tb/latency/*.sv tb/power/*.sv)

.PHONY: own-checks check-netlists check-utilization check-utilization-bad check-slvt check-slvt-bad \
        check-clock-gating check-clock-gating-bad check-power check-power-bad check-abort-latency \
        check-abort-latency-bad check-fourstate check-fourstate-bad

own-checks: check-utilization check-utilization-bad check-slvt check-slvt-bad check-clock-gating \
            check-clock-gating-bad check-power check-power-bad check-abort-latency check-abort-latency-bad \
            check-fourstate check-fourstate-bad

check-netlists:
	test -f $(CHECK_TILE_ODB) && test -f $(CHECK_TOP_ODB)
	mkdir -p $(CHECK_NETLISTS)
	MSD_ODB=$(CHECK_TILE_ODB) MSD_NETLIST=$(CHECK_NETLISTS)/msd_tile.v \
	  openroad -exit -no_init scripts/checks/write_netlist.tcl > $(CHECK_NETLISTS)/write.log 2>&1
	MSD_ODB=$(CHECK_TOP_ODB) MSD_NETLIST=$(CHECK_NETLISTS)/msd_top.v \
	  openroad -exit -no_init scripts/checks/write_netlist.tcl >> $(CHECK_NETLISTS)/write.log 2>&1

$(CHECK_BENCH): $(BENCH_SOURCES) scripts/checks/bench_build.sh
	scripts/checks/bench_build.sh $(CHECKS)/bench

# Tile utilization
check-utilization:
	MSD_STAGE=$(CHECK_STAGE) MSD_DESIGN=$(CHECK_TILE_ODB) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/checks/tile_utilization.tcl

check-utilization-bad:
	mkdir -p $(CHECKS)/bad
	! MSD_STAGE=place MSD_DESIGN=tests/cases/checks/tile_sparse.def \
	  openroad -exit -no_init scripts/checks/tile_utilization.tcl > $(CHECKS)/bad/utilization.log 2>&1
	grep "^FAIL tile utilization" $(CHECKS)/bad/utilization.log

# SLVT share and clock-gated flops, over both levels
check-slvt: check-netlists
	python3 scripts/checks/slvt_share.py --tile $(CHECK_NETLISTS)/msd_tile.v --top $(CHECK_NETLISTS)/msd_top.v

check-slvt-bad:
	mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/slvt_share.py --tile tests/cases/checks/slvt_heavy/msd_tile.v \
	  --top tests/cases/checks/slvt_heavy/msd_top.v > $(CHECKS)/bad/slvt.log 2>&1
	grep "^FAIL SLVT share" $(CHECKS)/bad/slvt.log

check-clock-gating: check-netlists
	python3 scripts/checks/clock_gating.py --tile $(CHECK_NETLISTS)/msd_tile.v --top $(CHECK_NETLISTS)/msd_top.v

check-clock-gating-bad:
	mkdir -p $(CHECKS)/bad
	! python3 scripts/checks/clock_gating.py --tile tests/cases/checks/ungated/msd_tile.v \
	  --top tests/cases/checks/ungated/msd_top.v > $(CHECKS)/bad/clock_gating.log 2>&1
	grep "^FAIL .* of flops behind clock gates" $(CHECKS)/bad/clock_gating.log

# Power of the idle, partial-load and workload runs, and the idle tiles' lanes
check-power: $(CHECK_BENCH)
	scripts/checks/power_check.sh $(CHECK_BENCH) $(CHECK_TILE_ODB) $(CHECK_TOP_ODB) $(CHECKS)/power \
	  $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF)

# The idle case with the clock gate override set in CTRL
check-power-bad: $(CHECK_BENCH)
	mkdir -p $(CHECKS)/bad
	! MSD_IDLE_CASE=checks/gates_open/idle scripts/checks/power_check.sh $(CHECK_BENCH) \
	  $(CHECK_TILE_ODB) $(CHECK_TOP_ODB) $(CHECKS)/bad/power $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) \
	  > $(CHECKS)/bad/power.log 2>&1
	grep "^FAIL idle power" $(CHECKS)/bad/power.log

# Abort latency over every bench run
check-abort-latency: $(CHECK_BENCH)
	scripts/checks/abort_latency.sh $(CHECK_BENCH) $(CHECKS)/latency

# The cost unit with the fault of review finding R7 put back
check-abort-latency-bad:
	mkdir -p $(CHECKS)/bad
	scripts/checks/bench_build.sh $(CHECKS)/bad/bench tests/cases/checks/abort_waits_for_sad.patch
	! scripts/checks/abort_latency.sh $(CHECKS)/bad/bench/obj/bench $(CHECKS)/bad/latency \
	  > $(CHECKS)/bad/latency.log 2>&1
	grep "^FAIL abort latency\|^FAIL run .*monitor failed" $(CHECKS)/bad/latency.log

# Four-state netlist run
check-fourstate:
	scripts/checks/fourstate_check.sh $(CHECK_TILE_SYNTH) $(CHECK_TOP_SYNTH) $(CHECKS)/fourstate

check-fourstate-bad:
	mkdir -p $(CHECKS)/bad
	! scripts/checks/fourstate_check.sh $(CHECK_TILE_SYNTH) tests/cases/checks/fourstate_x/msd_top.v \
	  $(CHECKS)/bad/fourstate > $(CHECKS)/bad/fourstate.log 2>&1
	grep "^ERROR .* cand_ready x" $(CHECKS)/bad/fourstate.log
