# Madura-AW build

PYTHON ?= python3
NUM_CORES ?= 6
STAGE = $(PYTHON) flow/common/stage.py

.PHONY: all
all: lane top

# Lane partition
#
# A stage runs only when the content of its inputs has changed, because flow/common/stage.py
# keeps their hash beside the stage's output.

LANE_BUILD := build/aw_lane
LANE_ORFS := $(LANE_BUILD)/orfs
LANE_RESULTS := $(LANE_ORFS)/results/ihp-sg13g2/aw_lane/base
LANE_RTL ?= $(sort $(wildcard rtl/*.sv))
LANE_SDC ?= flow/sdc/aw_lane_func.sdc
LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_COMMON := flow/common/views.tcl flow/common/constraints.tcl flow/common/checks.tcl
LANE_THREADS ?= 8
LANE_OPENROAD = env FLOW_DIR=flow BUILD_DIR=$(LANE_BUILD) NUM_CORES=$(LANE_THREADS) \
  MACROS="$(LANE_MACROS)" SDC_FILE=$(LANE_SDC) openroad -no_init -no_splash -exit
# Routing and extraction repeat exactly only at one thread count, so it is pinned.
LANE_ROUTE_THREADS ?= 7
LANE_OPENROAD_ROUTE = env FLOW_DIR=flow BUILD_DIR=$(LANE_BUILD) NUM_CORES=$(LANE_ROUTE_THREADS) \
  MACROS="$(LANE_MACROS)" SDC_FILE=$(LANE_SDC) openroad -no_init -no_splash -exit
LANE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-place lane-report lane-picture lane-clean
.PHONY: lane-cts lane-route lane-final lane-gds lane-views lane-route-picture lane-eco

lane: lane-picture lane-gds lane-views lane-route-picture

# synthesize with ORFS
lane-synth:
	$(STAGE) $(LANE_BUILD)/1_synth.v $(LANE_RTL) flow/aw_lane/config.mk -- \
	  $(MAKE) --no-print-directory lane-synth-orfs

.PHONY: lane-synth-orfs
lane-synth-orfs:
	rm -rf $(LANE_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/aw_lane/config.mk \
	  WORK_HOME=$(CURDIR)/$(LANE_ORFS) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(LANE_RTL))" SDC_FILE=$(abspath $(LANE_SDC)) synth
	mkdir -p $(LANE_BUILD)/reports
	cp $(LANE_ORFS)/reports/ihp-sg13g2/aw_lane/base/synth_stat.txt $(LANE_BUILD)/reports/1_synth_stat.txt
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v

# place the banks and pins, swap in the scan flops
lane-floorplan: lane-synth
	$(STAGE) $(LANE_BUILD)/2_floorplan.odb $(LANE_BUILD)/1_synth.v $(LANE_SDC) \
	  flow/aw_lane/floorplan.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) flow/aw_lane/floorplan.tcl

# build the power grid
lane-pdn: lane-floorplan
	$(STAGE) $(LANE_BUILD)/3_pdn.odb $(LANE_BUILD)/2_floorplan.odb \
	  flow/aw_lane/pdn.tcl flow/common/views.tcl flow/common/checks.tcl -- \
	  $(LANE_OPENROAD) flow/aw_lane/pdn.tcl

# place, stitch the scan chains and repair
lane-place: lane-pdn
	$(STAGE) $(LANE_BUILD)/4_place.odb $(LANE_BUILD)/3_pdn.odb $(LANE_SDC) \
	  flow/aw_lane/place.tcl flow/common/scan.tcl flow/common/repair.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) flow/aw_lane/place.tcl

# time and route globally
lane-report: lane-place
	$(STAGE) $(LANE_BUILD)/reports/4_place_summary.txt $(LANE_BUILD)/4_place.odb $(LANE_SDC) \
	  flow/aw_lane/report.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) flow/aw_lane/report.tcl

# draw the placed lane and its congestion
lane-picture: lane-report
	$(STAGE) $(LANE_BUILD)/reports/aw_lane_place.png $(LANE_BUILD)/4_place.def \
	  $(LANE_BUILD)/4_place.guide flow/common/picture.py -- \
	  $(PYTHON_EXE) flow/common/picture.py --def $(LANE_BUILD)/4_place.def \
	  --guides $(LANE_BUILD)/4_place.guide $(addprefix --lef ,$(LANE_LEFS)) \
	  --placement $(LANE_BUILD)/reports/aw_lane_place.png \
	  --congestion $(LANE_BUILD)/reports/aw_lane_congestion.png

# build the clock tree, then repair setup and hold against it
lane-cts: lane-place
	$(STAGE) $(LANE_BUILD)/5_cts.odb $(LANE_BUILD)/4_place.odb $(LANE_SDC) \
	  flow/aw_lane/cts.tcl flow/common/arrivals.tcl flow/common/repair.tcl flow/common/clock_taps.tcl \
	  $(LANE_COMMON) -- \
	  $(LANE_OPENROAD) flow/aw_lane/cts.tcl

# Route globally, guard the ports against antennas and route in detail. The stage stops ahead of
# detailed routing on any overflow or a setup WNS below LANE_ROUTE_WNS at global route. Global
# routes read pessimistic: lane route 2 left -0.227 ns there and passed setup in sign-off, with
# the clk port net at 0.30 pF on global routes and 0.18 pF extracted.
LANE_ROUTE_WNS ?= -0.6

lane-route: lane-cts
	$(STAGE) $(LANE_BUILD)/6_route.odb $(LANE_BUILD)/5_cts.odb $(LANE_SDC) \
	  flow/aw_lane/route.tcl flow/common/repair.tcl flow/common/delay_cells.tcl $(LANE_COMMON) -- \
	  env ROUTE_WNS_LIMIT=$(LANE_ROUTE_WNS) $(LANE_OPENROAD_ROUTE) flow/aw_lane/route.tcl

# fill, check, extract and write the netlist
lane-final: lane-route
	$(STAGE) $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_route.odb $(LANE_SDC) \
	  flow/aw_lane/final.tcl flow/common/arrivals.tcl $(LANE_COMMON) -- \
	  $(LANE_OPENROAD_ROUTE) flow/aw_lane/final.tcl

# Patch the routed lane against its extracted wires and route it again in detail on its global routes,
# or pass it through unchanged when every slack, slew, load and fanout is met on sign-off's scaled
# parasitics. The scratch folder keeps the extracted parasitics from before and after.
# LANE_ECO_APPLY=0 passes the lane through in any case and reports what the patch would mend.
LANE_ECO_DIR := build/lane_eco
LANE_ECO_APPLY ?= 1

lane-eco: lane-final
	$(STAGE) $(LANE_BUILD)/7_eco.odb $(LANE_BUILD)/6_final.odb $(LANE_SDC) \
	  flow/aw_lane/eco.tcl flow/common/clock_taps.tcl flow/common/delay_cells.tcl $(LANE_COMMON) -- \
	  env ECO_DIR=$(LANE_ECO_DIR) ECO_APPLY=$(LANE_ECO_APPLY) $(LANE_OPENROAD) flow/aw_lane/eco.tcl

# stream the layout with the kit's cells and banks
LANE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(LANE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

lane-gds: lane-eco
	$(STAGE) --log $(LANE_BUILD)/aw_lane_gds.log $(LANE_BUILD)/aw_lane.gds $(LANE_BUILD)/7_eco.def -- \
	  $(MAKE) --no-print-directory lane-gds-stream

# The technology file finds its LEFs from the DEF's folder, so it is written there. The banks'
# GDS leaves their bit-cell kit cells empty, which the platform allows.
LANE_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: lane-gds-stream
lane-gds-stream:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sg13g2.lyt \
	  --output $(LANE_BUILD)/aw_lane.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD) \
	  --map-files $(LANE_PLATFORM)/sg13g2.map
	env GDS_ALLOW_EMPTY='$(LANE_GDS_EMPTY)' klayout -zz -rd design_name=aw_lane -rd in_def=$(LANE_BUILD)/7_eco.def -rd in_files="$(LANE_GDS)" \
	  -rd seal_file="" -rd out_file=$(LANE_BUILD)/aw_lane.gds -rd tech_file=$(LANE_BUILD)/aw_lane.lyt \
	  -rd layer_map=$(LANE_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

# write the abstract and one timing view a corner, each in a session of its own
lane-views: lane-eco
	$(STAGE) --log $(LANE_BUILD)/aw_lane_lef.log $(LANE_BUILD)/aw_lane.lef $(LANE_BUILD)/7_eco.odb \
	  flow/aw_lane/abstract.tcl -- \
	  env VIEW=lef $(LANE_OPENROAD) flow/aw_lane/abstract.tcl
	for corner in slow typ fast; do \
	  spef=$(LANE_BUILD)/7_eco_$$corner.spef; [ $$corner = typ ] && spef=$(LANE_BUILD)/7_eco.spef; \
	  $(STAGE) $(LANE_BUILD)/aw_lane_$$corner.lib $(LANE_BUILD)/7_eco.odb $$spef \
	    $(LANE_SDC) flow/aw_lane/abstract.tcl -- \
	    env VIEW=$$corner $(LANE_OPENROAD) flow/aw_lane/abstract.tcl || exit 1; \
	done

# draw the routed lane
lane-route-picture: lane-eco
	$(STAGE) $(LANE_BUILD)/reports/aw_lane_route.png $(LANE_BUILD)/7_eco.def flow/common/picture.py -- \
	  $(PYTHON_EXE) flow/common/picture.py --def $(LANE_BUILD)/7_eco.def $(addprefix --lef ,$(LANE_LEFS)) \
	  --routing $(LANE_BUILD)/reports/aw_lane_route.png --width 500

lane-clean:
	rm -rf $(LANE_ORFS) $(LANE_BUILD)/[1-9]_* $(LANE_BUILD)/aw_lane* $(LANE_BUILD)/reports

# Continuous integration
#
# The top is synthesized with the lane as a black box, so that CI needs no lane views.

CI_BUILD := build/ci
TOP_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAM_LIBS := $(foreach macro,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF = signoff run -j $(NUM_CORES)

.PHONY: ci ci-top-synth

ci:
	$(SIGNOFF) signoff/aw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top_bench
	$(MAKE) --no-print-directory lane-place
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(PYTHON) scripts/check_floorplan.py lane $(LANE_BUILD)/4_place.odb
	$(SIGNOFF) signoff/aw_lane.toml --early $(LANE_BUILD)/4_place.odb --out $(CI_BUILD)/lane_early
	$(MAKE) --no-print-directory ci-top-synth
	$(SIGNOFF) signoff/aw_top.toml --early $(CI_BUILD)/aw_top/1_synth.v --out $(CI_BUILD)/top_early

CI_TOP_NETLIST := $(CI_BUILD)/aw_top/orfs/results/ihp-sg13g2/aw_top/base/1_2_yosys.v

ci-top-synth:
	rm -rf $(CI_BUILD)/aw_top
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/aw_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(CI_BUILD)/aw_top/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(CURDIR)/flow/sdc/aw_top_func.sdc \
	  SYNTH_BLACKBOXES=aw_lane ADDITIONAL_LIBS="$(TOP_SRAM_LIBS)" $(CURDIR)/$(CI_TOP_NETLIST)
	cp $(CI_TOP_NETLIST) $(CI_BUILD)/aw_top/1_synth.v

# top level and flat timing
include flow/aw_top/aw_top.mk
include flow/flat.mk
include flow/checks.mk
include flow/handoff.mk

# Release sign-off
#
# Rebuilds both levels to GDS and views, runs the sign-off command on the lane
# beside the top's build, and then on the top (whose levels check reads the
# lane's report under build/signoff) beside the project's own checks. Each
# step runs even when an earlier one fails, and the target fails if any of
# them did. SIGNOFF_ARGS passes options such as --record to both runs, and
# SIGNOFF_JOBS sets their jobs: the lane's run shares the machine with the
# top's build. A floorplan miss with a row in signoff/pending is printed as
# open and fails nothing, as the sign-off command treats its own rows.

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory lane || status=1; \
	signoff run signoff/aw_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/aw_lane \
	  > build/signoff/aw_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory top || status=1; \
	wait $$lane || status=1; \
	tail -40 build/signoff/aw_lane.log; \
	$(PYTHON) scripts/power_sources.py --check build/aw_top/6_final.odb || status=1; \
	signoff run signoff/aw_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/aw_top \
	  > build/signoff/aw_top.log 2>&1 & top=$$!; \
	for check in xsim scan-sim hold-check flat-timing antenna-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(PYTHON) scripts/check_floorplan.py lane $(LANE_BUILD)/7_eco.odb --start $(LANE_BUILD)/2_floorplan.odb || status=1; \
	$(PYTHON) scripts/check_floorplan.py top build/aw_top/6_final.odb --start build/aw_top/2_floorplan.odb || status=1; \
	wait $$top || status=1; \
	tail -40 build/signoff/aw_top.log; \
	exit $$status
