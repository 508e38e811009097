# Flat timing
#
# Included from the Makefile. Each session reads the top and its four lanes in one mode at one
# corner, and scripts/flat_timing.py judges the four sessions together.

PYTHON ?= python3

FLAT_BUILD := build/flat
FLAT_THREADS := 4
FLAT_RUN ?= final
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# routed netlists and extracted parasitics, with CORNER standing for slow or fast
FLAT_TOP_NETLIST ?= build/aw_top/6_final.v
FLAT_LANE_NETLIST ?= build/aw_lane/7_eco.v
FLAT_TOP_SPEF ?= build/aw_top/6_final_CORNER.spef
FLAT_LANE_SPEF ?= build/aw_lane/7_eco_CORNER.spef
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
FLAT_FUNC_SDC ?= flow/sdc/aw_top_func.sdc
FLAT_SHIFT_SDC ?= flow/sdc/aw_top_shift.sdc

FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_OPENROAD = openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing flat-timing-placed flat-placed-views

# A session that fails leaves no complete figures, which the judgement counts as a miss.
flat-timing:
	rm -rf $(FLAT_BUILD)/$(FLAT_RUN)
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%-*}; corner=$${session#*-}; \
	  case $$mode in func) sdc=$(FLAT_FUNC_SDC);; shift) sdc=$(FLAT_SHIFT_SDC);; esac; \
	  mkdir -p $(FLAT_BUILD)/$(FLAT_RUN)/$$session; \
	  env MODE=$$mode CORNER=$$corner SDC=$$sdc \
	    PARASITICS=$(FLAT_PARASITICS) CLOCKS=$(FLAT_CLOCKS) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	    LANE_SPEF=$(subst CORNER,$$corner,$(FLAT_LANE_SPEF)) \
	    REPORT_DIR=$(FLAT_BUILD)/$(FLAT_RUN)/$$session \
	    $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/$(FLAT_RUN)/$$session/session.log; \
	done
	$(PYTHON) scripts/flat_timing.py $(FLAT_BUILD)/$(FLAT_RUN) $(FLAT_SESSIONS)

# Placement estimate
#
# Until the routed files exist, the placed databases give the netlists and estimated parasitics,
# timed with ideal clocks. Its report says so, and its clock checks count as misses.

FLAT_LANE_DB ?= build/aw_lane/4_place.odb
FLAT_TOP_DB ?= build/aw_top/4_place.odb
FLAT_PLACED := $(FLAT_BUILD)/placed_views

flat-placed-views:
	mkdir -p $(FLAT_PLACED)
	env FLAT_STEP=netlist DB=$(FLAT_LANE_DB) NETLIST=$(FLAT_PLACED)/aw_lane.v SPEF=$(FLAT_PLACED)/aw_lane.spef \
	  $(FLAT_OPENROAD) scripts/flat_timing.tcl
	env FLAT_STEP=netlist DB=$(FLAT_TOP_DB) NETLIST=$(FLAT_PLACED)/aw_top.v SPEF=$(FLAT_PLACED)/aw_top.spef \
	  $(FLAT_OPENROAD) scripts/flat_timing.tcl

flat-timing-placed: flat-placed-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_RUN=placed \
	  FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/aw_top.v FLAT_LANE_NETLIST=$(FLAT_PLACED)/aw_lane.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED)/aw_top.spef FLAT_LANE_SPEF=$(FLAT_PLACED)/aw_lane.spef
