# Top level flow

# Run a stage only when the content of its inputs has changed, as the lane's flow does.
PYTHON ?= python3
STAGE ?= $(PYTHON) flow/common/stage.py

TOP_BUILD := build/aw_top
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/aw_top/base
TOP_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SDC ?= flow/sdc/aw_top_func.sdc
TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_THREADS := 6
TOP_COMMON := flow/common/views.tcl flow/common/constraints.tcl flow/common/checks.tcl

# Lane views: the routed lane's own, or with TOP_LANE_VIEWS=placed an abstract of the placed lane,
# so that the top can start before the lane is routed.
TOP_LANE_VIEWS ?= routed
TOP_LANE_STAGE ?= lane-place
TOP_LANE_DB ?= build/aw_lane/4_place.odb
TOP_LANE_SDC ?= flow/sdc/aw_lane_func.sdc
TOP_LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_PLACED_VIEWS := $(TOP_BUILD)/lane
ifeq ($(TOP_LANE_VIEWS),placed)
TOP_VIEWS ?= $(TOP_PLACED_VIEWS)
TOP_VIEWS_STAGE ?= top-lane-views
else
TOP_VIEWS ?= build/aw_lane
TOP_VIEWS_STAGE ?= lane-views
endif
TOP_LANE_LEF := $(TOP_VIEWS)/aw_lane.lef
TOP_LANE_LIBS := $(foreach corner,slow typ fast,$(TOP_VIEWS)/aw_lane_$(corner).lib)

TOP_OPENROAD = env FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  MACROS="$(TOP_MACROS)" SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(TOP_VIEWS) \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_VIEW_OPENROAD = env NUM_CORES=$(TOP_THREADS) MACROS="$(TOP_LANE_MACROS)" SDC_FILE=$(TOP_LANE_SDC) \
  LANE_DB=$(TOP_LANE_DB) VIEW_DIR=$(TOP_PLACED_VIEWS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(TOP_LANE_LEF)

.PHONY: top top-lane-views top-synth top-floorplan top-pdn top-place top-report top-picture top-clean
.PHONY: top-cts top-route top-final top-gds top-route-picture top-signoff

top: top-picture top-gds top-route-picture

# Write the lane's abstract and its timing views, one corner to a session.
top-lane-views: $(TOP_LANE_STAGE)
	$(STAGE) $(TOP_PLACED_VIEWS)/aw_lane.lef $(TOP_LANE_DB) flow/aw_top/abstract.tcl -- \
	  env VIEW=lef $(TOP_VIEW_OPENROAD) flow/aw_top/abstract.tcl
	for corner in slow typ fast; do \
	  $(STAGE) $(TOP_PLACED_VIEWS)/aw_lane_$$corner.lib $(TOP_LANE_DB) $(TOP_LANE_SDC) flow/aw_top/abstract.tcl -- \
	    env VIEW=$$corner $(TOP_VIEW_OPENROAD) flow/aw_top/abstract.tcl || exit 1; \
	done

# synthesize with ORFS, the lanes and memories as black boxes
top-synth: $(TOP_VIEWS_STAGE)
	$(STAGE) $(TOP_BUILD)/1_synth.v $(TOP_RTL) $(TOP_SDC) flow/aw_top/config.mk $(TOP_LANE_LEF) $(TOP_VIEWS)/aw_lane_slow.lib -- \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-synth-orfs

.PHONY: top-synth-orfs
top-synth-orfs:
	rm -rf $(TOP_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/aw_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
	  LANE_LEF=$(abspath $(TOP_LANE_LEF)) LANE_SLOW_LIB=$(abspath $(TOP_VIEWS)/aw_lane_slow.lib) synth
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_ORFS)/reports/ihp-sg13g2/aw_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v

# place the lanes, memories and pins, swap in the scan flops
top-floorplan: top-synth
	$(STAGE) $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIBS) \
	  flow/aw_top/floorplan.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/floorplan.tcl

# build the power grid
top-pdn: top-floorplan
	$(STAGE) $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/2_floorplan.odb \
	  flow/aw_top/pdn.tcl flow/common/views.tcl flow/common/checks.tcl -- \
	  $(TOP_OPENROAD) flow/aw_top/pdn.tcl

# place, stitch the top's scan chains and repair
top-place: top-pdn
	$(STAGE) $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/3_pdn.odb $(TOP_SDC) \
	  flow/aw_top/place.tcl flow/common/scan.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/place.tcl

# time and route globally
top-report: top-place
	$(STAGE) $(TOP_BUILD)/reports/4_place_summary.txt $(TOP_BUILD)/4_place.odb $(TOP_SDC) \
	  flow/aw_top/report.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/report.tcl

# draw the placed top
top-picture: top-report
	$(STAGE) $(TOP_BUILD)/reports/aw_top_place.png $(TOP_BUILD)/4_place.def \
	  flow/aw_top/picture.py flow/common/picture.py -- \
	  $(PYTHON_EXE) flow/aw_top/picture.py --def $(TOP_BUILD)/4_place.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --placement $(TOP_BUILD)/reports/aw_top_place.png

# build the trunk and the leaf trees, then repair setup and hold against them
top-cts: top-place
	$(STAGE) $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/4_place.odb $(TOP_SDC) $(TOP_LANE_LIBS) \
	  flow/aw_top/cts.tcl flow/aw_top/insertion.tcl flow/common/repair.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/cts.tcl

# guard the lane boundary against antennas, route globally and in detail
top-route: top-cts
	$(STAGE) $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/5_cts.odb $(TOP_SDC) \
	  flow/aw_top/route.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/route.tcl

# fill, check, write the netlist and extract each corner
top-final: top-route
	$(STAGE) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_route.odb $(TOP_SDC) \
	  flow/aw_top/final.tcl flow/aw_top/insertion.tcl $(TOP_COMMON) -- \
	  $(TOP_OPENROAD) flow/aw_top/final.tcl

# Stream the layout with the kit's cells and memories and the routed lane's own layout.
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(TOP_MACROS) $(TOP_LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
  build/aw_lane/aw_lane.gds

top-gds: top-final
	$(STAGE) --log $(TOP_BUILD)/6_final_gds.log $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def $(TOP_GDS) $(TOP_LANE_LEF) -- \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-gds-stream

# The technology file finds its LEFs from the DEF's folder, so it is written there. The memories'
# bit-cell kit holds cells that are empty by design.
TOP_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: top-gds-stream
top-gds-stream:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/aw_top.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	  --map-files $(TOP_PLATFORM)/sg13g2.map
	env GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' \
	  klayout -zz -rd design_name=aw_top -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/aw_top.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

# draw the routed top
top-route-picture: top-final
	$(STAGE) $(TOP_BUILD)/reports/aw_top_route.png $(TOP_BUILD)/6_final.def flow/aw_top/picture.py flow/common/picture.py -- \
	  $(PYTHON_EXE) flow/aw_top/picture.py --def $(TOP_BUILD)/6_final.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --routing $(TOP_BUILD)/reports/aw_top_route.png --width 900

# run sign-off on the routed top, once the lane's own run has passed
top-signoff: top
	signoff run -j $(TOP_THREADS) signoff/aw_top.toml --out build/signoff/aw_top

top-clean:
	rm -rf $(TOP_ORFS) $(TOP_PLACED_VIEWS) $(TOP_BUILD)/[1-9]_* $(TOP_BUILD)/aw_top* $(TOP_BUILD)/logs $(TOP_BUILD)/reports
