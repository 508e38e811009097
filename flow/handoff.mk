# Hand-off views
#
# Included from the Makefile. The views come from the databases that sign-off judges, the lane's
# after its ECO stage and the top's final one, and each is written only when the content of its
# inputs has changed. HANDOFF_LANE and HANDOFF_TOP may name other folders with the same files.

PYTHON ?= python3
STAGE ?= $(PYTHON) flow/common/stage.py

HANDOFF_LANE ?= build/aw_lane
HANDOFF_TOP ?= build/aw_top
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LANE_OUT = $(HANDOFF_OUT)/aw_lane
HANDOFF_TOP_OUT = $(HANDOFF_OUT)/aw_top
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_TOP_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_OPENROAD = env NUM_CORES=$(HANDOFF_THREADS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# copy one file as a stage of its own: $(call handoff_copy,SOURCE,TARGET)
handoff_copy = $(STAGE) --log $(HANDOFF_LOGS)/$(notdir $(2)).log $(2) $(1) -- cp $(1) $(2)

# fail unless a SPEF's capacitance unit is the given one: $(call handoff_spef_unit,SPEF,UNIT)
handoff_spef_unit = grep -qx '\*C_UNIT $(2) PF' $(1) || (echo "handoff: FAIL, $(1) has no '*C_UNIT $(2) PF' line"; false)

.PHONY: handoff handoff-inputs handoff-lane handoff-top handoff-gds handoff-merged-write handoff-selftest bus-plan

handoff: handoff-lane handoff-top handoff-gds
	@echo "handoff: views written under $(HANDOFF_OUT)"

# Stop on a missing input, on a view or layout older than the database it was written from, or on a
# top older than the lane views that it was built on.
handoff-inputs:
	@for file in $(HANDOFF_LANE)/7_eco.odb $(HANDOFF_LANE)/7_eco.spef $(HANDOFF_LANE)/7_eco_slow.spef \
	  $(HANDOFF_LANE)/7_eco_fast.spef $(HANDOFF_LANE)/aw_lane.gds $(HANDOFF_LANE)/aw_lane.lef \
	  $(foreach corner,slow typ fast,$(HANDOFF_LANE)/aw_lane_$(corner).lib) \
	  $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.spef \
	  $(HANDOFF_TOP)/6_final_slow.spef $(HANDOFF_TOP)/6_final_fast.spef; do \
	  test -f $$file || { echo "handoff: FAIL, $$file does not exist"; exit 1; }; \
	done
	@for view in aw_lane.gds aw_lane.lef aw_lane_slow.lib aw_lane_typ.lib aw_lane_fast.lib; do \
	  test $(HANDOFF_LANE)/$$view -nt $(HANDOFF_LANE)/7_eco.odb || \
	    { echo "handoff: FAIL, $(HANDOFF_LANE)/$$view is older than 7_eco.odb (make lane-gds lane-views)"; exit 1; }; \
	done
	@test $(HANDOFF_TOP)/6_final.gds -nt $(HANDOFF_TOP)/6_final.odb || \
	  { echo "handoff: FAIL, $(HANDOFF_TOP)/6_final.gds is older than 6_final.odb (make top-gds)"; exit 1; }
	@for view in aw_lane.lef aw_lane_slow.lib aw_lane_typ.lib aw_lane_fast.lib; do \
	  test $(HANDOFF_TOP)/6_final.odb -nt $(HANDOFF_LANE)/$$view || \
	    { echo "handoff: FAIL, $(HANDOFF_TOP)/6_final.odb is older than the lane's $$view (make top)"; exit 1; }; \
	done
	@echo "handoff: inputs from $(HANDOFF_LANE) and $(HANDOFF_TOP)"
	mkdir -p $(HANDOFF_LOGS)

# Lane

handoff-lane: handoff-inputs
	$(call handoff_copy,$(HANDOFF_LANE)/aw_lane.gds,$(HANDOFF_LANE_OUT)/aw_lane.gds)
	$(call handoff_copy,$(HANDOFF_LANE)/aw_lane.lef,$(HANDOFF_LANE_OUT)/aw_lane.lef)
	for corner in slow typ fast; do \
	  $(call handoff_copy,$(HANDOFF_LANE)/aw_lane_$$corner.lib,$(HANDOFF_LANE_OUT)/aw_lane_$$corner.lib) || exit 1; \
	done
	$(call handoff_copy,$(HANDOFF_LANE)/7_eco.spef,$(HANDOFF_LANE_OUT)/aw_lane_typ.spef)
	$(call handoff_copy,$(HANDOFF_LANE)/7_eco_slow.spef,$(HANDOFF_LANE_OUT)/aw_lane_slow.spef)
	$(call handoff_copy,$(HANDOFF_LANE)/7_eco_fast.spef,$(HANDOFF_LANE_OUT)/aw_lane_fast.spef)
	$(call handoff_spef_unit,$(HANDOFF_LANE_OUT)/aw_lane_typ.spef,1)
	$(call handoff_spef_unit,$(HANDOFF_LANE_OUT)/aw_lane_slow.spef,1.12)
	$(call handoff_spef_unit,$(HANDOFF_LANE_OUT)/aw_lane_fast.spef,0.88)
	for mode in func shift; do \
	  $(call handoff_copy,flow/sdc/aw_lane_$$mode.sdc,$(HANDOFF_LANE_OUT)/aw_lane_$$mode.sdc) || exit 1; \
	done
	$(STAGE) --log $(HANDOFF_LOGS)/aw_lane.v.log $(HANDOFF_LANE_OUT)/aw_lane.v \
	  $(HANDOFF_LANE)/7_eco.odb flow/handoff/views.tcl -- \
	  env DESIGN=aw_lane VIEW=netlist DB=$(HANDOFF_LANE)/7_eco.odb OUT=$(HANDOFF_LANE_OUT)/aw_lane.v \
	  MACROS="$(HANDOFF_LANE_MACROS)" $(HANDOFF_OPENROAD) flow/handoff/views.tcl

# Top
#
# Its timing views read the lane's of the same corner, each in a session with that corner alone.

handoff-top: handoff-inputs
	$(STAGE) --log $(HANDOFF_LOGS)/aw_top.lef.log $(HANDOFF_TOP_OUT)/aw_top.lef \
	  $(HANDOFF_TOP)/6_final.odb flow/handoff/views.tcl -- \
	  env DESIGN=aw_top VIEW=lef DB=$(HANDOFF_TOP)/6_final.odb OUT=$(HANDOFF_TOP_OUT)/aw_top.lef \
	  MACROS="$(HANDOFF_TOP_MACROS)" LANE_VIEWS=$(HANDOFF_LANE) $(HANDOFF_OPENROAD) flow/handoff/views.tcl
	$(STAGE) --log $(HANDOFF_LOGS)/aw_top.v.log $(HANDOFF_TOP_OUT)/aw_top.v \
	  $(HANDOFF_TOP)/6_final.odb flow/handoff/views.tcl -- \
	  env DESIGN=aw_top VIEW=netlist DB=$(HANDOFF_TOP)/6_final.odb OUT=$(HANDOFF_TOP_OUT)/aw_top.v \
	  MACROS="$(HANDOFF_TOP_MACROS)" LANE_VIEWS=$(HANDOFF_LANE) $(HANDOFF_OPENROAD) flow/handoff/views.tcl
	for corner in slow typ fast; do \
	  spef=$(HANDOFF_TOP)/6_final_$$corner.spef; [ $$corner = typ ] && spef=$(HANDOFF_TOP)/6_final.spef; \
	  $(STAGE) --log $(HANDOFF_LOGS)/aw_top_$$corner.lib.log $(HANDOFF_TOP_OUT)/aw_top_$$corner.lib \
	    $(HANDOFF_TOP)/6_final.odb $$spef $(HANDOFF_LANE)/aw_lane_$$corner.lib flow/sdc/aw_top_func.sdc \
	    flow/handoff/views.tcl -- \
	    env DESIGN=aw_top VIEW=$$corner DB=$(HANDOFF_TOP)/6_final.odb SPEF=$$spef \
	    SDC_FILE=flow/sdc/aw_top_func.sdc WORK=$(HANDOFF_WORK) OUT=$(HANDOFF_TOP_OUT)/aw_top_$$corner.lib \
	    MACROS="$(HANDOFF_TOP_MACROS)" LANE_VIEWS=$(HANDOFF_LANE) $(HANDOFF_OPENROAD) flow/handoff/views.tcl \
	    || exit 1; \
	  $(call handoff_copy,$$spef,$(HANDOFF_TOP_OUT)/aw_top_$$corner.spef) || exit 1; \
	done
	$(call handoff_spef_unit,$(HANDOFF_TOP_OUT)/aw_top_typ.spef,1)
	$(call handoff_spef_unit,$(HANDOFF_TOP_OUT)/aw_top_slow.spef,1.12)
	$(call handoff_spef_unit,$(HANDOFF_TOP_OUT)/aw_top_fast.spef,0.88)
	for mode in func shift; do \
	  $(call handoff_copy,flow/sdc/aw_top_$$mode.sdc,$(HANDOFF_TOP_OUT)/aw_top_$$mode.sdc) || exit 1; \
	done

# Layouts
#
# The top's own GDS keeps the lane as an empty cell. The merged GDS fills that cell from the lane's
# GDS, and is checked before it takes its name.

HANDOFF_MERGED = $(HANDOFF_TOP_OUT)/aw_top_merged.gds
HANDOFF_UNCHECKED = $(HANDOFF_WORK)/aw_top_merged_unchecked.gds

handoff-gds: handoff-inputs
	$(STAGE) --log $(HANDOFF_LOGS)/lane_placements.log $(HANDOFF_WORK)/lane_placements.txt \
	  $(HANDOFF_TOP)/6_final.odb flow/handoff/views.tcl -- \
	  env DESIGN=aw_top VIEW=placements DB=$(HANDOFF_TOP)/6_final.odb OUT=$(HANDOFF_WORK)/lane_placements.txt \
	  MACROS="$(HANDOFF_TOP_MACROS)" LANE_VIEWS=$(HANDOFF_LANE) $(HANDOFF_OPENROAD) flow/handoff/views.tcl
	$(STAGE) --log $(HANDOFF_LOGS)/aw_top.gds.log $(HANDOFF_TOP_OUT)/aw_top.gds \
	  $(HANDOFF_TOP)/6_final.gds flow/handoff/merge_gds.py -- \
	  $(PYTHON_EXE) flow/handoff/merge_gds.py empty --top $(HANDOFF_TOP)/6_final.gds --out $(HANDOFF_TOP_OUT)/aw_top.gds
	$(STAGE) --log $(HANDOFF_LOGS)/aw_top_merged.gds.log $(HANDOFF_MERGED) \
	  $(HANDOFF_TOP_OUT)/aw_top.gds $(HANDOFF_LANE)/aw_lane.gds $(HANDOFF_WORK)/lane_placements.txt \
	  flow/handoff/merge_gds.py flow/handoff/check_gds.py -- \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-merged-write \
	  HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_OUT=$(HANDOFF_OUT)

handoff-merged-write:
	$(PYTHON_EXE) flow/handoff/merge_gds.py merge --top $(HANDOFF_TOP_OUT)/aw_top.gds \
	  --lane $(HANDOFF_LANE)/aw_lane.gds --out $(HANDOFF_UNCHECKED)
	$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF_UNCHECKED) --lane $(HANDOFF_LANE)/aw_lane.gds \
	  --placements $(HANDOFF_WORK)/lane_placements.txt
	mv $(HANDOFF_UNCHECKED) $(HANDOFF_MERGED)

# run the merge and its check on small good and bad layouts
handoff-selftest:
	$(PYTHON_EXE) flow/handoff/selftest.py --work $(HANDOFF_OUT)/selftest

# Bus plan
#
# Reads the routed databases and the hop slacks of the last flat timing run, which must be newer
# than both databases, and writes the table that the plan's Bus plan section shows.

HANDOFF_FLAT ?= build/flat/final
BUS_PLAN_OUT ?= doc/bus_plan.csv

bus-plan:
	openroad -no_init -no_splash -threads 1 -exit -python scripts/bus_plan.py \
	  --top $(HANDOFF_TOP)/6_final.odb --lane $(HANDOFF_LANE)/7_eco.odb \
	  --flat $(HANDOFF_FLAT) --out $(BUS_PLAN_OUT)
